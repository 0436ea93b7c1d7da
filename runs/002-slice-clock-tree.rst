Slice clock tree with a skew bound and early SRAM clocks
========================================================

The colleague's flow met setup after the clock tree (+2.3 ps) and then lost
it at global route (-17.7 ps setup, -39.3 ps hold in func mode at SS). The
tree had been built without a skew bound and spread the register latencies
over 102.6 ps (267.2 to 369.8 ps). The worst setup path launched at 419.7 ps
of latency and was captured at 334.5 ps::

   u_sel.g_lane[0].u_lane.pair_3[2][0] -> u_sel.g_lane[0].u_lane.byte_index_4[2]
       419.7 clock network delay (launch), 334.5 (capture), slack -17.7

The worst hold paths ran from ``str_data[*]`` into ``u_pkt_dec.in_data[*]``,
whose clocks arrived at 415 ps while the port delays count from the mean
arrival (331.6 ps). The SRAM clock pins were on leaf buffers of their own and
were balanced with the registers, so their 50 ps of hold needed buffers.

A second fault was found in the global-route step. It read the SDC without
``::clock_tree_built`` and never propagated the clock, so its repair saw
ideal clocks.

Changes
-------

* The tree is built with ``-max_skew 40`` and ``-max_slew 45`` on the BUFx4
  to BUFx12f buffers, with the clock wire estimate of M5.
* The 14 SRAM clock pins are taken off the clock before the tree is built.
  Afterwards each SRAM gets a ``BUFx8_ASAP7_75t_R`` of its own, fed from the
  net two stages ahead of the nearest leaf buffer, and held with
  ``set_dont_touch``. A first try hung the pins straight on the net one stage
  ahead of the leaf. Their 25 fF each loaded that net to 140 fF (205 ps
  slew), which delayed the 46 registers behind it by about 110 ps, so the
  buffer was added.
* Repair runs with a fast corner (FF libraries, the SRAMs' one view in both)
  beside the slow one, so that hold is repaired at both.
* The global-route step sets ``::clock_tree_built``, reads the SDC again and
  propagates the clock.
* The placer spreads cells where global routes crowd
  (``-routability_driven``), and global routing keeps back 25% of the tracks
  on M2 and M3 and 10% on M4 and M5, which have no cell pins. M4 had given
  558 of the 795 overflowing tracks.

Results
-------

The tree came out at 333.5 to 343.4 ps of latency (9.9 ps skew, 45.3 ps
largest slew at a register). The SRAM clocks arrive at 288 to 314 ps (early
arrival at SS), about 30 ps ahead of the registers, and 8 to 15 ps ahead at
FF.

.. table:: Func mode, SS, before and after

   ============================ ============== ==============
   figure                       before         after
   ============================ ============== ==============
   tree latency (ps)            267.2 to 369.8 333.5 to 343.4
   setup WNS after tree (ps)    +2.3           +1.1
   hold after tree (ps)         +11.3          +5.3 (SS and FF)
   setup WNS, global route (ps) -17.7          +2.0
   hold, global route (ps)      -39.3          +7.9 (SS and FF)
   hold buffers (% of area)     not measured   2.57
   SLVT share of cells (%)      7.9            10.5
   cell area (um2)              10,841         11,228
   overflowing gcell edges      768            104
   ============================ ============== ==============

What failed or was left open: global routing still overflowed, and its
incremental pass raised the count from 58 to 104 edges because
``-start_incremental`` was called after the repair rather than before it.
Detailed routing left 522 violations at clusters of pin-dense gates (see the
next record). The report's setup skew (93.8 ps) counts the SRAM pins, which
are early on purpose. The FF views of the SIMPLE cells lack the A to Y arcs of
``XOR2`` and ``XNOR2`` that the SS libraries have (STA-1122), so those arcs
are not timed at FF in the flow. All hold figures at the SRAMs rest on their
typical-only view and are estimates.
