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
first call, 1,216 after the second and 1,214 after the third, the router
reporting that the count fell too slowly and then that it gave up on the
same cells, pins and layers.

The violations lay in one place: 1,184 of the 1,214 in the south strip
between x = 240 and 320 um and y = 20 and 40 um (on M2 to M5, 46 of them
touching a supply net). That box held 8,057 cells, most of them the write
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

The router's own advice (a lower density or more padding) and the density
map point to the global placement's target of 0.72, which lets the switch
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
