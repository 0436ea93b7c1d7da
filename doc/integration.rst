Integration
===========

bochnia-rid is delivered as one hard block, ``bochnia_rid``, with the six
``rid_slice`` partitions inside it. Chip integration sees only the top's
ports, its abstract and timing model, and the pin order. This note states
what each hand-off view is, where the build puts it and what the chip must
provide.

Hand-off views
--------------

.. table:: Views

   ============================ ======================================================== ======================
   view                         file in ``build/`` or the repository                     made by
   ============================ ======================================================== ======================
   slice GDS                    ``rid_slice/final.gds``                                  ``make final-slice``
   slice abstract               ``rid_slice/abstract/rid_slice.lef``                     ``make views-slice``
   slice timing, SS, TT and FF  ``rid_slice/abstract/rid_slice_{SS,TT,FF}.lib``          ``make views-slice``
   slice netlist and parasitics ``rid_slice/final.v``, ``rid_slice/final.spef``          ``make final-slice``
   top pin order                ``bochnia_rid/bochnia_rid.pins``                         ``make floorplan-top``
   top bump list                ``bochnia_rid/bochnia_rid.bumps``                        ``make floorplan-top``
   top placed database          ``bochnia_rid/place.odb``, ``place.def``                 ``make place-top``
   top GDS, with the slices     ``bochnia_rid/final.gds``                                ``make final-top``
   top netlist and parasitics   ``bochnia_rid/final.v``, ``bochnia_rid/final.spef``      ``make final-top``
   top abstract                 ``bochnia_rid/abstract/bochnia_rid.lef``                 ``make views-top``
   top timing, SS, TT and FF    ``bochnia_rid/abstract/bochnia_rid_{SS,TT,FF}.lib``      ``make views-top``
   constraints by mode          ``constraints/bochnia_rid.{func,capture,shift}.sdc``     committed
   sign-off configurations      ``signoff/rid_slice.toml``, ``signoff/bochnia_rid.toml`` committed
   shift power configurations   ``signoff/rid_slice-shift.toml``,                        committed
                                ``signoff/bochnia_rid-shift.toml``
   slice power at the top       ``signoff/rid_slice.power.toml``,                        ``make slice-power``
                                ``signoff/rid_slice-shift.power.toml``
   ============================ ======================================================== ======================

The top's GDS holds the slices' own layouts in place of their abstracts.
Each timing view, of the slice or of the top, is written in a session of its
own with one corner loaded, from the level's view SDC without a driving
cell, so the fast view carries the fast clock-to-output. The top's views load
the slices' views of the same corner. The top routes to GDS but is not
signed off (README, Open items), and its views describe the layout as it
stands.

Ports and pins
--------------

All wide interfaces sit on the south edge in the fabric's order: streams 0
to 2, write ports 0 to 3, streams 3 to 5 and the query port, with bit 0 of
each bus to the west. Clock, reset and test pins are on the west edge. The
pin-order file is generated from that list by ``flow/top/pin_order.tcl``, so
a change of order is made there and nowhere else. The pins lie on M5 and M7
every third track.

Every port is registered inside the block. The budgets each way, counted
from the mean clock arrival at the port registers, are 285 ps for the
streams, 320 ps for the write ports and 355 ps for the query port in func
mode, and 40% of the ``scan_clk`` period for the scan ports in shift mode.
The minimum delays are 0.

Clocks and modes
----------------

``clk`` (1.4 GHz) and ``scan_clk`` (100 MHz) enter on the west edge and are
asynchronous to each other. ``clk`` must run in shift mode too, because the
stagger generator times the group pulses from it. Modes change only while
both clocks are stopped, and ``test_mode`` and ``scan_en`` are static within
a mode.

Reset
-----

``rst_n`` may be asserted asynchronously and must stay low for at least 12
cycles of ``clk`` with ``clk`` running. The block releases it internally in
step with each slice, so no port takes a transfer before the logic behind it
is ready. Ports are ready within 12 cycles after release.

Power
-----

The block takes VDD and VSS from a checkerboard of bumps at a 50 um pitch
on M9, listed in the bump file. The static drop allowed is 1.6% in the top
and 0.8% in each slice at the workload's own power, 2.4% in all, which is
3% at 1.25 times the workload. Slices keep their grid at or below M5, so
their power pins are M5 straps, joined to the top's M8 and M9 mesh by via
stacks.

Test
----

The block has 42 scan chains, six a level, each within one shift group:
chains 0 to 5 belong to the top and chains ``6+6s`` to ``11+6s`` to slice
``s``. The scan ports are registered on ``scan_clk``, so the tester sees a
fixed window although the group pulses move by one ``clk`` cycle. The
flops have only inverted outputs, so a chain inverts its data once for each
flop it passes. The SRAMs are idle while ``test_mode`` and ``scan_en`` are
high.
