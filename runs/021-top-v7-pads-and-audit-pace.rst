Top: longer V7 pads on the routed layout, and why the top's SDC audit does not finish
=====================================================================================

Run 020 left the top at layout G7 with DRC failing on one rule,
V7.M7.EN.1 (763 markers at the end cuts of the core grid's V7 columns),
and with the sign-off command's clocks, sdc, constrained and exceptions
checks never finished at the top. This run lengthened the V7 columns' M7
pads, first in the floorplan (layout G9, whose detailed route failed) and
then on the routed database in the final stage (layout G7b, commit
36faca4); tried two placement changes for the write ports' switch area
that G9 could not route (G10, G11, not kept); measured why the SDC audit
does not finish; added own checks that stand in for the four checks that
rest on it (commit 42b6daa); and ran the sign-off command on G7b.

CI of the session-6 commits
---------------------------

CI passed the session-6 commits in 5,869 s, every step with them, the
bench negatives too (they had failed at their second variant's build in
the CI of session 5).

The V7 pads
-----------

The V7 arrays from the core grid's M5 straps to the M8 mesh are one cut
wide (26 cuts of 32 nm at a 78 nm pitch under a 2.0 um M8 strap), and the
via rule draws their M7 pad as the array's outline: 32 nm by 1,982 nm,
with no M7 past the end cuts. On one flagged column of G7's GDS (window 0
of run 020's deck run, x = 281.852 um), the deck's rule, run by hand on
the column's M7 and V7 shapes, flags the lower end cut; with the pad 12 nm
longer at both ends it flags nothing. The pads are lengthened by a loop
over the special wires: every via whose bottom layer is M7, whose pad is
as wide as its one column of cuts and ends at its end cuts, gets an M7
rectangle 12 nm past both end cuts in the same special wire; the loop
finds 6,879 such arrays on the top's floorplan, and leaves alone the
arrays over the slices, whose pads are wider than their columns of cuts.

Layout G9 (commit ac3aa4d) drew the longer pads in the floorplan. Its
global route left 8,535 gcell edges over capacity (G7 6,717; M7 1,529
against 659), and its detailed route left 3,096 violations after the first
call (G7 68), 1,923 of the 3,051 counted during the second call between
x = 240 and 280 um and y = 20 and 40 um, above the write ports' fences
where wp1's and wp2's line multiplexers stand (G6 of run 020 failed in the
same place). The second call had reached 2,982 after four iterations,
falling by a few dozen an iteration, when it was stopped.

Two placement changes were tried on G9's floorplan to give that area room,
and judged at the global route:

- G10: ``-routability_driven`` on the timing-driven placement. Its wire
  length after placement was 3.15 million um (G7 2.22 million) and the
  first global route found 458,052 edges over capacity; stopped.
- G11: a placement blockage at 50% density over the multiplexers' area
  (x = 199.1 to 353.7 um, from the write fences' top at 23.5 um to 45 um)
  during global placement. The 10 um bins between y = 20 and 40 um there
  held 24 to 43% cells (G7 mostly 52 to 62%) and the wire length went to
  2.29 million um, but the global
  route left 9,956 edges over capacity (G7 6,717), 2,031 of them south of
  45 um between x = 200 and 280 um (G7 848, G9 2,093): the multiplexers'
  wires cross the area wherever the cells stand. Stopped.

Neither was committed. The pads moved to the final stage instead (commit
36faca4): the floorplan's grid is G7's again, so every stage up to the
capture-mode ECO repeats G7 (the stamps of G7's build matched, and only
the final stage ran), and the final stage lengthens the pads on the routed
database, runs the router's own check on the whole layout, routes again
the signal nets that it names, and stops if any violation is left. On G7's
database the check found 501 violations, 500 of them end-of-line keep-outs
on M7 between a longer pad and a signal wire on a neighbouring track and
one corner spacing, on 268 signal nets (a few of them clock nets); routed
again, they left none after the first call (150 s). The result is layout
G7b: G7's cells and netlist (``final.v`` is byte-equal to G7's), with 268
nets rerouted and the longer pads.

Why the top's SDC audit does not finish
---------------------------------------

The command's clocks, sdc, constrained and exceptions checks rest on its
SDC audit, which searches the timing graph from each port of the top, once
before the path exceptions and once after them, in each mode. A session of
the open timer on G7's sign-off views (func at SS, the same libraries,
parasitics and SDC, loaded in about six minutes;
``runs/021-port-search-probe.tcl`` repeats it) timed such a search from
twelve ports spread over the port list, twice each: 2.4 to 4.1 s a search
while layout G9's route ran beside it, and 1.9 to 2.6 s in the committed
probe's repeat, with only sign-off runs beside it; an output port, from
which no path starts, takes as long as a stream input. A profile of the timer during six searches put the
time in visiting every endpoint's timing checks (``VisitPathEnds``,
``visitCheckEnd``, ``Search::exceptionTo``, the database's instance and
master look-ups), not in the port's fan-out. With 5,543 ports that is
about 11,000 searches, six to ten hours a mode.

The command also runs its timing sessions one at a time on this machine:
it reserves 60 bytes for itself and 22 for each timer session per byte of
the routed database (481 MB here: 29 and 10.6 GB) against 80% of the
machine's 47 GB, so no second session fits beside the first. A whole run
on G7 (``-j 7``, from the worktree at f5ccc45) was started to see how far
it went: in 62 minutes it passed lock, size, design, bench, structure,
coverage, rtl, equiv, placement, gatesim, mutants and crossings (rebuilt,
frozen and antenna N/A) and had finished four of the nine timing
sessions, one at a time, each about twelve minutes; it was stopped, since
the three audits would follow one after another, each stopped by its
180-minute time-out (patience 3) or, with more patience, taking six to ten
hours each: more than a session of eight hours either way.

The four checks stay open with reasons that start with ``tool:`` in
``signoff/pending``. Own checks stand in for what they judge:

- ``clocks``: ``make port-clocks`` (``flow/checks/port_clocks.tcl``)
  takes the mean clock arrival as the SDC's budgets count it (the sign-off
  command's SDC helper, over the top's registers, the slices read from
  their Liberty views), the registers on paths from and to the ports with
  budgets (``str*``, ``wp*``, ``q_*``; 8,548 on G7), and fails if one is
  more than 5% of the period or 30 ps from the mean, at SS, TT and FF, or
  if a register clock pin sees more than 60 ps of slew at TT. On G7's
  sign-off views: worst 33.4 ps at SS (mean 750.4 ps) and 20.1 ps at TT,
  slew 44.6 ps at TT. Run with a bar of 1 ps it fails (7,873 of 8,548),
  with a port pattern that matches nothing it stops at its inputs, and
  with a 1 ps slew bar it fails; these runs were made by hand on G7's
  views. The same three cases stand in ``tests/checks/own_checks.sh``;
  ``make own-negative`` (in G7b's build folder, on G7's clock-tree
  database with estimated wires) catches all 11 of its cases, these three
  among them, and the eight of ``sdc_terms.sh`` and the six of
  ``ir_sum.sh`` before them.
- ``sdc`` and ``exceptions``: ``make sdc-terms``
  (``flow/checks/sdc_terms.py``) reads the effective SDC that the sign-off
  command's timing session writes for each mode, and judges each clock's
  period and uncertainty, the design-wide derates and every budgeted
  port's ``-min`` and ``-max`` delays against
  ``signoff/bochnia_rid.limits.toml``, and a comment beside each exception
  in ``constraints/bochnia_rid.sdc``. On G7: 30 items pass. Eight cases
  (``tests/checks/sdc_terms.sh``, ``make sdc-terms-cases``, now a CI step)
  break it one way each, and each is caught. It does not judge what the
  audit adds: whether an exception matches paths, whether one is a
  blanket, or names that match nothing.
- ``constrained``: the flow's gate already runs ``check_setup`` at every
  stage and lists the unconstrained endpoints (the rows
  ``top_*_unconstrained``); it does not judge the bounds on crossings,
  which the ``crossings`` check (passed in the whole run on G7) judges by
  structure.

The port window
---------------

A session of the open timer on G7's views listed every end of
``wp0_ready`` at SS and at FF: all 573 are the write port's entry
registers and its valid and accept registers, the worst setup slack among
them is -24.3 ps at SS, and the worst hold slack among the same registers
at FF is +5.4 ps. The path cannot lose delay for setup without failing
hold: the two hold cells at the port (60 ps at SS on the worst path of run 020) serve every one of the
573 ends, and the hold margin at FF is five picoseconds.

Sign-off checks on layout G7b
-----------------------------

The sign-off command ran on G7b from the worktree at commit 36faca4 in
``--only`` runs, since a whole run does not fit a session here (above):

- lock, DRC, LVS, routing, grid, macros and levels, eight jobs: lock,
  grid (7 of 7 items) and macros (7 of 7) passed; then the process grew
  to 37.7 GB of memory while the routing check's first tile and the DRC
  windows ran, and the machine stopped it (the kernel's out-of-memory
  killer) after about 37 minutes. DRC and levels ran again on their own (below);
  the routing check and LVS did not run again.
- corners, parasitics, slack, electrical, power, IR and goals, four jobs,
  with ``--record`` (104 minutes). Corners (14 of 14), parasitics (3 of 3,
  every one of 194,459 loaded nets annotated), power (831.9 mW on the
  workload at TT) and IR (VDD 1.349% at ``u_slice0``, VSS 1.469% at
  ``u_slice4``, as on G7) pass. Slack fails: func setup -52.4 ps at SS
  over 1,868 of 85,145 ends (``wp1_ready`` to a write port's entry
  register; G7 -52.0 ps over 1,824); hold -5.6 ps func at FF over 130
  ends and -9.6 ps capture at FF over 417 ends (``str5_data[464]`` to its
  skid stage's spare register; G7 -3.2 and -6.8 ps), -4.5 ps capture at
  SS over 3 ends (slice 2's ``rst_n``) and -1.3 ps capture at TT at one
  end (``q_rsp_ready`` to the response FIFO's read pointer); setup meets
  in capture (+307.3 ps) and shift (+151.5 ps), and shift meets hold.
  Electrical fails on slew alone: 58 pins at SS (worst 464 ps at
  ``rebuffer41913/A``), 40 at TT and 30 at FF, in every mode (G7 74, 53
  and 42). Goals ended in error, since this run left out the bench whose
  figures they judge; they passed on G7 (run 020), whose netlist is G7b's.

The hold at FF is worse than G7's by the capture clock: on the worst
path the data arrive as on G7 (0.5063 ns against 0.5051 ns, the same
cells), while the clock reaches ``u_inpipe5.g_stage[0].u_skid.spare_store[464]``
at 0.5011 ns against 0.4975 ns; the step from ``clkbuf_8_3_0__043885_``
to the next level grew from 15.9 to 19.5 ps, the net between them being
one of the clock nets that the final stage routed again around a longer
pad.
Keeping clock nets out of that repair (leaving a pad short where only a
clock wire conflicts, or routing the clock nets first) is the next
change to the final stage.

Of G7's 74 slew pins, 16 no longer miss on G7b, ``load_slew33113/A``
(496 ps on G7) among them, and none is new. G7b differs from G7 only in
the 268 nets routed again and the longer pads, so these nets' new routes
are the cause; a fresh route of the slew nets is a fourth repair to try.

DRC and levels ran again on their own (eight jobs, 85 minutes). The deck,
on 420 of the die's 2,100 windows as the command draws them, finds no
marker in any rule that it judges: V7.M7.EN.1 is cleared (763 markers on
G7), and the command asks for the pending row to be removed, which this
run did; 1,109,739 markers lie in 15 rules that the kit's own blocks
break too, which it does not judge. Levels failed: the slice GDS that
G7b's top GDS merges was written anew in G7b's build folder (a make of
the slice's GDS that was stopped finished its write), and no run of the
slice had judged that file (SHA-256 3c18715d…; run 020's slice run
judged 43bb157f…). The slice's whole run on that file (eight jobs, 41
minutes, from the same worktree) gives SIGNOFF PASS with 29 checks passed,
as in runs 012 and 020, and levels then passes at the top (``--only
levels``, 34 s).

Own checks on layout G7b
------------------------

G7b's netlist is G7's (``final.v`` byte-equal), so the equivalence proof,
the 42-chain shift simulation, the SLVT and hold-cell shares and the
target checks of run 020 hold for it unchanged; they were not run again.
On G7b's sign-off netlist and parasitics (run 021):

- ``make port-clocks``: passes at SS, TT and FF. Of 8,548 port
  registers, the farthest from the mean arrival is 32.6 ps at SS (mean
  751.5 ps, bar 35.7 ps), 19.3 ps at TT and 13.4 ps at FF; the worst
  clock-pin slew at TT is 44.6 ps (bar 60).
- ``make sdc-terms`` on the effective SDC of each mode at SS: 30 of 30
  items pass (clock periods and uncertainty of clk, scan_clk and the three
  shift groups, derates 0.95 and 1.05 on cells and nets, 3,084 ``str*``,
  2,280 ``wp*``, 90 ``q_*``, 42 ``scan_in*`` and 42 ``scan_out*`` ports
  within their budgets, and 13 of 13 exceptions with a comment).
- Flat timing (``make flat-timing``, the slices' sign-off netlist and
  parasitics of run 020): func setup -153.9 ps at SS (G7 -157.6), hold
  -102.2 ps at SS and -40.8 ps at FF (G7 -107.2 and -41.3); through the
  slice pins, func setup -0.4 ps from slice 4's ``str_ready`` (-0.1 ps
  from slice 2's) and capture hold -3.6 ps at FF from the top's stream
  registers to slice 2's input registers; shift hold -5.6 ps at FF at 52
  ends (G7 -8.7 ps at 53). It fails, as on G7.
- ``make stagger``: passes; group 1 2,479.4 to 2,738.6 ps and group 2
  4,912.9 to 5,201.0 ps from every group-0 flop at SS, and within the
  bounds at FF.
- ``make ir-sum`` on G7b's dense IR, the slice's of run 020, and G7's
  shift-configuration IR (G7b's shift configuration was not run): 12 of
  12 pass, dense VDD 1.610% at ``u_slice0``'s pins and VSS 1.828% at
  ``u_slice4``'s, shift 0.159% and 0.177%.

Report excerpts
---------------

From the sign-off command's output on G7b (``--only`` runs, worktree at
36faca4):

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 5124 s
           fail pending/*: nothing fails under the pending row bochnia_rid:drc: remove the row
           note: the deck ran on 420 of the die's 2100 windows; --seed draws others
           note: 1109739 markers lie in 15 rules that stock blocks break too, and are not judged
   drc gds/wires pass 0 wires, vias or pins of the database are missing from the GDS
   drc gds/cells pass 0 cells differ between the GDS and the database
   drc deck pass ran 258 rules
   FAIL  levels       0 of 1 items passed, 0 s
           fail rid_slice: no run of its own has judged this GDS; see 'signoff help levels'
   (the slice's whole run on that GDS)
   SIGNOFF PASS rid_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   (then, at the top)
   PASS  levels       1 of 1 items passed, 34 s
   PASS  grid         7 of 7 items passed, 601 s
   PASS  macros       7 of 7 items passed, 728 s
   PASS  parasitics   3 of 3 items passed, 5096 s
   OPEN  electrical   10 of 19 items passed, 5097 s
           fail slew/func/SS: 58 pins over; worst rebuffer41913/A 0.4644 ns (at most 0.32), rebuffer40570/A 0.4603 ns (at most 0.32)
           fail slew/func/TT: 40 pins over; worst rebuffer41913/A 0.4553 ns (at most 0.32), remap35248/B2 0.4466 ns (at most 0.32)
           fail slew/func/FF: 30 pins over; worst rebuffer41913/A 0.4514 ns (at most 0.32), remap35248/B2 0.4436 ns (at most 0.32)
   OPEN  slack        49 of 54 items passed, 5106 s
           fail setup/func/SS: -0.05245 ns (at least 0), wp1_ready to u_drain.u_switch.g_port[1].u_port.entry0[445]$_DFFE_PP_/D; 1868 of 85145 endpoints miss, by 35.57 ns in all
           fail hold/func/FF: -0.005634 ns (at least 0), str5_data[464] to u_inpipe5.g_stage[0].u_skid.spare_store[464]$_DFF_P_/D; 130 of 85100 endpoints miss, by 0.285 ns in all
           fail hold/capture/SS: -0.00448 ns (at least 0), u_rst_ctrl.stage1_n[2]$_DFF_P_/QN to u_slice2/rst_n; 3 of 85142 endpoints miss, by 0.009126 ns in all
           fail hold/capture/TT: -0.001314 ns (at least 0), q_rsp_ready to u_qrt.u_rsp_fifo.read_ptr[3]$_DFFE_PP_/D; 1 of 85142 endpoints miss, by 0.001314 ns in all
           fail hold/capture/FF: -0.009593 ns (at least 0), str5_data[464] to u_inpipe5.g_stage[0].u_skid.spare_store[464]$_DFF_P_/D; 417 of 85142 endpoints miss, by 1.254 ns in all
   PASS  corners      14 of 14 items passed, 5106 s
   PASS  power        3 of 3 items passed, 5358 s
   PASS  ir           2 of 2 items passed, 6259 s
   ir drop/VDD pass 1.3489 % (at most 1.6), 9.44 mV at u_slice0 (98.392, 142.02)
   ir drop/VSS pass 1.4694 % (at most 1.6), 10.3 mV at u_slice4 (494.776, 142.018)

The whole run on G7 (``-j 7``, stopped after 62 minutes):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 80 s
   PASS  design       14 of 14 items passed, 87 s
   PASS  bench        11 of 11 items passed, 156 s
   PASS  structure    7 of 7 items passed, 156 s
   PASS  coverage     4 of 4 items passed, 284 s
   PASS  rtl          6 of 6 items passed, 494 s
   PASS  equiv        6 of 6 items passed, 497 s
   PASS  placement    4 of 4 items passed, 753 s
   PASS  gatesim      14 of 14 items passed, 846 s
   PASS  mutants      2 of 2 items passed, 969 s
   PASS  crossings    9 of 9 items passed, 3052 s

The timer's search from one port, on G7's sign-off views at func SS (the
probe of this run; milliseconds a search, the second pass of the same
ports):

.. code-block:: text

   B VDD 0 paths 3045 ms
   B str0_data[389] 2 paths 3145 ms
   B str3_data[350] 2 paths 2687 ms
   B wp0_data[276] 0 paths 2794 ms
   B wp3_data[447] 0 paths 3459 ms
