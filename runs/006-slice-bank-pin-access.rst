Slice bank pin access: no M5 over the pin columns
=================================================

The layout of 005 on the current RTL ended detailed routing with 58
violations, all on M4 at the pin edges of five of the six banks. The
router's report names each net against the bank's own supply net or the
bank itself::

   Metal Spacing  net:_019500_ net:VDD                     (77.3630, 30.6240) - (77.3760, 30.6480) on Layer M4
   Metal Spacing  net:_019500_ inst:g_bank\[0\].u_bank.u_macro (77.3630, 30.6240) - (77.4280, 30.6480) on Layer M4
   Short          net:_020947_ net:VSS                     (77.3760, 31.0560) - (77.4010, 31.0800) on Layer M4
   Metal Spacing  net:_014282_ net:VSS                     (94.3340, 11.0880) - (94.3570, 11.1120) on Layer M4

Cause
-----

Every one of these nets reached its bank pin from above. An M5 track runs
over the pin column of each bank, 12 nm inside the west edge of an R0 bank
and 2 nm inside the east edge of an MY bank, and the router ran M5 along it
and dropped a ``VIA45`` onto the pin. Net ``_019500_`` (``raddr_in[3]`` of
all five banks) shows the pattern at ``g_bank[0]``::

   NEW M5 ( 77340 10860 ) ( * 30636 )
   NEW M4 ( 77340 30636 ) VIA45
   NEW M4 ( 77340 30636 ) RECT ( -61 -12 -11 12 )

The M4 pad of ``VIA45`` is 46 nm long along the track, and the pin is
24 nm. The macro's own VDD and VSS stripes on M4 begin 48 nm inside its
edge, 24 nm past the end of the pin, and 52 of the 210 signal pins of
``fakeregfile_128x64`` lie on the same track as a stripe (``rdata_out[0]``,
``wdata_in[16]``, ``raddr_in[3]``, ``ren_in`` and others). On those pins
the pad ends 13 nm (R0) or 23 nm (MY) from the stripe, where M4 needs
24 nm, and it also breaks the end-of-line and corner rules of M4. The
router's patches beside such a via, 50 nm long, reach into the stripe,
which gave the three shorts. Pictures of two bank edges, drawn from the
DEF, showed the M5 wires on the pin columns and the vias at the pins.

``g_bank[3]`` had no violation. Its pin column lies 20 nm from a VDD strap
of the core grid, so the M5 track over its pins cannot be used. The
via-in-pin try of the router kept these vias and ended at 22 violations.
The directory SRAMs need nothing, because the M4 obstruction of
``fakeram_256x128`` covers its pins and the gap to its stripes.

The old RTL's layout (003 and 004, read from the sign-off copy of the 003
DEF) had the same hazard at other offsets. Its die was one site narrower
(188.136 um against 188.190 um), so the bank row stood 54 nm further west.
The M5 track at an MY bank then lay 4 nm outside the pin, and the 9 vias
that the router dropped there ended 29 nm from the stripes, which is
legal. At the R0 banks the track lay 18 nm inside the pin, and the router
used it for no pin. Which pins are hit thus depends on where the row falls
on the track grid, and the new RTL's extra area moved it by one site.

Changes
-------

* The floorplan puts an M5 routing blockage over the pin column of each
  bank, from the pin edge to the macro's M4 obstruction 0.1 um inside, over
  the bank's full height (``flow/slice/floorplan.tcl``). The pins are then
  reached along M4 from the channel. A first try made the blockages with
  the macros, before the grid, and ``pdngen`` cut the strap over
  ``g_bank[3]`` between 10.968 and 44.712 um, so they are made after the
  grid. The floorplan is otherwise the same as in 005. The blockages are
  left out of the GDS, and the abstract already covers M5.
* The ECO stage copies the routing stage's antenna report when it has
  nothing to repair, as it does the violation report, so that
  ``eco.antenna.rpt`` belongs to the same layout.

Results
-------

The layout was built again from the floorplan. Detailed routing ended
with no violation after its first call (about 70 s), so the ECO stage had
nothing to repair::

   route: 0 violations after call 1
   eco: routed slack 17.4 ps setup, 7.4 ps hold
   eco: nothing to repair

No ``VIA45`` and no M5 wire is left in the pin columns. The tree came out
at 350.2 to 360.1 ps (9.8 ps skew). Global routing left 33 and then 77
gcell edges one track over the adjusted capacity, all with free tracks.

.. table:: Func mode at SS unless named, 005 and 006

   ================================== =============== ===============
   figure                             005             006
   ================================== =============== ===============
   overflowing edges, first route     42              33
   overflowing edges after repair     48              77
   setup WNS at global route (ps)     +5.6            +8.1
   router violations, last call       58 (3)          0 (1)
   shorts                             3               0
   routed setup WNS (ps)              +11.5           +17.4
   routed TNS (ps)                    0.0             0.0
   routed hold, SS and FF (ps)        +5.2            +7.4
   routed hold, SS alone (ps)         not reported    +16.5
   hold buffers (% of cell area)      not reported    1.76
   SLVT share of cells (%)            not reported    9.3
   cell area (um2)                    not reported    11,006
   ================================== =============== ===============

The last routing call is in brackets. Hold is the same in all three modes
(+16.5 ps at SS and +7.4 ps at FF, on scan inputs), and the setup slack of
capture and shift mode is +5,593.5 ps. The report's setup skew (94.6 ps)
counts the SRAM clock pins, which are early on purpose. The whole rebuild
from the floorplan to the views took 6 minutes. A second build from the
floorplan gave the same DEF, netlist, SPEF, abstract and timing views,
byte for byte, and a GDS that differs only in its time stamps.

``final.odb``, ``final.def``, ``final.v``, ``final.gds``, ``final.spef``,
the abstract LEF and the three timing views now come from this one layout.

Sign-off
--------

The routed layout was then judged by the checks for timing, the layout's
rules and the grid::

   signoff run signoff/rid_slice.toml -j 4 --only slack,electrical,clocks,routing,placement,macros,grid,antenna \
       --out build/signoff/slice_timing2

.. table:: Result

   ============ ============= ======
   check        items         result
   ============ ============= ======
   placement    4 of 4        PASS
   grid         7 of 7        PASS
   macros       11 of 11      PASS
   routing      5 of 5        PASS
   electrical   19 of 19      PASS
   slack        54 of 54      PASS
   clocks       15 of 15      PASS
   antenna      none          N/A
   ============ ============= ======

.. table:: Sign-off slack, all three modes (ps)

   ====== ============== ===========
   corner setup (func)   hold
   ====== ============== ===========
   SS     +21.4          +16.2
   TT     +140.8         +11.3
   FF     +191.8         +7.3
   ====== ============== ===========

The verdict is SIGNOFF PARTIAL, as for any run with ``--only``. The run
took 57 minutes, nearly all of it in ``clocks``, beside which the other
checks ran. Sign-off read setup 4.0 ps better than the flow's extraction
and hold at FF 0.1 ps worse. The port registers lie within 8.8 ps of their mean clock
arrival at SS (330.6 ps), and the largest clock slew at a register is
34.1 ps at TT. The kit has no antenna rules, so ``antenna`` had nothing to
judge. Sign-off counts 10,925 um2 of cells, without the taps.

What was left open: the directory SRAMs have no blockage, since their
obstruction already covers the gap, and a different bank row offset was
not tried. ``drc``, ``lvs``, ``equiv`` and the other checks outside the
subset were not run on this layout.
