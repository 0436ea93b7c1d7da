Top: ports closed at the first edge of a reset, layout G12, and sign-off of both levels
=======================================================================================

The top's ports stayed active for up to five clk edges after ``rst_n``
fell, because the core's reset synchronizer and its pipeline passed the
fall on as data. This run added the bench's edge check and the
``portreset`` run (commit d2f8351), gave the synchronizer, the reset
pipeline and the port handshake registers asynchronous clears (07a0401),
laid the top out again from synthesis (layout G12, flow of commit
4b917b9), and ran the sign-off command on both levels. The machine had
been replaced since run 021, so every result here was built from a clean
build folder.

CI of the session-7 commits
---------------------------

CI passed the session-7 commits in 3,781 s.

The reset change
----------------

With the RTL of 38e20c8 the new edge monitor and the ``portreset`` run
fail (222 errors, every reset open at 5 of 12 edges with ``rst_n`` low),
as do ``reset`` and ``random +seed=2`` on the monitor, and the four-state
run (the ports unknown through the fifth edge from power-up). With the RTL
of 07a0401 all of them pass: ``portreset`` checks 108 edges with
``rst_n`` low and finds no port open, and the four-state run checks all
20 edges from the first.

A first layout of the change cleared every pipeline stage from the
synchronizer's output. Its placement missed a recovery check by 44 ps,
from ``u_rst_ctrl.u_sync.q`` across the die to ``stage2_n[2]``'s clear,
a path that the data pipeline never had. Each stage now clears from the
flop that feeds it, so every recovery path follows a path of the
pipeline as before; on G12 the worst recovery slack is +180.4 ps and the
worst removal slack +50.2 ps at FF.

Two flow faults came with the new flop, the kit's ``DFFASRHQNx1``:

- The port-clock alignment walked from the ports through every cell that
  was not ``SDFH``, ``DFFH`` or ``DLL``, so it walked through the new
  flops and took the stagger generator's synchronizer for a port register:
  it put 40 delay buffers on that flop's clock, and the global route's
  report showed -457.5 ps from ``u_stagger.u_rst_sync.q``. The walk now
  stops at the new flop too (``flow/top/port_clocks.tcl``).
- Taking the flop off the synthesis script's dont-use list for every
  level changed the slice's netlist (58,323 cells against 58,329, none of
  them the new flop). The list now changes only for the top (7a5fe72),
  and the slice's synthesis, DEF and views are byte-equal to those of a
  build of commit 08f5885.

Rebuilding the slice also showed two faults of the build:

- The slice's floorplan writes an early abstract where the views go, and
  the top's stages were stamped with whichever abstract was there, so a
  top report made after a slice rebuild restarted the top from its
  floorplan. The top's synthesis and floorplan stamps now depend on the
  slice's final views.
- The GDS merge wrote the time into the file, so every rebuild gave the
  slice another checksum and broke the top's levels check. It now writes
  none (4b917b9).

Layout G12
----------

G12 is the committed flow on the new RTL. The 103 flops with an
asynchronous clear stay off the chains, which are 6,792 to 6,793 flops
long (spread 0.01%); the placed-design check accepts such a flop when its
clear is driven, and a copy with one clear tied to a TIEHI cell fails it
(1120ac4). The whole top flow took 30 minutes at eight threads.

.. table:: Flow figures, func mode at SS, hold the worst of SS and FF

   ================ ============= ============== ===================================
   stage            setup ps      hold ps        other
   ================ ============= ============== ===================================
   placement        -128.9        +6.0
   clock tree       +2.1          -99.9
   global route     -187.0        +1.2           1,110 tracks over 954 gcell edges
   detailed route   -188.6        -6.6           0 violations after the first call
   routed ECO       -118.9        -0.3           0 violations
   capture ECO      -118.9        -0.3 (capture  0 violations
                                  -4.5)
   final            n/a           n/a            538 violations at the longer V7
                                                 pads on 265 nets, 0 left
   ================ ============= ============== ===================================

Against G7 (run 020: -89.1 ps after routing, -62.5 ps after the ECOs) the
setup miss at the write ports is larger. The worst end after detailed
routing is ``u_drain.u_switch.g_port[2].u_port.entry0[199]``, reached from
``wp2_ready`` in 258 ps of logic and 168 ps of two HB3 hold cells at its
data pin, against 237 ps that the budget leaves::

   320.0 1169.0 ^ input external delay
   ...
    38.4 1333.2 ^ rebuffer22740/Y (BUFx10_ASAP7_75t_SL)
    85.3 1512.6 v hold91756/Y (HB3xp67_ASAP7_75t_R)
    82.7 1595.3 v hold91757/Y (HB3xp67_ASAP7_75t_R)
        -188.6   slack (VIOLATED)

The port registers lie within 15 ps of the mean clock arrival (846.5 ps,
with the capture-mode ECO's extracted wires), so the miss is the port
window of run 021 and not the alignment; why G12's hold repair pads these
ends more than G7's did is not found.

Sign-off of the slice
---------------------

The slice rebuilt from commit 4b917b9 has the netlist, DEF and views of
earlier builds, and its GDS (sha256 75791fee, now written without
timestamps) is what G12 merges. Its whole run gives SIGNOFF PASS in 69
minutes (29 checks passed; frozen, antenna, rebuilt, levels and faults not
applicable), with run 012's figures: setup +21.4 ps, hold +7.3 ps, 111.71
mW, IR 0.359%. Its shift configuration's power and IR pass (11.34 mW).
``make slice-power`` wrote both figures from these reports into the files
that the top's configurations include; they equal the committed ones. An
earlier whole run on the first build of this session (the same DEF, a GDS
with timestamps) passed every check through mutants and was stopped when
that GDS was replaced.

Sign-off of the top
-------------------

The top cannot have a whole run here (the SDC audits, run 021), so the
command ran in parts on G12, each with its own output folder:

.. table:: Sign-off runs on layout G12

   ============================================ ====== ==========================================
   checks                                       jobs   result
   ============================================ ====== ==========================================
   lock, size, design, bench, structure,        4      13 pass; crossings fails on one unlisted
   coverage, rtl, equiv, placement, gatesim,           crossing (below); levels passes on the
   mutants, crossings, goals, levels                   slice GDS above
   crossings, after the entry of 5ae1f4c        2      pass, 10 of 10 items
   corners, parasitics, slack, electrical,      2      see Results
   power, ir
   drc                                          6      pass: no judged marker on 420 of 2,100
                                                       windows (131 minutes)
   grid, macros                                 4      pass
   power and ir, shift configuration            2      pass: 90.8 mW, IR 0.203%
   lvs, alone                                   4      pass, 7 of 7 items (24 minutes, one
                                                       process of up to 27 GB)
   ============================================ ====== ==========================================

The crossings check found ``rst_n`` reaching ``u_rst_ctrl.u_sync.q`` at its
clear pin, a crossing that the earlier synchronizer did not have::

   fail unlisted/func: 1 crossings with no [[crossing]] entry: rst_n
   (asynchronous) to u_rst_ctrl.u_sync.q (clk)

The second stage's clear is released while its data, the first stage, is
still low, so it cannot go metastable; the crossing is listed as scheme
``other`` with that reason (5ae1f4c), which the command takes unverified.

The bench passes 12 of 12 items with ``portreset`` in the design's list;
the mutants are 23 of 30 by the design's own bench and 19 of 20 in control
logic, as before; coverage is 99.6% of lines and 99.5% of branches.

Own checks on G12: equivalence of the synthesized and final netlists with
the RTL (``make eq-top``, 20 and 75 s), shift simulation through all 42
chains on the final netlist, port registers within 33.0 ps of the mean
arrival at SS (bar 35.7 ps), 22.5 ps at TT and 17.0 ps at FF with a
clock-pin slew of 47.8 ps, the stagger offsets, the SLVT share (7.47%) and
the hold-buffer share (4.96% of cell area), and the floorplan and scan
targets pass. The flow's gate passes the route stage and the capture-mode
ECO with the pending rows of fdb5883.

Results
-------

.. table:: Sign-off figures of the top, G7b (run 021) against G12

   ================================ ========================= =========================
   figure                           G7b                       G12
   ================================ ========================= =========================
   setup, func, SS                  -52.4 ps, 1,868 ends      -118.0 ps, 3,060 ends
   hold, func, FF                   -5.6 ps, 130 ends         -5.4 ps, 851 ends
   hold, capture, FF                -9.6 ps, 417 ends         -11.1 ps, 3,045 ends
   hold, capture, SS and TT         -4.5 and -1.3 ps          +0.3 and -3.4 ps
   setup, capture and shift, SS     +307.3 and +151.5 ps      +310.7 and +138.2 ps
   slew over 320 ps at SS           58 pins, worst 464 ps     21 pins, worst 437 ps
   power, dense and shift           831.9 and 92.6 mW         831.6 and 90.8 mW
   IR, dense, VDD and VSS           1.349% and 1.469%         1.349% and 1.471%
   IR summed, dense, VDD and VSS    1.610% and 1.828%         1.611% and 1.826%
   DRC, judged markers              none, 420 windows         none, 420 windows
   ================================ ========================= =========================

Every hold miss is at the stream inputs' skid registers
(``str1_data[237]`` to ``u_inpipe1.g_stage[0].u_skid.spare_store[237]``
the worst), and every setup miss of func mode ends at a write port's entry
register from its ready input, as on G7b. Recovery and removal meet in
every mode and corner.

Own checks on G12's sign-off views: flat timing fails as before (setup
-194.0 ps, hold -94.6 ps at SS and -24.6 ps at FF, G7b -153.9, -102.2 and
-40.8 ps); through the slice pins func setup misses by 4.6 ps at SS (G7b
0.4 ps) and hold meets in every mode (G7b -3.6 ps capture at FF); shift
hold misses by 4.2 ps at FF at two ends (G7b 5.6 ps at 52). The IR sum
passes (dense 1.611% VDD and 1.826% VSS, shift 0.158% and 0.177%), and the
constraints' terms pass, 30 of 30.

To tell the new netlist's effect from the machine's, G7 was built again on
this machine from commit 08f5885 through its routed ECO: its global route
left 3,353 tracks (as in run 020), and its routed slack was -89.1 ps setup
and -26.9 ps hold, -62.4 ps after the ECO, the figures of run 020. G12's
larger setup miss therefore comes with its own placement and repair, not
with the machine: G12's global-route setup repair (worst path
``u_qrt.hold[1][9]`` to the response FIFO, -173.3 ps) was taken back as
worse than it began. Both global routes ended near the same setup (-170.8
ps on G12, -159.6 ps on G7), but G12's hold repair ended at +0.8 ps where
G7's left -45.5 ps to the routed ECO, and after detailed routing G12
misses setup by 188.6 ps against G7's 89.1 ps, with two HB3 cells at the
worst end. Which part of the netlist change moves the placement and the
repair is not found.

The early run that CI makes on G12's placed DEF (ideal clocks, no
parasitics) passed sdc (30 items), constrained (26) and exceptions (3) in
21 minutes, with ``rst_n`` noted as timed by its maximum delay alone: on
the placed design the SDC audit finishes, where on routed G7 it took 1.9
to 4.1 s a port search (run 021).

LVS had never been judged at the top; run alone on G12, it passes (the
GDS's metal and vias traced to the cells' pins, the slices traced to their
pins and not checked inside).

Not run
-------

The clocks, sdc, constrained and exceptions checks on the routed layout
were started again (the command is still 1.6d): the run spends its first
hour on nine timing sessions, two at a time, before the SDC audits, which
run 021 measured at six to ten hours a mode. It was stopped after 22
minutes, with two sessions done, because the LVS run beside it had grown
to 27 GB. The routing check was then run alone and stopped after 32
minutes, in its second pass over the die's strips. Its first pass, over
14 strips, had reported 730 markers::

   364 Lef58EolKeepOut   112 Metal Spacing   100 Min Width
    86 Corner Spacing     68 Lef58SpacingEndOfLine
   (M1 52, M2 75, M3 172, M4 130, M5 245, M6 50, M7 6)

for example minimum width on M5 at (233.712, 18.996) to (233.736, 19.009)
um, while the flow's own router check on the same final database (the
final stage) reports none. The check reads the nets back from a DEF that
it writes; why the two disagree is not found. No layout change was tried
for the setup miss in this run.
