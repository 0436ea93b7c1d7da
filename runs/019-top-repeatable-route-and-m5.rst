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

Sign-off checks
---------------

Running at the time of this record's first commit: on G3, the sign-off
checks that no run had reached (routing, clocks, sdc, constrained,
exceptions, levels, goals; ``--only``, four jobs); on G4b, DRC (eight jobs)
and parasitics, slack, electrical, power and IR (two jobs).
