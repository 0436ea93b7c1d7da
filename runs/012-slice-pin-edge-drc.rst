Slice pin-edge DRC: the SRAMs streamed as black boxes
=====================================================

The whole sign-off run of 011 failed one layout rule, M4.S.2 (40 nm
end-to-end spacing on M4), with 26 markers at the pin edge of
``g_bank[2]``. The routed slice of 006 is kept. Only the GDS merge changed,
and the whole sign-off command then ran again on the new GDS.

Cause
-----

The markers are not made by the router. Every pair runs from the inner end
of a bank pin to one of the macro's own supply stripes on the same M4
track, for example at ``(108.456, 34.896)`` and ``(108.480, 34.896)``. The
signal pins of ``fakeregfile_128x64`` are 24 nm long at the macro edge, and
its VDD and VSS stripes on M4 begin 48 nm inside it, so 52 of its pins stand
24 nm from a stripe. ``fakeram_256x128`` has 67 such pins. The GDS merge
read the SRAMs from their LEF and drew these pins and stripes into the
macro cells. Sign-off takes a macro as a black box only when its GDS cell
holds no metal, so the deck judged the kit's abstract as the slice's own
metal. The router reads the same LEF and takes pin and stripe as parts of
one macro, which is why its own check found nothing.

Run 011 saw 26 of these markers because the deck runs on 50 of the die's
247 windows of 10 um, and one of those lay on a bank edge. M4 alone, taken
over the whole die of the 011 GDS, has 446 pairs under 40 nm: 52 at each
bank and 67 at each directory SRAM. The two abstracts give exactly these
446 pairs when placed with no wire at all, so no routed wire adds one. A
wire that reaches a pin along M4 ends at the pin's own end.

Changes
-------

* The GDS merge (``flow/slice/gds.py``) empties the SRAM cells after the LEF
  read, as the Makefile already said they were. Sign-off then takes both
  SRAMs as black boxes, draws their LEF pins itself, checks the slice's
  metal against them and leaves out the markers inside an abstract.
  Compared with the 011 GDS, only the contents of the two SRAM cells
  differ.
* The fast corner of the timed stages is ``private`` in the Makefile, so
  that a stage built on the way to one of them keeps its single corner
  (see the clean rebuild below).

``make final-slice views-slice THREADS=8`` ran the ECO stage again, whose
script had changed since the last build, and then the final stage, the
GDS and the views. The DEF, netlist, SPEF, abstract and the three timing
views came out byte for byte as in 011. Each timing view was written in a
session that read one corner's libraries, from ``rid_slice.view.sdc``,
which has no ``set_driving_cell``. ``make check-slice shares-slice eq-slice
gate-slice`` passed. Equivalence held for the synthesized and the final
netlist, and the gate's one open item is ``slice_groute_overflow``.

Results
-------

The decks alone were run first on the new GDS::

   signoff run signoff/rid_slice.toml -j 6 --only decks --out build/signoff/slice_drc_h1

   PASS  lvs          7 of 7 items passed, 192 s
         note: black boxes with no layout, taken as their LEF pins: fakeram_256x128, fakeregfile_128x64
   FAIL  drc          3 of 4 items passed, 769 s
         fail pending/rule/M4.S.2: nothing fails under the pending row rid_slice:drc:rule/M4.S.2: remove the row

The deck ran on 50 of the 247 windows again and found no marker outside
the stock rules. The row was then removed from ``signoff/pending`` and the
whole command ran once::

   signoff run signoff/rid_slice.toml -j 4 --record

It ended in SIGNOFF PASS with 28 checks passed and six not applicable
(``frozen``, ``antenna``, ``rebuilt``, ``levels``, ``faults`` and
``record``, which wrote its 16 figures to ``runs/signoff.csv``). The run
took 64 minutes, most of it in ``clocks``, ``sdc`` and ``constrained``::

   PASS  drc          3 of 3 items passed, 2558 s
         note: black boxes with no layout, taken as their LEF pins: fakeram_256x128, fakeregfile_128x64
         note: the deck ran on 50 of the die's 247 windows; --seed draws others
   SIGNOFF PASS rid_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

A first try with ``-j 6`` was stopped after 18 minutes, when the machine
ran out of memory with other jobs beside it, and left no result. Every
figure of the layout is that of 011, since the layout is the same.

.. table:: Sign-off slack, func mode (ps)

   ====== ====== ======
   corner setup  hold
   ====== ====== ======
   SS     +21.4  +16.2
   TT     +140.8 +11.3
   FF     +191.8 +7.3
   ====== ====== ======

Capture and shift mode have the same hold slack, and at least +5,605.3 ps
of setup slack. Hold at FF keeps its +7.3 ps, above the 4 to 6 ps that flat
timing takes off inside the top.

.. table:: Sign-off figures, 011 and 012

   =================================== ================ ================
   figure                              011              012
   =================================== ================ ================
   M4.S.2 markers (judged windows)     26               0
   stock markers, not judged           34,173           34,116
   setup slack, func SS (ps)           +21.4            +21.4
   hold slack, FF, every mode (ps)     +7.3             +7.3
   power, dense workload (mW)          111.71           111.71
   static drop, VDD and VSS            0.26% and 0.36%  0.26% and 0.36%
   cell area (um2)                     10,925           10,925
   =================================== ================ ================

The stock markers fell by 57 because the markers of M4.S.3 inside the
SRAM abstracts are no longer counted.

Rebuild in a clean clone
------------------------

The clean clone of 011 placed 67,907 components where the working build
has 68,398. The cause is the fast corner. It was exported for the timed
stages from the clock tree on, and make hands a target's variables to the
prerequisites it builds for that target. Built from an empty folder, the
floorplan and placement were made on the way to the clock tree and read
the fast libraries too, so placement repaired design rules at two
corners. In the working build they had been made on their own. The stamps
do not see this, since the corner set is not among a stage's inputs.
Placement from the working floorplan gives 67,907 components with the fast
libraries in its environment, and 68,398 without them, the same DEF at 4
and 8 threads. With the change above a clean build should place as the
working build does. That has not been tried in a clean clone.

Left open
---------

The deck still runs on 50 of 247 windows, so most of the die is not judged
by it. The M4 end-to-end rule alone was run over the whole die, on the
routed wires and the placed abstracts, and the wires add no pair to those
of the abstracts. The top's sign-off configuration names this GDS for the
slice, and its SRAM cells are now empty. The top's decks have not run on
it yet.
