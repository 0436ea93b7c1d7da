Top: supply mesh, hold cells and group balance
==============================================

Run 015 left the top with 7.28% of static drop on VDD against its 1.6%
share, hold buffers at 6.70% of the cell area, 3,749 router violations over
the inner write ports and six unequal registers in the equivalence check.
This run took the top through four layouts, each from the slice views of
run 012 (a byte-identical copy) and the RTL of commit 1868743, which gates
``scan_out`` with ``scan_en``.

Supply mesh
-----------

The old mesh had 1.6 um M8 and M9 straps every 10 um for each net, bump
rows from 41 um above the south edge, and one strap under each bump. The
drop map of run 015 showed 25 to 40 mV over the whole strip and 14 to
40 mV in the channels, so the mesh itself, not the slices' via stacks, held
most of the drop. The new grid (commit a41e5e8) has 2.0 um straps with
1.04 um between the nets, bumps about 22 um inside every edge, every strap
of a bump's net under its pad as a source, and M5 core straps every 5.4 um.

Both grids were built on layout B's placement and analysed with the
instance powers of run 015's power check (780 mW matched of 835 mW), in a
layout session of their own:

.. table:: Drop on VDD, same placement and powers (estimates)

   ========================== ============ ============
   grid                       worst        average
   ========================== ============ ============
   run 015's                  48.4 mV      17.7 mV
   new                        8.5 mV       4.3 mV
   ========================== ============ ============

The old grid's figure is within 3 mV of the sign-off check's 50.9 mV on
the routed layout.

Hold cells and the group balance
--------------------------------

Layout D freed the HB delay cells for hold repair and sized the strip for
rows at 45% (78.84 um). Its hold cells took 5.09% of the cell area, but
global route missed setup by 117.3 ps. The worst paths ran into slices 4
and 5 through seven hold cells each::

   u_qrt.g_port[4].u_port.qi_valid$_DFFE_PP_/QN    854.4
   hold92074/Y (HB3xp67)  ...  hold107688/Y       1429.2
   u_slice4/qi_valid                               slack -117.3

On the global routes, the clock reached the pins of slices 2 and 3 at
624 ps and those of slices 4 and 5 at 700 to 719 ps, against 547 to 556 ps
for slices 0 and 1, while the tree stage had balanced all three groups to
within 15 ps on the placement's estimate. The trunks to the far columns
were long wires (stages of 133 and 163 ps), which the estimate priced
low. The hold cells placed after the tree then padded every path into the
late groups.

Layout E built the group trees with cells at most 60 um apart and balanced
the groups again on the global routes; it missed setup by 126.8 ps at the
input ports, now padded by the hold cells of the tree stage (162.7 ps of
hold slack at SS and 49.6 ps at FF on ``str1_data[77]``). Layout E2
(commit bb93edc) therefore repairs hold only after the global-route
balance.

.. table:: Global route, func (flow reports; hold at SS and FF)

   ========================== ========== ========== ========== ===============
   figure                     D          E          E2         B (run 014)
   ========================== ========== ========== ========== ===============
   setup WNS (ps)             -117.3     -126.8     -104.5     -126.5
   worst hold (ps)            -24.2      +4.6       -7.9       -74.3
   hold cells, area share     5.09%      5.03%      4.71%      6.70%
   edges over capacity        443        730        740        769
   ========================== ========== ========== ========== ===============

Detailed route of E2
--------------------

E2 routed with no violation left (``route.drc.rpt`` empty) in about ten
minutes, where layout B had left 3,749 over the inner write ports.

.. table:: Layout E2 after detailed routing (flow reports on extracted wires)

   ========================== ========== ========== ==========
   figure                     func       capture    shift
   ========================== ========== ========== ==========
   setup WNS (ps), SS         -113.2     +135.6     +135.6
   worst hold (ps), SS and FF -4.6       -136.9     -4.6
   ========================== ========== ========== ==========

The func misses are the write ports' ``wpN_ready`` inputs, which enable
the 569 entry registers of their port behind the input buffer, three hold
cells (113 ps at SS) and a fanout tree; the budget of 320 ps leaves about
394 ps, from which the early and late derates on a clock arrival of about
850 ps take about 85 ps. The capture-mode hold misses are ``scan_out[1]``,
``[3]`` and ``[5]``, whose registers on the scan_clk branch are clocked
well ahead of the mean arrival through the group trees. Hold cells take
4.71% of the cell area and SLVT cells 9.6% of the cells.

Not run here: the ECO, the final stage and the sign-off command on E2.
