Top: port register clocks, hold in the routed ECO, and sign-off
===============================================================

Layout E2 of run 016 routed clean but missed setup at the ports and
capture-mode hold at ``scan_out``. This run made three more layouts from
the same synthesis and placement, each with the slice views of run 012.

Layouts
-------

F (commit 156d106) delays the clock of each early leaf of port registers
after the group balance, so that every register on a data port path lies
within 30 ps of the mean clock arrival (from -18.6 to +27.4 ps on the
global routes, 84 delay buffers). G (commit cde58b3) holds the scan port
registers to the mean plus the 26.7 ps by which ``clk`` leads ``scan_clk``
at the group muxes, which is where capture mode's mean lies (104 delay
buffers).

Both routed with no router violation in about ten minutes. The worst
setup paths then ran from the stream inputs into the first skid stage. The
data fans out there to the spare register directly and to the main
register through a multiplexer, and hold repair on the global routes had
put its delay cells ahead of that split::

   str4_data[42] (in)                                1080.7
   input28696/Y (BUFx2)                               1113.8
   hold56291/Y (HB4xp67)                              1220.6
   hold56292/Y (HB1xp67)                              1270.0
   hold84179/Y (HB3xp67)                              1366.4
   _148068_/Y, _174089_/Y (OAI22x1)                   1452.7
   u_inpipe4.g_stage[0].u_skid.main_store[42]/D      slack -96.2 (SS)

The same path kept 54.7 ps of hold at FF, and the spare branch 31.9 ps.

The routed ECO of run 015 (setup and hold repair on the routed database)
was tried once more on F: it added 6,334 buffers and 3,415 hold cells, its
route left 1,485 violations and setup fell to -258 ps, so it was dropped.
The ECO of G2 (``flow/top/eco.tcl``, commit cde58b3) instead makes every
hold cell on a path that misses setup the smallest delay cell (2,214
cells), lets hold repair pad only the ends that then miss hold (4,247
cells, at their own pins), and routes the touched nets again, which
closed with no violation in 40 s.

.. table:: Flow reports after detailed routing (setup at SS, hold at SS and FF)

   ========================== ========== ========== ==========
   figure                     F          G          G2 (ECO)
   ========================== ========== ========== ==========
   func setup WNS (ps)        -97.7      -82.8      -69.8
   func setup TNS (ps)        -205.6k    -154.1k    -105.6k
   func hold (ps)             -4.2       -5.8       -4.3
   capture hold (ps)          -72.9      -50.4      -50.4
   shift hold (ps)            -4.2       -6.9       -5.4
   hold cells, area share     4.53%      4.32%      4.83%
   router violations          0          0          0
   ========================== ========== ========== ==========

The remaining func misses are the spare registers of the stream inputs
(-69.8 ps at ``u_inpipe2.g_stage[0].u_skid.spare_store[360]``), whose
hold cells from the ECO's repair stood 30 ps over need at FF once routed,
and the write ports' ready inputs. An input path has 714 - 285 = 429 ps,
from which the derates on a clock arrival of about 800 ps take about
80 ps and the uncertainty and setup time about 45 ps, and it must take
about 90 ps at FF for hold. The capture-mode misses are ``scan_out`` paths,
which the flow's repairs, timed in func mode only, do not see.

Own checks on layout F
----------------------

The equivalence check of the project's script passed on F's final netlist
(47 s), and the shift simulation passed through all 42 chains, with the
group pulses 1.4 to 7.6 ns after each ``scan_clk`` edge. ``make
check-top`` passed on placement and route once the chain tracer passed
the ``scan_en`` gate.

Sign-off
--------

The sign-off command ran on F without DRC and without the function checks
(which passed at commit def6bc2: mutants 29 of 30 and 19 of 20). It was
stopped in its timing sessions when G2 was ready, after these results:
size, design, structure, rtl, grid, macros and crossings passed, and
equivalence and the gate-level runs passed but for their rows in
``signoff/pending``, which were then removed.

On G2 (final stage from the ECO's database, commit cde58b3), the sign-off
command ran every check but DRC and the function checks, with four jobs,
and was stopped at the session's end while its IR check worked on VSS.

.. table:: Sign-off checks on layout G2

   ============= ======== ===================================================================
   check         result   note
   ============= ======== ===================================================================
   size          pass
   design        pass
   structure     pass
   equiv         pass     the scan_en gate on scan_out made the six registers of run 015 equal
   rtl           pass
   placement     pass
   gatesim       pass     all seven design runs on both netlists, the modes run included
   crossings     pass
   grid          pass
   macros        pass
   power         pass     832 mW, dense workload
   parasitics    pass
   corners       pass
   lvs           pass     but for the stale pending row of run 015's shorts, since removed
   ir            fail     VDD 2.47% (17.3 mV) at the slices' supply nodes; VSS not reached
   others        not run  routing, antenna, slack, clocks, electrical, sdc, constrained,
                          exceptions, levels, goals: stopped before them
   ============= ======== ===================================================================

The drop map puts the standard cells at 13.2 mV at most (the inner
channels) and the slices' supply nodes at 15.0 to 17.3 mV, where an
analysis of layout B's placement with this grid, made by the layout tool,
had given 8.5 mV at most. The slices' current reaches their M5 straps
through the via stacks under the mesh, which the check models differently
from that analysis; the grid over the slices is the next step for IR.

The shift configuration (``signoff/bochnia_rid-shift.toml``) ran power and
IR on G2: 91.8 mW and 0.32% at most, passing.

.. table:: Own checks on layout G2

   ==================== ======== ==========================================================
   check                result   figures
   ==================== ======== ==========================================================
   equivalence          pass     final netlist equal to the RTL with scan_en at 0 (67 s)
   shift simulation     pass     42 chains, group pulses 1.4 to 7.6 ns after scan_clk
   stagger              pass     group 1 2,479 to 2,708 ps, group 2 4,888 to 5,143 ps (SS)
   targets              pass     placement and route, 6 chains of 6,810 flops
   shares               pass     SLVT 9.43% of cells, hold cells 4.87% of cell area
   flat timing          fail     setup -151.4 ps, hold -86.3 ps (SS) and -71.3 ps (FF);
                                 through the slice pins only capture hold at FF (-8.7 ps)
   ==================== ======== ==========================================================

A trial ECO added two delay cells ahead of each ``scan_out`` port as well.
It mended the ``scan_out`` paths in capture mode and left capture hold at
-46.9 ps at FF on scan input and chain paths, with func setup at -71.2 ps.
It was not committed, so that the sign-off run above stands on the
committed flow.
