Top clock tree and post-tree repair
===================================

The tree is built on the last placement of 007 from the func constraints,
with the slice's LEF and its SS and FF views as written at 21:13 (copied
aside, because the slice flow wrote them anew during these runs). The tree
builder takes each slice's insertion delay from the ``max_clock_tree_path``
arcs of its view (328 to 385 ps at SS) and reaches the slices' clock pins
that much ahead of the top's registers. It keeps the group muxes whole
(``-no_gate_clones``), because the shift constraints find their output pins
by name. ``make cts-top`` builds the tree (``flow/top/cts.tcl``) and then
repairs setup and hold at SS and FF (``flow/top/cts_repair.tcl``).

Two faults were found and mended on the way.

* The tree builder hung the data input of the stagger generator's
  synchronizer (``u_stagger.u_scan_sync.meta``, which samples ``scan_clk``)
  under the scan_clk tree, about 900 ps from the pin. That path is bounded at
  357 ps from the pin, so it failed by 685 ps. The tree step now puts that
  pin back on the port's own net (+53.8 ps after repair).
* Read a second time in one session, after the tree, the SDC kept the port
  delays of its first reading (``-clock clk``) beside the new ones that count
  from the mean clock arrival (``-reference_pin``). Hold took the older ones,
  so every input read as a hold miss of 930 to 1,230 ps (9,331 ends), and
  that run ended at -951 ps. The repair now runs in a session of its own
  that reads the SDC once, with ``::clock_tree_built`` set. On the placement
  before the ``query_pins`` fence this closed hold (+0.8 ps) with 24,195 hold
  buffers (6.31% of cell area), and left setup at -171.3 ps behind
  ``q_rsp_ready``.

Tree
----

The clock enters on the west edge, and the farthest slice clock pin
(``u_slice5/clk``, at x = 583 um) is 780 um of wire away. The trunk takes
about 0.65 ps a micron at SS, so that pin is reached at 511 ps and the top's
registers, balanced against the slices' own registers, at 930 to 945 ps.

.. table:: Tree, func mode at SS

   ======================================= ===============================
   figure                                  value
   ======================================= ===============================
   clock buffers (clk, scan_clk)           1,645 and 106
   slice clock pins                        293 to 511 ps
   top registers                           about 930 to 945 ps
   spread of register arrivals (timer)     177 ps (clk), 118 ps (scan_clk)
   largest slew at a register              45.9 ps
   ======================================= ===============================

Results
-------

.. table:: After the tree and its repair, SS (hold at SS and FF)

   ==================== ============== ============== ==============
   figure               func           capture        shift
   ==================== ============== ============== ==============
   setup WNS (ps)       -1.5           +53.8          -445.6
   setup TNS (ps)       -9.4           0.0            -954.8
   hold, worst (ps)     -124.5         -601.3         -124.1
   ==================== ============== ============== ==============

Before repair, func mode read -90.3 ps setup and -129.5 ps hold. The repair
added 8,499 hold buffers (667.7 um2, 2.26% of cell area). The top has 177,090
cells (42,578 buffers) and 29,512 um2 of cells, 61.0% of its rows.

Three groups of misses are left, and none is one that repair can mend.

* Func hold at the query router's request registers
  (``q_req_arg[10]`` to ``u_qrt.req_fields[18]``, -124.5 ps at SS, -76.2 ps
  at FF), and smaller misses at the other input registers. The input delay
  counts from the mean arrival, and with 930 ps of latency the early and
  late derates alone part the reference from the register by about 90 ps.
  The register sits in the dense ``query_pins`` corner, where the hold
  repair found no room (RSZ-9481).
* Capture hold, from the back-row boundary registers into the slices of
  the other groups (``u_inpipe3.g_stage[2]`` to ``u_slice3``, -601.3 ps).
  The tree balances the three groups with delay buffers on ``clk`` ahead of
  the muxes, so in capture mode, where ``scan_clk`` enters behind those
  buffers, the groups are 600 ps apart.
* Shift setup at the enables of the stagger generator's clock gates
  (``u_stagger.delay[4]`` to ``u_stagger.u_gate_g1.u_icg``, -445.6 ps). The
  generator's registers are balanced with the group trees (about 950 ps)
  while its gates are reached at about 240 ps.

The last two need the tree built by hand around the muxes: the group
balance after the muxes rather than before them, and the stagger generator's
registers on the branch of its own gates. Neither was tried. The first
needs less clock latency, which with the clock pin on the west edge and a
slice insertion delay of 330 ps means a different clock entry or a faster
slice tree.
