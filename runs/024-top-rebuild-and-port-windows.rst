Top: G14 rebuilt on a new machine, what narrows the port windows, and trials that were not kept
===============================================================================================

This run rebuilt both levels from the committed files on a replaced
machine, ran the sign-off command on both again, measured what sets the
window of the port paths that miss (the write ports' and the query
response's ready inputs), and tried nine changes to the top's global route
and routed ECO against them. None was kept: each trial that gained on some
of the figures of the reset change's slip lost on another, so layout G14
(flow of commit fb63eab, RTL of 07a0401) stays the top's layout and its
figures stand. The trials' patches are kept beside this record; they apply
to commit 6c25095 and are not part of the build or CI.

Rebuild on a new machine
------------------------

The build folder was empty. ``make final-slice views-slice THREADS=8`` and
``make final-top`` (whose stages run at eight threads, pinned) rebuilt both
levels from the committed files in 26 minutes: the slice from 14:33 to
14:36, the top's synthesis by 14:37, its placement by 14:41 and its final
GDS at 14:59. The top's stages repeat run 023 exactly as far as their logs
and reports show: the same global-route slacks (-397.5 ps before repair),
3,245 hold cells made HB1 and 5,453 added by the routed ECO, and after the
capture ECO func setup -64.6 ps and hold -0.8 ps, capture hold -5.2 ps and
shift hold -2.5 ps (flow's reports). The layout is G14 again.

Sign-off
--------

The slice's whole run gave SIGNOFF PASS again (29 checks passed, 56
minutes at four jobs), with run 012's figures: func setup +21.4 ps at SS,
hold +7.3 ps at FF, 111.71 mW, IR 0.359%; its shift configuration passes
power and IR at 11.34 mW.

The top ran in parts on the rebuilt G14, each with its own output folder:

.. table:: Sign-off runs on the rebuilt G14

   ============================================ ====== ==========================================
   checks                                       jobs   result
   ============================================ ====== ==========================================
   lock, size, design, bench, structure,        4      14 pass (36 minutes): bench 12 of 12 runs,
   coverage, rtl, equiv, placement, gatesim,           coverage 99.61% of lines and 99.50% of
   mutants, crossings, goals, levels                   branches, mutants 29 of 30 and 19 of 20 in
                                                       control logic, as in run 023
   corners, parasitics, slack, electrical,      2      corners, parasitics, power and IR pass;
   power, ir                                           slack and electrical open, with run 023's
                                                       figures to the last digit (below); 103
                                                       minutes
   drc                                          6      pass: no judged marker on 420 of 2,100
                                                       windows (109 minutes)
   grid, macros                                 3      pass
   lvs                                          4      stopped at 10 GB beside the DRC and timing
                                                       runs, to keep the machine's memory, and run
                                                       again after them: pass, 7 of 7 items (23
                                                       minutes)
   power and ir, shift configuration            2      pass: 90.84 mW, as in run 023 (20
                                                       minutes)
   ============================================ ====== ==========================================

The timing run's report (``--only
corners,parasitics,slack,electrical,power,ir``), abridged: each line ends
after its count of ends, the TT lines' repeated end names are shortened to
"same end", and the slew lines of TT, FF and the other modes and the list
of checks not run are left out::

   fail setup/func/SS: -0.062016 ns (at least 0), wp0_ready to
     u_drain.u_switch.g_port[0].u_port.entry0[389]$_DFFE_PP_/D; 3159 of 85030 endpoints miss
   fail hold/func/SS: -0.001506 ns (at least 0), wp2_ready to
     u_drain.u_switch.g_port[2].u_port.entry0[486]$_DFFE_PP_/D; 1 of 84986 endpoints miss
   fail hold/func/TT: -0.002614 ns (at least 0), same end; 1 of 84986 endpoints miss
   fail hold/func/FF: -0.004513 ns (at least 0), str2_data[260] to
     u_inpipe2.g_stage[0].u_skid.spare_store[260]$_DFF_P_/D; 602 of 84986 endpoints miss
   fail hold/capture/SS: -0.01225 ns (at least 0), wp2_ready to
     u_drain.u_switch.g_port[2].u_port.entry0[486]$_DFFE_PP_/D; 90 of 85028 endpoints miss
   fail hold/capture/TT: -0.009998 ns (at least 0), same end; 128 of 85028 endpoints miss
   fail hold/capture/FF: -0.009541 ns (at least 0), str2_data[260] to
     u_inpipe2.g_stage[0].u_skid.spare_store[260]$_DFF_P_/D; 2613 of 85028 endpoints miss
   fail slew/func/SS: 23 pins over; worst _170431_/B2 0.4443 ns (at most 0.32)
   figures: power_mw=831.75 period_ns=0.714 setup_slack_ns=-0.062016 hold_slack_ns=-0.01225
   SIGNOFF PARTIAL bochnia_rid (not signed off): 4 passed; open: slack, electrical

Every figure equals run 023's, so the rebuild from the committed files on
another machine gives the same layout and the same sign-off.

What sets the port windows
--------------------------

A new probe (``024-probe-ends.tcl``, in the layout tool with the stage
reports' settings) lists, for every register behind ``wp0_ready`` to
``wp3_ready`` and ``q_rsp_ready``, its setup slack in func mode and its
hold slack in func and capture mode (worst of SS and FF), on the capture
ECO's database and the flow's extraction; ``024-probe-windows.py`` takes
at each end the setup slack plus the smaller hold slack, the window that a
change of the path's delay moves between the two. On G14 every one of these
ports has ends with a window under zero: -52.3 ps behind ``wp0_ready``,
-59.0 behind ``wp1_ready``, -58.2 behind ``wp2_ready``, -38.0 behind
``wp3_ready`` and -59.0 behind ``q_rsp_ready``. No delay cell can close
such an end; a repair can only choose which of its two checks misses.

The full clock paths (``024-probe-path.tcl``) show where the window goes.
At ``g_port[2].u_port.entry0[486]`` (G14, func setup at SS, -55.0 ps in
the flow's timing) the budget counts from the reference register
``u_drain.g_slice[0].u_asm.entry0[250]``, whose late arrival is 850.7 ps,
while the entry register's early arrival is 726.6 ps: 124 ps of the 714 ps
period go to the clock, with no common-path credit between the two (the
report's reconvergence pessimism is 0.0), because the two arrivals are the
derated ends of the same 850 ps tree. Of that tree, 150.7 ps lie in clk's
raw tree ahead of the group mux (the pin, a BUFx8 and a BUFx4 of regular
threshold, 52.5 and 47.0 ps), about 220 ps in group 0's nine balance
buffers behind it, and the rest in the trunk and leaves. The library setup
time of the entry register is 34.5 ps; the data path took 270 ps.

In capture mode the budget counts from ``scan_clk``'s mean arrival, and
``scan_clk`` reached the group muxes 55.6 to 76.2 ps after ``clk`` on G14's
global routes (its tree is built towards the scan port registers and the
mux inputs sit deep in it), so every capture-mode register is timed that
much later than in func mode, the derates take that much more, and the
groups' spread of it (20.6 ps) adds to the skew between them. On G14 the
capture hold slack at the ready ends is 3.7 to 3.8 ps under the func hold
slack.

The trials also showed a second cause, inside the write ports' entry
multiplexers. The enable ``advance`` and its complement reach each entry
bit's multiplexer over separate branches of the cone: at
``g_port[0].u_port.entry0[281]`` (trial 7 below) the setup path runs from
``wp0_ready`` through an OR2x6, a BUFx3 that drives 36 loads with a 100.8
ps slew, and an OR2x2 of regular threshold (65.2 ps) into the OA331, while
the hold path runs through a NOR2x2 and two BUFx6f into another input of
the same OA331. The late branch sets the end's setup and the early branch
its hold, so the window is cut by the difference between the branches as
well as by the clock.

Trials
------

Each trial ran from G14's clock-tree database (the global route onward) or
from a trial's routed database (the routed ECO onward), in a worktree with
its own build folder; the figures are the flow's reports after the capture
ECO (func mode: setup at SS, hold the worst of SS and FF).

.. table:: Trials against G14 (flow's figures after the capture ECO)

   ===== ================================================= ====== ====== ======= ======
   trial change                                            func   func   capture shift
                                                           setup  hold   hold    hold
   ===== ================================================= ====== ====== ======= ======
   G14   none (commit fb63eab)                             -64.6  -0.8   -5.2    -2.5
   1     ``scan_clk`` to the group muxes' capture inputs   -55.5  -20.5  -13.1   -18.6
         by one buffer from its pin, the tree's cells
         that then drive nothing removed, and the groups
         evened out only where a buffer brings a group
         nearer (global route)
   2     1, and clk's raw tree in super-low-threshold      -113.6 -2.3   +0.2    -4.0
         buffers in place (global route)
   3     1, and the ready inputs' cones that miss setup in -52.4  -21.1  -11.7   n/r
         super-low-threshold cells in place (routed ECO)
   4     3, and a hold repair of the ready inputs' nets    -109.6 -2.6   +4.8    n/r
         with a 5 ps margin that may break setup
   5     3, and HB1 cells at the data pins of ready ends   n/r    n/r    n/r     n/r
         under 5 ps of hold; stopped at -91.3 ps of
         setup before routing
   6     3, and BUFx2 cells at the data pins of ready ends -73.9  -2.5   +4.9    -0.7
         that miss hold
   7     6, with the ends' own cells a threshold slower    -74.2  -2.3   +5.1    -0.4
         first (168 steps, 64 buffers)
   8     7, and a setup repair held to the cones' cells;   as 7   as 7   as 7    as 7
         it changed no cell
   9     7, and the cones' drivers of 12 loads or more on  -73.2  -1.7   +5.4    -0.6
         paths that miss setup two sizes up (29 drivers)
   ===== ================================================= ====== ====== ======= ======

(n/r: no report kept; trial 3's and 4's figures come from the probe's
sessions, and trial 5 was stopped in its routed ECO.)

What the trials showed:

- Driving the capture inputs from the pin works as intended: ``scan_clk``
  then led ``clk`` at the muxes by -49.7, -50.2 and -37.4 ps (trial 1;
  spread 12.8 ps, where G14's was 20.6), and at the ready ends the capture
  hold slack came out 7 to 9 ps over the func hold slack instead of 3.8 ps
  under it (trials 1 and 3). It moved every later stage, though: the global
  route's repair ended elsewhere (-83.0 ps against G14's -169.9 ps), and
  the routed ECO then left the write ports' and response's ends short of
  func hold, since their windows stayed under zero.
- The cones in super-low-threshold cells widened the windows (trial 3:
  -43.5 ps at ``q_rsp_ready``, -46.4 at ``wp0_ready``, -32.7, -40.6 and
  -27.4 at ``wp1_ready`` to ``wp3_ready``, against G14's -59.0, -52.3,
  -59.0, -58.2 and -38.0), and func setup came to -52.4 ps, but with func
  hold 21.1 ps short at FF.
- Every way tried of then giving those ends their hold cost more setup
  than G14 has: a repair allowed to break setup pads the cones' shared nets
  (trial 4, -109.6 ps), and pads at the data pins cost 25 to 30 ps at SS a
  cell for the few picoseconds that an end needs at FF, on the late branch
  as much as on the early one (trials 6, 7 and 9, -73 to -74 ps).
- The raw tree in faster cells (trial 2) moved the groups' balance by a
  buffer step and the means by 13 ps, and the global route's repair ended
  far worse (-138.7 ps); the chaotic spread of the global route's result
  over such small changes (-83 to -170 ps) is larger than the gains sought.

No trial met the issue's rule (no listed figure worse than G14's), so none
was kept, and no pending row, gate bound or gate case changed: the bounds
stay G14's, which a case of G14's own reports cannot fail. The patches that
make the trials, on commit 6c25095:

- ``024-trial-capture-clock.patch``: trial 2 (its ``raw_clock_fast`` call
  left out gives trial 1).
- ``024-trial-ready-ends.patch``: trial 9 (the capture inputs of trial 1 in
  the global route; in the routed ECO the cones' drivers sized up, their
  cells in super-low threshold and the ready ends' own cells and buffers;
  the blocks left out give trials 3, 6 and 7).

The two causes found point at changes not tried: the entry multiplexers'
enable in one polarity to every bit (the RTL or its mapping), so that setup
and hold at an end ride one branch; and a shorter clock tree, or the
capture inputs from the pin with the global route's result kept, before
the routed ECO pads anything.

Not run
-------

- The sign-off command's clocks, sdc, constrained and exceptions checks
  (``tool:`` rows) were not tried again: the layout, the command (1.6d) and
  the machine's size are those of run 023, whose try measured about twenty
  hours for the three audits. The routing check was not run.
- The own checks ran again on the rebuilt G14, with run 023's results:
  ``make check-top``, ``gate-top`` (4 passed, 5 pending), ``eq-top`` (both
  netlists equal to the RTL), ``shift-top`` (42 chains), ``shares-top``
  (SLVT 7.50%, hold buffers 5.01%), ``stagger``, ``port-clocks`` (33.1,
  22.4 and 16.7 ps at SS, TT and FF; clock-pin slew 48.0 ps) and
  ``sdc-terms`` pass; ``ir-sum`` passes the dense configuration (1.611%
  VDD, 1.826% VSS) and the shift configuration (0.158% and 0.177%); ``flat-timing`` fails as before
  (setup -138.1 ps, crossing setup -4.9 ps, hold -75.5 ps at SS and -23.4
  ps at FF, shift hold -4.1 ps at FF at three ends).
