Top: write ports by group of slices, and the clock groups balanced behind their muxes
=====================================================================================

Run 009 left the top's global route 274,847 tracks over capacity in the
middle of the south strip, where six 566-bit line buses ran into the 248 um
of write-port pins. The switch now gives each port a fixed group of slices
(``doc/plan.rst``, Drain and write ports): ``wp0`` serves slices 0 and 1,
``wp1`` slices 0 to 3, ``wp2`` slices 2 to 5 and ``wp3`` slices 4 and 5. The
change and its review (R3-1 to R3-5 in ``doc/design_review.rst``) are in
commit 60e8e03. Both runs below used the slice views of run 011, copied
aside because the slice flow was rerun at the same time.

First trial: the switch alone
-----------------------------

The first version of the switch (one rotating priority for every port) was
taken through placement, the tree of 008 and global route in a scratch
folder. The route closed but for a few gcells::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   Total         15376964       4465586           29.04%             4 /  3 / 611

.. table:: Global route before and after the port groups, func at SS

   ============================== ================= =================
   figure                         full switch (009) port groups
   ============================== ================= =================
   synthesized cells              135,207           129,821
   placed setup WNS (ps)          -15.3             +43.7
   overflow at first route        274,847           611
   setup WNS after repair (ps)    -275.5            -33.3
   worst hold after repair (ps)   -181.3            -134.6
   hold buffers at global route   16,108            4,553
   ============================== ================= =================

The tree of that trial still missed capture hold by 584.1 ps and shift
setup by 477.6 ps, as in 008. Capture hold failed from the scan port
registers, clocked by ``scan_clk`` at about 495 ps, into the chain heads,
reached through the group muxes at about 1,200 ps. Shift setup failed at
the enables of the stagger generator's clock gates, whose glue logic the
placer had left far from the gates (a 37 fF net with a 587 ps slew ahead of
``u_stagger.u_gate_g1.u_icg/ENA``).

Clock groups behind their muxes
-------------------------------

``flow/top/cts.tcl`` now builds the tree in four steps (commit e02f013):

* the group muxes and the stagger generator are placed in a fence beside
  the clock pins (``flow/top/regions.tcl``), so clk and scan_clk reach the
  three muxes together, and the stagger flops sit beside their gates;
* the raw clk gets a small tree without the groups' insertion delay;
* each group mux gets its own tree, and delay buffers behind the faster
  muxes bring every group's slice clock pins to the latest one;
* the scan_clk tree is balanced against the groups, and the group balance
  is made again after it.

.. table:: After the tree and its repair, SS (hold at SS and FF)

   ========================= ============= ============= =============
   figure                    func          capture       shift
   ========================= ============= ============= =============
   setup WNS, trial (ps)     -10.7         +96.2         -477.6
   setup WNS, groups (ps)    -2.8          +228.7        +141.7
   worst hold, trial (ps)    -116.1        -584.1        -107.8
   worst hold, groups (ps)   -95.7         -106.5        -100.1
   ========================= ============= ============= =============

The repair added 6,917 hold buffers against 29,050 in the trial. The group
trees reached the slice clock pins at 508.7, 500.9 and 646.2 ps before the
delay buffers and within 11 ps of each other after them (6 buffers behind
``u_gmux0``, 7 behind ``u_gmux1``).

What is left is hold at input ports in every mode: ``q_req_*`` into
``u_qrt.req_fields`` (-95.7 ps), ``scan_in`` into the scan port registers
(-71.8 ps) and, at FF in capture mode, a chain head's scan input (-106.5
ps). A port's budget counts from the register nearest the mean clock
arrival, which at SS is about 700 ps, so the early and late derates alone
part the two ends of such a path by about 70 ps. The hold repair found no
room for 557 fixes in the packed rows at the pins (RSZ-9481).
