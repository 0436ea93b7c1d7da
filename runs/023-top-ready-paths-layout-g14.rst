Top: why G12's port paths slipped, the global route's hold repair, layout G14 and sign-off of both levels
=========================================================================================================

Layout G12 (run 022, RTL of 07a0401) missed the top's func setup by 118.0
ps at sign-off, where G7b (run 021, the RTL before the reset change) had
missed it by 52.4 ps, with capture hold and the flat timing worse too. This
run looked for the part of the change that moves the placement and the
repair of the port paths, changed the global route's hold repair where it
acts, laid the top out again from G12's clock tree (layout G14, flow of
commit fb63eab, RTL unchanged) and ran the sign-off command on both levels.
CI of the session-8 commits had passed in 4,279 s.

What moves between G7 and G12
-----------------------------

G7 (commit 08f5885, rebuilt in run 022) and G12 were compared stage by stage
with the same scripts (func mode at SS):

- After the clock tree both meet, +4.9 ps and +2.1 ps on the placement's
  estimate, so the netlist change does not show up there.
- On the first global route G12 is at -397.5 ps against G7's -283.0 ps. Its
  worst path is a query response register, ``u_qrt.hold[1][4]``, whose own
  load-enable loop runs through a slew buffer 500 um away (642.8 ps on one
  wire), and next the response registers of slice 1 to the response FIFO
  at the east pins (-249.1 ps; G7's like paths -245.6 ps).
- The setup repair on the global routes stopped at -173.3 ps on those
  response paths (``u_qrt.hold[1][9]`` to ``u_rsp_fifo.store[7][9]``); it
  set the far ends apart and, with a miss over 4% of the period, did not go
  on to the steps that close near misses. G7's ended at -59.0 ps on
  ``wp3_ready``.
- The hold repair that follows ended at about the setup repair's worst
  slack: G7 from -59.0 to -61.4 ps, G12 from -173.3 to -187.0 ps (the flow's
  report after the stage). On G12 it put two HB3 cells (168 ps at SS) on the
  write ports' ready paths, whose hold need at FF is about 25 ps, and after
  detailed routing those paths were the worst (-188.6 ps).

To tell which part of the RTL change moves the placement, the top was laid
out from synthesis through the global route on two trial netlists, each in
its own worktree and build folder and not committed:

.. table:: Trial netlists, func mode at SS (flow's figures)

   ===================================== ============ =============== ============== ==============
   netlist                               placement,   global route,   setup repair   after hold
                                         after repair before repair   on global      repair
                                                                      routes
   ===================================== ============ =============== ============== ==============
   G7: RTL of 08f5885                    +19.6 ps     -234.5 ps       -59.0 ps       -61.4 ps
   G12: RTL of 07a0401                   -123.9 ps    -397.5 ps       -173.3 ps      -187.0 ps
   a1: 07a0401 with 08f5885's reset      -59.5 ps     -140.2 ps       -104.5 ps      -116.0 ps
   controller (synchronous pipeline)
   a2: 07a0401 with 08f5885's skid,      +48.6 ps     -170.3 ps       -126.5 ps      -123.7 ps
   write-port and query registers
   (synchronous clears)
   ===================================== ============ =============== ============== ==============

The placement's miss comes with the asynchronous clears of the port
handshake registers: with them (G12, a1) the reset pipeline's recovery paths
to those clears and the pipeline's paths to the slices' ``rst_n`` pins miss
at placement (G12 -54.1 ps recovery from ``u_rst_ctrl.stage2_n[1]`` to
``u_inpipe3.g_stage[2]``'s skid; -123.9 ps to ``u_slice1/rst_n``; a1 -59.5
ps recovery), over chains of small slew buffers from the kit's one
asynchronous-clear flop, which comes in a single size; without them (a2) the
placement meets. The clock-tree stage repairs those paths on every netlist
(G12 +2.1 ps), and a2 ends the global route no nearer G7 than a1 does, so
they are not what decides the port paths: each netlist draws another
placement, and its worst global-route path another value (-59 to -173 ps),
while the hold repair after it pads the ready paths down to that value on
every one of them. That mechanism is the cause that acts on the port paths,
and the mend is made there. The recovery paths' placement miss stays as it
is: it closes at the clock tree, and no layout change for it was tried.

Trials on G12's clock tree
--------------------------

Each trial ran the global-route stage alone from G12's clock-tree database
(flow's figures after the stage):

.. table:: Global-route trials on G12's tree

   ====================================================== ==============
   change                                                 setup, func SS
   ====================================================== ==============
   none (G12)                                             -187.0 ps
   setup repair closes the ends within reach              -165.3 ps
   hold repair before setup repair                        -169.7 ps
   within reach, and wide rules for long late nets        -166.4 ps
   within reach, hold repair of missed ends alone         -172.3 ps
   ready inputs' nets (wp*_ready, q_rsp_ready) kept out   -154.4 ps
   of hold repair
   the same, with the ends within reach                   -151.8 ps
   ====================================================== ==============

The trial that kept the ready inputs out of hold repair still had three
buffers (128 ps) on ``wp1_ready``: the setup repair's own hold pass had put
them there before. Two layouts were then routed to the end:

- G13 (not committed): the setup repair closes the ends within reach, its
  hold cells come off the nets of ``wp*_ready`` and ``q_rsp_ready``, and
  those nets are kept out of the hold repair. After the capture ECO: func
  setup -47.7 ps, but hold -18.7 ps func, -25.0 ps capture and -21.5 ps
  shift at the response pins (``q_rsp_tag``, ``q_rsp_valid``,
  ``delivered``), whose paths from ``q_rsp_ready`` then missed setup (-13.9
  ps) and hold (-13.4 ps) at once, so the routed ECO could not pad them.
- G14 (commit fb63eab): the same for ``wp*_ready`` alone.

.. table:: Flow figures of G14 against G12, func mode at SS, hold the worst of SS and FF

   ================ ======================== ================================= =============================
   stage            G12 setup / hold ps      G14 setup / hold ps               other (G14)
   ================ ======================== ================================= =============================
   global route     -187.0 / +1.2            -185.3 / -106.5                   1,112 tracks over 933 edges
   detailed route   -188.6 / -6.6            -160.2 / -88.1                    0 violations after call 1
   routed ECO       -118.9 / -0.3            -64.6 / -0.8 (capture -59.0)      0 violations
   capture ECO      -118.9 / -0.3 (capture   -64.6 / -0.8 (capture -5.2,       0 violations
                    -4.5, shift -1.8)        shift -2.5)
   ================ ======================== ================================= =============================

The routed ECO made 3,245 hold cells on paths that miss setup HB1, trimmed
1,238 more and padded 5,453 ends on the port inputs' nets with its 15 ps
margin. G14's worst path, ``wp0_ready`` to
``u_drain.u_switch.g_port[0].u_port.entry0[389]``, has 320 ps of port
budget, -114 ps between the reference register's late arrival and the
entry register's early one, 102.5 ps of logic, 150.5 ps of buffers (one
HB2 cell of the ECO's margin among them) and 34.4 ps of wire.

A repair of the routed database by the layout tool's own routed timing
repair (three rounds, hold margin 5 ps) was tried on G14's routed ECO and
stopped: it counted 9,709 pins at or over limits by its own measure and
kept a first round at -157.9 ps to clear them.

The gate's bounds
-----------------

The pending rows of the top's stages now carry G14's figures. With them the
gate fails on G12's own build folder: at the route stage
(``top_route_setup``: -188.6 ps beyond -160.2 ps) and at the capture ECO
(``top_scan_eco_setup``: -118.9 ps beyond -64.6 ps), and on the global
route's 954 edges against 933; on G14's folder it passes with five rows
pending. ``make gate-cases`` has a case with G12's route-stage timing that
must fail against ``signoff/pending`` itself.

Sign-off of both levels
-----------------------

The slice, unchanged since commit 4b917b9, had the sign-off command's
whole run again: SIGNOFF PASS, 29 checks passed, with run 012's figures
(setup +21.4 ps, hold +7.3 ps at FF, 111.71 mW); its shift configuration
passes power and IR at 11.34 mW. The top ran in parts on G14, each with its
own output folder, as in run 022:

.. table:: Sign-off runs on layout G14

   ============================================ ====== ==========================================
   checks                                       jobs   result
   ============================================ ====== ==========================================
   lock, size, design, bench, structure,        4      14 pass: bench 12 of 12 runs, coverage
   coverage, rtl, equiv, placement, gatesim,           99.61% of lines and 99.50% of branches,
   mutants, crossings, goals, levels                   mutants 29 of 30 and 19 of 20 in control
                                                       logic, equivalence of all 40,956
                                                       registers
   corners, parasitics, slack, electrical,      2      corners, parasitics, power and IR pass;
   power, ir                                           slack and electrical fail (Results)
   drc                                          6      pass: no judged marker on 420 of 2,100
                                                       windows (131 minutes)
   grid, macros                                 4      pass
   power and ir, shift configuration            2      pass: 90.84 mW, IR 0.168% VDD and
                                                       0.202% VSS
   lvs, alone                                   4      pass, 7 of 7 items (24 minutes)
   ============================================ ====== ==========================================

Results
-------

.. table:: Sign-off figures of the top: G7b (run 021), G12 (run 022) and G14

   ============================ ===================== ===================== =====================
   figure                       G7b                   G12                   G14
   ============================ ===================== ===================== =====================
   setup, func, SS              -52.4 ps, 1,868 ends  -118.0 ps, 3,060 ends -62.0 ps, 3,159 ends
   hold, func, SS and TT        met                   met                   -1.5 and -2.6 ps, one
                                                                            end each
   hold, func, FF               -5.6 ps, 130 ends     -5.4 ps, 851 ends     -4.5 ps, 602 ends
   hold, capture, FF            -9.6 ps, 417 ends     -11.1 ps, 3,045 ends  -9.5 ps, 2,613 ends
   hold, capture, SS            -4.5 ps               +0.3 ps               -12.3 ps, 90 ends
   hold, capture, TT            -1.3 ps, 1 end        -3.4 ps, 86 ends      -10.0 ps, 128 ends
   setup, capture and shift, SS +307.3 and +151.5 ps  +310.7 and +138.2 ps  +310.6 and +138.2 ps
   hold, shift                  met                   met                   met (+4.9 ps at FF)
   slew over 320 ps at SS       58 pins, worst 464 ps 21 pins, worst 437 ps 23 pins, worst 444 ps
   power, dense and shift       831.9 and 92.6 mW     831.6 and 90.8 mW     831.8 and 90.8 mW
   IR, dense, VDD and VSS       1.349% and 1.469%     1.349% and 1.471%     1.349% and 1.468%
   IR, shift, VDD and VSS       n/a                   0.170% and 0.203%     0.168% and 0.202%
   DRC, judged markers          none, 420 windows     none, 420 windows     none, 420 windows
   ============================ ===================== ===================== =====================

From the command's report of the timing run on G14 (``--only
corners,parasitics,slack,electrical,power,ir``) and of the slice's whole
run::

   fail setup/func/SS -0.062016 ns (at least 0), wp0_ready to
     u_drain.u_switch.g_port[0].u_port.entry0[389]$_DFFE_PP_/D; 3159 of 85030 endpoints miss
   fail hold/func/FF -0.004513 ns (at least 0), str2_data[260] to
     u_inpipe2.g_stage[0].u_skid.spare_store[260]$_DFF_P_/D; 602 of 84986 endpoints miss
   fail hold/capture/SS -0.01225 ns (at least 0), wp2_ready to
     u_drain.u_switch.g_port[2].u_port.entry0[486]$_DFFE_PP_/D; 90 of 85028 endpoints miss
   fail hold/capture/TT -0.009998 ns (at least 0), wp2_ready to
     u_drain.u_switch.g_port[2].u_port.entry0[486]$_DFFE_PP_/D; 128 of 85028 endpoints miss
   fail hold/capture/FF -0.009541 ns (at least 0), str2_data[260] to
     u_inpipe2.g_stage[0].u_skid.spare_store[260]$_DFF_P_/D; 2613 of 85028 endpoints miss
   fail slew/func/SS 23 pins over; worst _170431_/B2 0.4443 ns (at most 0.32)
   pass drop/VDD 1.3493 % (at most 1.6), 9.44 mV at u_slice0
   pass drop/VSS 1.4679 % (at most 1.6), 10.3 mV at u_slice4
   SIGNOFF PASS rid_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every func setup miss ends at a write port's entry register from its ready
input, or at the response registers from ``q_rsp_ready`` (-63.7 ps at
``q_rsp_data[29]``). The hold misses at FF are at the stream inputs' skid
registers (``str2_data[260]`` to ``spare_store[260]`` the worst); those at
SS and TT in capture mode, and the one end at SS and TT in func mode, are
at the write ports' entry registers from ``wp2_ready`` and ``wp1_ready``
(``wp2_ready`` to ``g_port[2].entry0[486]`` the worst), the ends whose
hold cells G14's global route no longer gives.

Against the figures before the reset change (G7b), G14 restores func hold
at FF (-4.5 ps against -5.6 ps) and the worst capture hold at FF (-9.5 ps
against -9.6 ps), with more ends missing in both; it does not restore func
setup (-62.0 ps against -52.4 ps), capture hold at SS (-12.3 ps; G12 met
it) and at TT (-10.0 ps against -1.3 ps), and func hold at SS and TT, met
before, now miss at one end. Slew (23 pins against G12's 21), the SLVT
share (7.50% against 7.47%) and the hold-buffer share (5.01% against
4.96%) are slightly worse than G12's; IR and the shift figures are as good
or better.

The trade at the write ports
----------------------------

The sign-off's capture hold at SS and TT and its func setup miss at the
same ends. At ``g_port[2].entry0[486]`` func setup misses by 44.9 ps and
capture hold at SS by 12.3 ps, so no delay meets both: a port path's
budget counts from a register at the tree's mean arrival, with no common
path credit between it and the entry register, and the derates on about
800 ps of tree between them take about 80 ps of the window. Of the 573
ends behind ``wp0_ready``'s hold cell (``hold108707``, HB2, 60 ps at SS),
529 need its delay at FF or in capture mode, so it cannot move to the ends
that need it. G12's global route gave these ports 168 ps of hold cells,
which met their hold and cost 56 ps more of setup; G14 keeps the setup and
misses the hold.

Hand-off timing and a hold ECO tried on G14
--------------------------------------------

The flow's figures after the capture ECO (capture hold -5.2 ps) were
better than the sign-off's (-12.3 ps at SS). The sign-off extracts with
each via's resistance (the kit's RC settings; the technology LEF gives
none) and times each mode at one corner a session in OpenROAD. With the
same steps in sessions of our own (an extraction from the final DEF, then
the parasitics read before the constraints), the extraction equalled the
sign-off's SPEF byte for byte after its header, and the six sessions gave
its worst slacks and missing ends in every mode and corner of func and
capture (-62.0 ps over 3,159 ends; capture hold -12.3, -10.0 and -9.5 ps
over 90, 128 and 2,613 ends). The layout tool's timer, on the sign-off's
own parasitics, gave -8.4 ps for the capture hold at SS.

A routed hold ECO planned on that timing was tried after the capture ECO
and not kept: hold cells on paths that miss setup came out where every end
behind them could get its own delay back at its pin (612 of 3,554), and
940 ends under 3 ps of hold got cells at their data pins within their
setup room, judged on the median delay of the design's hold cells. Timed
again, the new cells at 349 ends were up to 1.4 times slower than the
median (an HB1 at ``u_inpipe3.g_stage[0].u_skid.main_store[47]`` took 52.0
ps at SS against 37.3 ps), and func setup went from -63.2 to -69.8 ps,
while the capture hold at FF improved only from -9.5 ps over 2,629 ends to
-9.2 ps over 2,213 and at SS worsened to -13.3 ps. Judged at 1.4 times the
median, the plan shrank to 21 removals and 85 padded ends. No gain in the
issue's figures could come from it, so the scripts were not committed and
G14 is the layout signed off.

Own checks on G14
-----------------

Equivalence of the synthesized and final netlists with the RTL (``make
eq-top``, 21 and 75 s) and the shift simulation through all 42 chains on
the final netlist pass; the floorplan and scan targets pass (``make
check-top``). On the sign-off's views: port registers within 33.1 ps of
the mean arrival at SS (bar 35.7 ps), 22.4 ps at TT and 16.7 ps at FF,
clock-pin slew 48.0 ps at TT (``make port-clocks``); the constraints'
terms and the comment at each of the 13 exceptions (``make sdc-terms``,
30 items); the stagger offsets, group 1 2,468 to 2,702 ps and group 2
4,878 to 5,144 ps at SS (``make stagger``); the IR sums, dense 1.611%
VDD and 1.826% VSS, shift 0.158% and 0.177% (``make ir-sum``). The SLVT
share is 7.50% and the hold-buffer share 5.01% of cell area (G12 7.47% and
4.96%). Flat timing (``make flat-timing``) fails as on every layout so
far: setup -138.1 ps, hold -75.5 ps at SS and -23.4 ps at FF (G12 -194.0,
-94.6 and -24.6 ps; G7b -153.9, -102.2 and -40.8 ps); through the slice
pins func setup misses by 4.9 ps at SS (G12 4.6, G7b 0.4 ps) and hold
meets in every mode; in shift mode hold misses by 4.1 ps at FF at three
ends (G12 4.2 ps at two).

Not run
-------

- The sign-off command's sdc check (a ``tool:`` row) was tried again on
  G14, alone, after LVS (``--only sdc``, one job). Its nine timing
  sessions, one at a time, took 72 minutes (18:38 to 19:50); its audit in
  func mode at SS had then searched from 437 of the 5,543 ports in 17
  minutes, 2.2 s a port as on G7 (run 021), when it was stopped: at that
  pace the audits of the three modes would take about twenty hours. The
  clocks, constrained and exceptions checks rest on the same audit and were
  not run. Own checks stand in for all four, and pass on G14 (above).
- The routing check was not run; its row stays as run 022 left it.
