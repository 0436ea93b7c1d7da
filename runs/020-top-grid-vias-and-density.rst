Top: split grid vias, a lower placement density, and G7's sign-off checks
==========================================================================

Run 019 left the top at layout G4b: the router closed, but the sign-off
command's DRC failed on the core grid's via stacks (M6.W.2, V7.M7.EN.1),
slack failed at the ports, slew at 140 pins, and the sign-off IR runs had
taken the slices at 0 mW. This run put split cuts on the grid's M6 pads
(commit 1beae5e), lowered the top's placement density after the router
failed on the new layout (ba86537), gave the port inputs' paths a hold
margin in the routed ECO (c864407), tried three ways to cut the slew, and
ran the sign-off checks on the resulting layout G7. Every top layout here
reads the slice views of run 012 (the slice rebuilt from commit 98e3916 is
byte-equal to them, run 019).

CI of the session-5 commits
---------------------------

CI ran the session-5 commits for 6,775 s: the top's route now repeated
this machine's (the flow step passed, with the route-stage rows of
``signoff/pending``), and 17 of 18 steps passed. The bench negatives
failed at their second variant's build, with no cause in CI's output; the
same variant builds here in 32 s. This machine's disk had 8 GB free when
looked at after the run, and its build caches held 105 GB of old layouts,
so a full disk is one likely cause; old layouts were removed (62 GB free
after), and the check now prints the build log's last lines and the free
disk when a variant does not build (commit d8d10f2). The cause is not
proven.

Layout G6: split cuts on the grid's M6
--------------------------------------

G6 is G4b's flow with ``-split_cuts {M6 0.156}`` on the core grid's
M5-to-M8 connect (the small-grid candidate of run 019): about 12 single
cuts at V5 and V6 a crossing, each with its own M6 pad, and V7 as before.
Its global route left 2,690 tracks over 2,051 gcell edges (G4b 2,383 over
1,800), and the detailed route did not close: 1,067 violations after the
first call, 1,216 after the second and 1,214 after the third, the count
no longer falling between calls.

The violations lay in one place: 1,184 of the 1,214 in the south strip
between x = 240 and 320 um and y = 20 and 40 um (of all 1,214, 958 on M2
to M5 and 46 touching a supply net). That box held 8,057 cells, most of them the write
ports' switch logic and its buffers, at 68 to 78% of the rows, while the
strip's west end (x under 100 um, y 20 to 60 um) held almost none. G4b's
routed database has the same crowding there (69 to 78%), and its route had
closed at the second call; with the split pads it did not. Only 90 of
G6's violations are on M6 and 25 on V5 and V6, so the pads changed the
router's course more than they added violations of their own; which
shapes it fought was not read further. G6 was stopped in its routed ECO,
and its DRC was not run.

Layout G7: placement density 0.62
---------------------------------

The violations' place and the density map point to the global
placement's target of 0.72, which lets the switch
pack to the target while the strip's rows hold the cells at 56% overall.
G7 is G6 with ``TOP_PLACE_DENSITY`` at 0.62; a trial G8 with the density at
0.72 and ``-routability_driven`` on the timing-driven placement was
started beside it and stopped during its global route, once G7's route had
closed.

At 0.62 the same box is filled to 56 to 61% after placement. The global route's overflow
rose (3,353 tracks over 2,925 gcell edges, most of it in the strip between
x = 200 and 300 um), yet the detailed route ended its first call at 68
violations (466 s) and its second at none (40 s), at eight threads.

.. table:: Flow reports (setup at SS, hold the worst of SS and FF)

   ========================== ============= ============= ============= ============= =============
   figure                     G4b (final)   G6 route      G7 route      G7 ECO        G7 capture
                                                                                      ECO (final)
   ========================== ============= ============= ============= ============= =============
   func setup WNS (ps)        -101.5        -121.0        -89.1         -62.5         -62.5
   func setup TNS (ps)        -124.9k       -325.6k       -104.9k       -48.7k        -48.8k
   func hold (ps)             -1.8          -3.5          -26.9         +0.1          +0.1
   capture hold (ps)          -0.1          n/a           -72.4         -72.4         -11.0
   shift hold (ps)            -5.7          n/a           -28.1         0.0           0.0
   router violations          0             1,214         0             0             0
   ========================== ============= ============= ============= ============= =============

The routed ECO swapped 1,904 hold cells on paths that miss setup to HB1,
took 115 hold cells out and made 184 faster, added 4,679 hold cells and
rerouted with no violation at its first call; the capture-mode ECO added
527 delay cells on the scan paths. G7 has 188,355 cells (58,740 buffers),
row utilization 56.0%.

The remaining setup misses are the port paths (the worst from
``wp3_ready`` to write port 3's entry registers), 39 ps better than
G4b's.

Hold margin on the port paths
-----------------------------

The sign-off timed G4b's stream inputs at FF 5.8 ps worse than the flow in
func mode (-7.6 against -1.8 ps). The flow's own timing with the sign-off's
extraction gave -4.6 ps at the same register, so about half the gap is the
extraction and the rest the sign-off's single fast corner and its choice
of the reference register; capture mode, which times these inputs from
``scan_clk``'s mean arrival, was 4.5 ps worse again. The routed ECO now
repairs hold on the nets from the data inputs to their first registers
with a 15 ps margin, every other net and cell kept. The repair keeps
setup: on G6 it found 5,779 port ends under the margin and padded 10, on
G7 2,921 and 123. The window on these paths is closed: hold at FF needs
about 80 ps between the reference register's early arrival and the
capture register's late one (on G7 at FF: 437.7 ps against 518.6 ps for a
spare register of stream 4), and the same delay costs two to three times
as much at SS, where the stream budgets of 285 ps leave no room.

Slew: three attempts
--------------------

The sign-off's 140 slew misses on G4b are long single-fanout nets: most
run about 141 um north from the strip's top edge (y about 67 um) to the
channel between the slice rows (y about 208 um), over a front-row slice,
where no buffer can stand. Their routes are 1.7 times their span (235 um
for the worst), mostly on M2 to M4, at about 38 ohm/um in the sign-off's
extraction (8.9 kohm and 43 fF for the worst net). The placement's
estimate puts these pins at 95 to 212 ps, a third to a half of the routed
slew; the estimate on G4b's global routes sees them (441 ps at the worst
pin, 173 pins over the limit).

1. A repair of the violating nets in the routed ECO (run 019): worse.
2. ``repair_design -max_wire_length 70`` at placement (trial layout X on
   G6's floorplan): 10,456 buffers on 8,296 nets where 517 had been added,
   the global route's estimate 75 nets over the limit against 153, but
   func setup -208.3 ps against -137.6 ps in the same session, and hold
   -19.6 ps; not kept.
3. A repair on the global routes restricted to the nets over the limit
   (every other net kept): on G4b 171 nets to 88 with 30 cells, on G6 153
   to 82 with 51 cells, slack unchanged, but the worst slew rose from 441
   to 616 ps (G4b) and 654 ps (G6), as the legalizer moved the new buffers
   off the slices to the strip's edge; not kept.

The target stays open: the nets that cross a front-row slice to the back
row's pins have no site for a repeater along their 126 um over the slice,
and the strip's congestion pushes their routes onto detours on the lower
layers. A change of floorplan (logic that drives the back row placed in a
wider channel between the rows, or wider wires for those nets) would
address it; none was tried.

Own checks on layout G7
-----------------------

.. table:: Own checks on layout G7

   ==================== ======== ==========================================================
   check                result   figures
   ==================== ======== ==========================================================
   equivalence          pass     final netlist equal to the RTL with scan_en at 0 (68 s)
   shift simulation     pass     42 chains on the final netlist, one pulse a group in each
                                 of 7,324 windows, 1.4 to 7.6 ns after scan_clk, groups 1
                                 and 2 at 2.50 and 5.00 ns +- 0.25 ns
   targets              pass     floorplan, placement and route; 6 chains of 6,810 flops;
                                 row utilization 56.0% after the route
   shares               pass     SLVT 8.61% of cells, hold cells 5.72% of cell area
                                 (23,319 cells)
   gate (capture ECO)   pass     4 passed, 5 listed in ``signoff/pending``, 0 failed
   stagger              pass     group 1 2,480 to 2,739 ps and group 2 4,903 to 5,191 ps
                                 at SS against every group 0 flop, 2,476 to 2,621 and
                                 4,975 to 5,144 ps at FF
   flat timing          fail     setup -157.6 ps (SS, 8,548 ends), hold -107.2 ps (SS) and
                                 -41.3 ps (FF); through the slice pins func setup -0.5 ps
                                 at SS (slice 2's ``str_ready`` to its stream's skid
                                 registers) and capture hold -4.2 ps at FF (the skid
                                 registers to slice 2's input registers); shift met at SS,
                                 and missed by 8.7 ps at FF (53 ends)
   IR sum, shift        pass     top 0.230% VDD and 0.206% VSS; at the slice pins with the
                                 slice's own drop 0.159% and 0.177% (u_slice4)
   ==================== ======== ==========================================================

The flat timing and the stagger check read the netlist and parasitics of
the sign-off run on G7 below, with the slice's of run 012. The flat
reports list the paths through slice pins; the worst flat setup and hold
ends were not read in this run (on G4b the worst hold ended at an output
port whose reference register the flat netlist moves into a slice, run
019). The two paths through slice pins that miss do so by 0.5 and 4.2 ps; the
sign-off, timing the slices by their views, misses the same paths too
(func setup -7.2 ps at SS from slice 2's ``str_ready``, capture hold -2.3
ps at FF to its ``str_data`` pins). The shift path that missed by 17.6 ps
on G4b now meets with 212.8 ps.

Sign-off checks on layout G7
----------------------------

The sign-off command ran on G7 in three ``--only`` runs side by side: DRC
with eight jobs (2 hours), parasitics, slack, electrical, power and IR
with four (about 2.5 hours; the command took its timing, power and IR
sessions one at a time), and power and IR of the random-fill shift
configuration with two (72 minutes).

.. table:: Sign-off on layout G7

   ============ ======== ====================================================================
   check        result   figures
   ============ ======== ====================================================================
   drc          fail     the GDS holds every wire, via, pin and cell of the database; the
                         deck on 420 of the die's 2,100 windows: V7.M7.EN.1 763 markers,
                         at the V7 columns of the core grid's M5-to-M8 via stacks;
                         M6.W.2 none (4,123 on G4b); 1,085,278 markers in 15 rules that
                         the kit's own blocks break, not judged
   slack        fail     func setup -52.0 ps at SS (``wp3_ready`` to write port 3's entry
                         registers), 1,824 of 85,145 ends, -34.7 ns in all (G4b -89.2
                         ps, 2,662 ends); func hold -3.2 ps at FF (64 ends), capture hold
                         -6.8 ps at FF (280 ends), both at the stream inputs' skid
                         registers, and -5.0 ps at SS (8 ends: slice 2's ``rst_n`` from
                         the reset tree, and ``wp0_ready``'s entry registers); shift met
   electrical   fail     slew over 320 ps at 74 pins at SS (``load_slew33113/A`` 496
                         ps), 53 at TT, 42 at FF, the same pins in every mode; the other
                         items pass
   parasitics   pass     every loaded net extracted
   power        pass     831.9 mW at TT on the dense workload, the slices at 111.71 mW
                         each (670.3 mW) by the dense configuration
   ir           pass     VDD 1.349% (9.44 mV, at slice 0's supply node), VSS 1.469%
                         (10.3 mV, slice 4), at most 1.6%; the check fails only on its
                         pending row, which it asks to remove
   shift power  pass     92.6 mW on ``+test=shiftfill`` in shift mode (slices 11.34 mW
                         each)
   shift ir     pass     VDD 0.230% (1.61 mV), VSS 0.206% (1.44 mV)
   ============ ======== ====================================================================

The dense IR run is the first on the committed grid with the slices'
current: 831.9 mW, against 163 mW in G4b's runs. The drop peaks at the
front row's slices, which share their bumps with the strip, as on trial
layout G4 (VDD 1.36%, VSS 1.47%, run 018); the split M6 pads left it there.
The IR sum (``make ir-sum``'s script on these folders and the slice's of
run 012) passes both configurations: dense VDD 1.610% at ``u_slice0``'s
pins with the slice's 0.261%, VSS 1.828% at ``u_slice4`` with 0.359%,
against 2.4%. The rows ``bochnia_rid:ir`` and ``ir_sum`` leave
``signoff/pending``, and ``runs/signoff.csv`` takes G7's figures for both
configurations (the shift rows came from an earlier layout).

The end cuts of a V7 column have no M7 beyond them along the column: the
V7 via's M7 pad is the column's outline (``ENCLOSURE 0 0`` on M7 in the
via's definition). Where a V6 pad's M7 lies past the end cut the rule
holds, elsewhere the deck marks it. A clip of the floorplan's grid alone
(x = 250 to 330 um, y = 15 to 45 um, 26 minutes in the deck) gave one
V7.M7.EN.1 marker where G7's routed GDS has 116, with the same column
there; why the routed layout adds markers at the grid's own vias was not
found.

Checks that no run had finished
-------------------------------

Clocks, constrained, exceptions, levels and goals ran on G4b (``--only``,
four jobs) beside the layouts of this run. The command took its seven
timing sessions one at a time, in about 1.75 hours; its first audit
session (func mode at SS) then audited the ports one by one, 1,808 of
5,543 in 92 minutes, about 20 a minute, so that session alone needs about
five hours, and the run was stopped with no verdict. On G7, ``--only
bench,goals`` passed both goals (``port_fill_pct`` 99.92, ``word_rate_pct``
100.00 on the top bench); ``--only levels`` failed at first, since the
slice's run 012 had judged an earlier write of the slice's GDS, and passed
after the slice's run on the new GDS (below).

The slice in G7's build folder
------------------------------

G7 was built in a build folder of its own, whose slice folder held only
the slice's GDS and views at first, so ``make final-top`` rebuilt the slice
from synthesis to GDS there (about five minutes). Its final DEF is
byte-equal to run 012's (the hash that run 012's report records); its GDS
is a new file (another hash, the GDS writer's dates), and its floorplan
stage wrote its early abstract over the slice's LEF in that folder, which
differs from the final abstract only by the SLVT implant layers'
obstruction over the whole block. The sign-off runs above read that early
LEF; the top's layout stages read the final one. ``make views-slice``
then wrote the final abstract again, byte-equal to run 012's, and the
three timing views, byte-equal too.

The top's levels check asks for the slice's own run on the GDS that the
top merges, so the slice's whole sign-off run was repeated on the new GDS
in G7's folder (eight jobs, 58 minutes, in a worktree of commit d8d10f2
carrying the top flow files of c864407; the slice's inputs equal HEAD's):
SIGNOFF PASS, 29 checks passed and frozen, antenna, rebuilt, levels and
faults not applicable, with the figures of run 012 (func setup +21.4 ps,
hold +7.3 ps, 111.71 mW; its record check passed all 18 figures against
``runs/signoff.csv``). The top's ``--only levels`` on G7 then passed, and
its pending row goes.

Report excerpts
---------------

From the sign-off command's output on G7 (``--only drc``; ``--only
parasitics,slack,electrical,power,ir``; the shift configuration's ``--only
power,ir``), the bracketed reasons of ``signoff/pending`` left out and the
nine slew lines shortened to three::

   OPEN  drc          3 of 4 items passed, 7250 s
           fail rule/V7.M7.EN.1: 763 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' at (281.87, 28.47) in bochnia_rid, (279.08, 28.47) in bochnia_rid, (284.65, 28.47) in bochnia_rid and 760 more; stock blocks have none
           note: the deck ran on 420 of the die's 2100 windows; --seed draws others
           note: 1085278 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  power        3 of 3 items passed, 6148 s
   OPEN  electrical   10 of 19 items passed, 7697 s
           fail slew/func/SS: 74 pins over; worst load_slew33113/A 0.4955 ns (at most 0.32), rebuffer41913/A 0.4702 ns (at most 0.32)
           fail slew/func/TT: 53 pins over; worst load_slew33113/A 0.489 ns (at most 0.32), rebuffer41913/A 0.4608 ns (at most 0.32)
           fail slew/func/FF: 42 pins over; worst load_slew33113/A 0.4858 ns (at most 0.32), rebuffer41913/A 0.4567 ns (at most 0.32)
   PASS  parasitics   3 of 3 items passed, 7703 s
   OPEN  slack        50 of 54 items passed, 7713 s
           fail setup/func/SS: -0.051973 ns (at least 0), wp3_ready to u_drain.u_switch.g_port[3].u_port.entry0[296]$_DFFE_PP_/D; 1824 of 85145 endpoints miss, by 34.69 ns in all
           fail hold/func/FF: -0.003198 ns (at least 0), str5_data[464] to u_inpipe5.g_stage[0].u_skid.spare_store[464]$_DFF_P_/D; 64 of 85100 endpoints miss, by 0.08094 ns in all
           fail hold/capture/SS: -0.004979 ns (at least 0), u_rst_ctrl.stage1_n[2]$_DFF_P_/QN to u_slice2/rst_n; 8 of 85142 endpoints miss, by 0.01629 ns in all
           fail hold/capture/FF: -0.006798 ns (at least 0), str5_data[464] to u_inpipe5.g_stage[0].u_skid.spare_store[464]$_DFF_P_/D; 280 of 85142 endpoints miss, by 0.6413 ns in all
   FAIL  ir           2 of 3 items passed, 8809 s
           fail pending/*: nothing fails under the pending row bochnia_rid:ir: remove the row
   figures: power_mw=831.88 period_ns=0.714 setup_slack_ns=-0.051973 hold_slack_ns=-0.006798

   PASS  power        4 of 4 items passed, 1457 s
   PASS  ir           2 of 2 items passed, 2850 s
   figures: power_mw=92.552

The IR items of the dense run: ``drop/VDD 1.3489 % (at most 1.6), 9.44 mV
at u_slice0 (98.392, 142.02)``; ``drop/VSS 1.4694 % (at most 1.6), 10.3 mV
at u_slice4 (494.776, 142.018)``.
