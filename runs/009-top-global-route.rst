Top global route: the middle of the strip overflows
===================================================

The tree of 008 was routed globally on M2 to M7 (``set_routing_layers
-signal M2-M7 -clock M4-M7``), with a quarter of the tracks on M2 and M3 and
a tenth on M4 to M7 kept back, as on the slice. The route did not close::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   M2             1216762        643641           52.90%            21 /  0 / 101992
   M3             1932061        881621           45.63%             0 / 13 / 13697
   M4             1632021        972527           59.59%            14 /  0 / 76099
   M5             1587447        613749           38.66%             0 /  6 / 9384
   M6             4411903        930244           21.08%            14 /  0 / 58345
   M7             4712899       1302410           27.64%             0 /  5 / 15330
   Total         15493093       5344192           34.49%            49 / 24 / 274847
   [WARNING GRT-9012] 14% of the die asks for more than detailed routing can fill, up to 232% near (290.7, 16.0) um.

Every one of the 20,000 worst gcells listed in ``congestion.rpt`` lies
between x = 150 and 350 um, and all but a few in the strip (y under 66 um)
or over the front slice of the middle column. Most of it is horizontal
(M2, M4 and M6). That is where the switch puts the lines of all six
assemblers onto the four write ports, whose 2,280 pins span x = 168 to
415 um. About 6 x 566 bits of line data run along the strip into that span
from both sides, beside the 512-bit input pipes of streams 2 and 3, whose
pins lie outside their slices' columns. The strip's horizontal layers carry
about 50 tracks a micron once the adjustments are taken off, so its 66 um
hold about 3,300 wires. M6 over the front slices adds about 2,000 more.

.. table:: Global route and its repair, SS (hold at SS and FF)

   ================================== ============= ============= =============
   figure                             func          capture       shift
   ================================== ============= ============= =============
   setup WNS (ps)                     -275.5        +42.1         -446.4
   setup TNS (ps)                     -695,424      0.0           -960.8
   hold, worst (ps)                   -181.3        -677.9        -180.9
   ================================== ============= ============= =============

The first route left 274,847 tracks of overflow. Its setup read -521.6 ps
and hold -173.7 ps in func mode. The repair on the global routes added
16,108 hold buffers in all (1,269 um2, 3.92% of cell area) and still found
no room for 4,392 hold fixes (RSZ-9481). Its incremental route left 15% of
the die over capacity, up to 264% near (291.8, 16.0) um. The top then had
186,475 cells, 32,407 um2 of them, 67.0% of its rows. The worst func setup
path ends at the write-port register ``u_drain.u_switch.g_port[3].u_port.entry0``
and the worst hold at ``u_drain.u_switch.g_port[2].u_port.accept_valid``,
both in the crowded middle of the strip.

A trial with the strip sized for rows at 45% (81.0 um, die 593.6 x 348.8
um, otherwise the same flow, in a scratch folder) halved the overflow but
left the same spot:

.. table:: Strip height against overflow at the first global route

   ================================== ============= =============
   figure                             65.88 um      81.00 um
   ================================== ============= =============
   overflow (tracks, total)           274,847       131,980
   die area over capacity             14%           9%
   worst gcell                        232%          194%
   setup WNS after the tree (ps)      -1.5          -0.6
   ================================== ============= =============

The worst gcell stays at (290.7, 16.0) um, on the top edge of the
write-port fences, where the switch's muxes meet the registers that feed
2,280 pins.

A second trial, at 65.88 um with the timing-driven placement also
routability-driven (``-routability_driven``), was worse at every step. The
placer swelled the cells by 16.7%, placed setup fell to -55.4 ps, the tree's
repair left -197.2 ps and added 31,258 hold buffers, and the first global
route overflowed by 1,234,848 tracks (still about 530,000 after ten rounds,
where it was stopped). Detailed routing was not started, because the route overflows
and setup is far from met. The next step is to spread the write ports and
the switch (write-port fences of lower density and deeper into the strip,
routability-driven placement) and judge that at global route, before any
further growth of the die.
