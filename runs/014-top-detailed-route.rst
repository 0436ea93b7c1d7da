Top: first detailed routes
==========================

Three top layouts were taken past the tree, each from the slice views of
run 012 (byte-identical to those of 011, used from a copy). They differ in
the RTL of the write-port switch, the fences at the pins and the strip
height.

.. table:: The three layouts

   ========================= ======================= ======================= =======================
   figure                    A                       B                       C
   ========================= ======================= ======================= =======================
   RTL                       60e8e03                 f1329c1                 f1329c1
   pin fences (rows used)    70%                     50%                     50%
   strip, die height (um)    64.80, 332.64           64.80, 332.64           78.84, 346.68
   hold buffers, tree        5,636                   27,039                  31,893
   first global route        51 over                 769 over                225 over
   tracks over 115%          47,365 (10% of die)     29,788 (12% of die)     none reported
   setup / hold, global      -185.7 / -178.1 ps      -126.5 / -74.3 ps       -44.0 / -4.7 ps
   route, func SS
   hold buffers, share       n/a                     6.70% of cell area      9.86% of cell area
   detailed route            34,632 violations       3,749 violations        not run
   ========================= ======================= ======================= =======================

Layout A is the tree of run 013. Its detailed route (``flow/top/route.tcl``,
three calls of the router at most 600 s each) fell from 239,430 violations
to 26,540 in its first start and then rose again, and the router gave up
with 34,632 left::

   [WARNING DRT-9910] 34632 violations are left after 5 rounds; this call does not close the route.
   [INFO DRT-9984] Why: the count falls too slowly to reach 0 in the time that is left (52298, 44985 and
   34632 after the last starts; at this pace 13034 s more are wanted).

All but 0.5% of its markers lay between x = 200 and 350 um and below y = 40
um, over the pins and registers of ``wp1`` and ``wp2``, the two ports that
take lines from four slices each.

Layout B has the last switch RTL and pin fences at 50% of their rows, so
that the hold repair after the tree finds room by the input ports (it
placed 27,039 buffers, where A's repair had left 557 fixes without room).
Its first route overflowed more than A's (769 tracks against 51), but
fewer tracks stood over 115% of capacity, and the detailed route fell
from 96,383 violations to 3,749 in three calls. The markers left stand at
x = 250 to 300 um, y = 20 to 40 um, again over the inner ports.

.. table:: Layout B after detailed routing, SS (hold at SS and FF)

   ========================= ============= ============= =============
   figure                    func          capture       shift
   ========================= ============= ============= =============
   setup WNS (ps)            -63.2         +212.3        +123.2
   worst hold (ps)           -87.0         -86.7         -92.6
   ========================= ============= ============= =============

The worst setup paths run from the ports' spare-valid registers through
the grant logic to the switch's select registers, and from the assemblers'
heads to the port registers. The launching port registers are clocked
about 130 ps after the select registers, so the tree's balance inside
group 0 is part of the miss. The worst hold is at the input ports
(``q_req_*`` into ``u_qrt.req_fields``), as in 013.

Layout C is B with the strip sized for rows at 45% (78.84 um). Its global
route met setup within 44 ps and hold within 5 ps, and reported no area
over capacity. Its hold repair, with room to spare, placed about 45,000
hold buffers, 9.86% of the cell area, over the 7% that the specification
allows, so it was not routed. Most of those buffers sit on the input and
output ports, whose budgets count from the register nearest the mean clock
arrival (about 700 ps at SS), so the 5% derates alone part the two ends of
a port path by about 70 ps. Delay cells in place of buffers, or a shorter
tree at the ports, are the next step there.

Layout B goes on to the routed ECO and the GDS (run 015).
