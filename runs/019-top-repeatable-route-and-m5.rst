Top: a route that repeats, the M5 straps at 2.7 um, and G3's remaining sign-off checks
======================================================================================

Run 018 left the top's committed flow at layout G3, with a trial layout G4
(denser M5 straps in the strip) that met the top's drop on both rails but
was not committed. The CI run of session 4 then failed at the top's route:
the router left 1,204 violations after its three calls, where this machine
had closed at the second. This run made the route repeat, committed the
M5 straps, made layout G4b from the committed flow (commits 39ca577 and
98e3916, with the slice views of run 012), and ran the sign-off checks that
no layout had reached.

A route that repeats
--------------------

Each detailed-route call stopped after 600 s of wall time. On this machine
the top's first call ended at 2,654 violations (G3) and the second cleared
them; a slower or busier machine gets fewer passes into those 600 s, so its
route is another route, and CI's ended at 1,204. A first try without any
bound ran the first call for 22 minutes at about 1,150 to 1,300 violations
and was stopped. ``route_clean`` now takes an iteration bound for each
call: the top's route stops its first call after six iterations and gives
each later call 30. On G4b's global routes the first call ended at 1,436
violations (806 s) and the second at none (462 s), at eight threads.

The slice's route closes within its first call (65 s), so its bound of 64
iterations leaves it as it was: the slice rebuilt from commit 98e3916 in a
clean worktree gave a final DEF and an abstract and three timing views
byte-equal to those of run 012, which the top reads.

Layout G4b
----------

G4b is the committed flow from floorplan to GDS at commit 98e3916: G3's
flow with the core's M5 straps every 2.7 um and the route's iteration
bounds. The denser straps take about 12% of M5's tracks in the strip (6%
before), and the global route's overflow rose from 1,217 tracks over 860
gcell edges (G3) to 2,383 over 1,800, most of it along the south strip
between x = 200 and 300 um.

.. table:: Flow reports (setup at SS, hold the worst of SS and FF)

   ========================== ============= ============= ============= ==========
   figure                     G3 (final)    G4b route     G4b ECO       G4b capture
                                                                        ECO (final)
   ========================== ============= ============= ============= ==========
   func setup WNS (ps)        -99.6         -134.5        -101.5        -101.5
   func setup TNS (ps)        -137.6k       -353.9k       -124.9k       -124.9k
   func hold (ps)             -5.1          +2.9          -1.8          -1.8
   capture hold (ps)          +2.4          -45.2         -45.0         -0.1
   shift hold (ps)            -4.6          -0.9          -5.7          -5.7
   router violations          0             0             0             0
   ========================== ============= ============= ============= ==========

The routed ECO swapped 3,885 hold cells on paths that miss setup to HB1,
added 3,507 hold cells at the ends that miss hold and rerouted in 76 s;
the capture-mode ECO added 467 delay cells on the scan paths.

Slew on the routed wires, tried and not kept
--------------------------------------------

The flow's extraction of G4b's routed ECO input shows 210 pins over the
320 ps slew limit at SS on 167 nets (the sign-off run on G2 counted 12 at
SS, with its own extraction). A repair of those nets alone in the routed
ECO (``repair_design -slew_margin 5`` with every other net kept) added 170
buffers and resized 103 cells. The rows in the strip are full, so the
legalizer placed some buffers far from their nets: one buffer's input
reached 686 ps, func setup fell to -245.8 ps on the path through it, the
worst violators of before stayed, and the ECO's detailed route needed 21
minutes in place of 76 s. The change was taken back before its commit.
Slew needs room or a repair before routing, on the global routes.

Own checks on layout G4b
------------------------

.. table:: Own checks on layout G4b

   ==================== ======== ==========================================================
   check                result   figures
   ==================== ======== ==========================================================
   equivalence          pass     final netlist equal to the RTL with scan_en at 0 (76 s)
   shift simulation     pass     42 chains on the final netlist, one pulse a group in each
                                 of 7,324 windows, 1.4 to 7.6 ns after scan_clk, groups 1
                                 and 2 at 2.50 and 5.00 ns +- 0.25 ns
   targets              pass     placement and route, 6 chains of 6,810 flops, supply on
                                 M1 to M3 and M5 to M9, row utilization 55.6%
   shares               pass     SLVT 9.13% of cells, hold cells 5.30% of cell area
                                 (22,848 cells)
   gate (capture ECO)   pass     4 passed, 5 listed in ``signoff/pending``, 0 failed
   stagger              pass     group 1 2,483 to 2,711 ps and group 2 4,898 to 5,154 ps
                                 at SS, 2,488 to 2,604 and 4,983 to 5,121 ps at FF
   flat timing          fail     setup -176.4 ps (SS), hold -76.1 ps (SS) and -49.5 ps
                                 (FF); through the slice pins setup -17.6 ps (a scan input
                                 of slice 4, func and shift), hold met
   ==================== ======== ==========================================================

The flat timing and the stagger check read the netlist and parasitics of
the sign-off run on G4b below. The worst flat hold path ends at an output
port whose clock the SDC puts at the mean arrival of the registers, which
in the flat netlist takes the slices' registers in (898.6 ps against the
top's 694.8 ps); the flow and the sign-off command time the top with the
slices' views and do not see it. The one path through a slice pin that
misses runs from ``u_scan_ports.chain_in[30]`` to slice 4's first chain
flop, through five BUFx2 cells whose long wires give slews of 150 to 200
ps: the slew of these nets and the capture-mode ECO's delay take the 1.4
ns of shift mode (G3: -85.9 ps on slice 5's).

Grid vias against the kit's deck
--------------------------------

The DRC windows of G4b (below) carry, beside the rules that the kit's own
cells break, markers of M6.W.2 (the largest vertical width of M6, 640 nm)
at every crossing of a core M5 strap and an M8 strap: the via stack from
M5 to M8 leaves an M6 pad 54 nm wide and 1.926 um tall, the width of the
M8 strap less its enclosure, a column of 25 cuts. A small grid built with
the top's core settings (60 x 40 um, the kit's deck in KLayout) gave 234
M6.W.2 markers; with ``-max_rows 6`` on the M5-to-M8 connect none (6 cuts
a crossing), and with ``-split_cuts {M6 0.156 M7 0.156}`` none (about 12
single cuts a crossing, about half of today's), with no new marker of any
other rule. Keeping M6 and M7 at their minimum width (``-min_width_layers``)
clears it too, but leaves one cut at V5 and V6 a crossing. A trial layout G5 (not committed) routed the top with split cuts on M6 and
M7: the router's calls ended at 85,830, 86,066 and 86,064 violations,
81,921 of them Minimum Cut on V7, the single cuts onto the 2.0 um M8
straps. Split cuts on M6 alone (``-split_cuts {M6 0.156}``) leave V7 as an
array of 26 cuts and 12 single cuts at V5 and V6; on the small grid that
variant gave no M6.W.2 marker in the kit's deck and no violation in the
router's check. It is the candidate for the grid, not yet tried on a full
route.

Sign-off checks on layout G4b
-----------------------------

The sign-off command ran on G4b in two ``--only`` runs side by side: DRC
with eight jobs (two hours, 40 minutes of it before the first window), and
parasitics, slack, electrical, power and IR with two jobs.

.. table:: Sign-off on layout G4b

   ============ ======== ====================================================================
   check        result   figures
   ============ ======== ====================================================================
   drc          fail     the GDS holds every wire, via, pin and cell of the database; the
                         deck on 420 of the die's 2,100 windows: M6.W.2 4,123 markers and
                         V7.M7.EN.1 750, at the core grid's M5-to-M8 via stacks; 1,264,712
                         markers in 15 rules that the kit's own blocks break, not judged
   slack        fail     func setup -89.2 ps at SS (``wp2_ready`` to write port 2's entry
                         registers), 2,662 of 85,145 ends, -97.9 ns in all; func hold -7.6
                         ps at FF (705 ends) and capture hold -12.1 ps at FF (2,010 ends)
                         and -1.3 ps at TT (3 ends), from ``str4_data[75]`` and the other
                         stream inputs to their skid stages' spare registers; shift met
   electrical   fail     slew over 320 ps at 140 pins at SS (``_168068_/B1`` 489 ps), 97 at
                         TT, 83 at FF, the same pins in every mode; the other items pass
   parasitics   pass     every loaded net extracted
   power        pass     163.3 mW at TT on the dense workload, the slices at 0 mW
   ir           see text VDD 1.33% (9.32 mV), VSS 1.29% (9.0 mV), with the slices at 0 mW;
                         the check fails only on its pending row, which it asks to remove
   ============ ======== ====================================================================

Both IR runs on G4b, the one above and one of the IR check alone, took
the slices at 0 mW: 163 mW in all, where the trial layout G4 of the same
grid had been timed with each slice at its own 111.7 mW (834 mW in all,
VDD 1.36% and VSS 1.47%, run 018). The slices' nodes sit at 0.6998 V on
G4b against 0.6906 V on G4, so G4b's 1.33% leaves their current out and is
not the dense workload's drop. The power check takes a macro's power from
Liberty, which has none for the slice; the dense configuration now states
the slices' power (commit a060037), and G4b has not been run with it. The
IR-sum script on these runs passes, but for the same reason is not taken
as G4b's figure.

Against G2 (run 018) func setup is 19 ps worse and capture hold 40 ps
better at FF; the capture misses moved from the scan paths, which the
capture-mode ECO now repairs, to the stream inputs, whose input delays in
capture mode count from ``scan_clk``. Slew went from 12 pins to 140: the
nets over the limit are the long nets in the strip, where the denser M5
straps push more wire onto detours.

Report excerpts
---------------

From the sign-off command's output on G4b (``--only drc``; ``--only
parasitics,slack,electrical,power,ir``), the bracketed reasons of
``signoff/pending`` left out::

   OPEN  drc          3 of 5 items passed, 7418 s
           fail rule/M6.W.2: 4123 of 'Max. vertical width of M6 : 640nm' at (269.34, 20.32) in bochnia_rid, ...
           fail rule/V7.M7.EN.1: 750 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' at (270.73, 28.47) ...
           note: the deck ran on 420 of the die's 2100 windows; --seed draws others
           note: 1264712 markers lie in 15 rules that stock blocks break too, and are not judged
   OPEN  electrical   10 of 19 items passed, 7931 s
           fail slew/func/SS: 140 pins over; worst _168068_/B1 0.4886 ns (at most 0.32), _144003_/A2 0.4703 ns (at most 0.32)
   OPEN  slack        50 of 54 items passed, 7945 s
           fail setup/func/SS: -0.089152 ns (at least 0), wp2_ready to u_drain.u_switch.g_port[2].u_port.entry0[461]$_DFFE_PP_/D; 2662 of 85145 endpoints miss, by 97.92 ns in all
           fail hold/func/FF: -0.00757 ns (at least 0), str4_data[75] to u_inpipe4.g_stage[0].u_skid.spare_store[75]$_DFF_P_/D; 705 of 85100 endpoints miss, by 1.414 ns in all
           fail hold/capture/TT: -0.001345 ns (at least 0), str5_data[324] to u_inpipe5.g_stage[0].u_skid.spare_store[324]$_DFF_P_/D; 3 of 85142 endpoints miss, by 0.001976 ns in all
           fail hold/capture/FF: -0.012067 ns (at least 0), str4_data[75] to u_inpipe4.g_stage[0].u_skid.spare_store[75]$_DFF_P_/D; 2010 of 85142 endpoints miss, by 7.372 ns in all
   PASS  power        3 of 3 items passed, 4320 s
   PASS  parasitics   3 of 3 items passed, 7939 s
   FAIL  ir           2 of 3 items passed, 8972 s
           fail pending/*: nothing fails under the pending row bochnia_rid:ir: remove the row

Sign-off checks on layout G3
----------------------------

Routing, clocks, sdc, constrained, exceptions, levels and goals, the checks
that no run had reached, ran on G3 (``--only``, four jobs) from the start
of the session. The command took the timing sessions one at a time; after
its nine timing sessions, the audit of the SDC checks in capture mode at
SS ran for more than two hours, and the routing check's tiles had not
started when the run was stopped at the session's end, after about five
hours; none of the seven checks gave a verdict.

The routing check runs OpenROAD's ``check_drc`` on strips of the die, each
at two gcell tilings; the slice's run 012 found markers at each tiling and
judged none, so only markers that both readings share count. On a
45 x 30 um box of G3's strip, OpenROAD's check found 23 markers at one
tiling and 3 at the other, none in common, and the router's own check
none; the router reports 502 line ends and 776 cuts that a stricter
reading of the end-of-line rules would flag.
