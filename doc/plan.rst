Design plan
===========

bochnia-rid is the bitmap-to-row-ID materializer of the query accelerator.
It takes six 512-bit filter bitmap streams, turns every set bit into its
32-bit row ID in ascending order and writes the IDs as 64-byte lines on four
fabric write ports. Each slice also keeps a rank directory of its last
directory job and answers rank and select queries. The block is built on
ASAP7 at 1.4 GHz as six copies of one hardened slice (``rid_slice``,
instances ``u_slice0`` to ``u_slice5``) under a top (``bochnia_rid``).

What is seen at the ports is specified in the interface document. This
document gives the structure behind it, the clocking, the floorplan and the
budgets.

Levels
------

.. table:: Levels

   ======= ================ ============== ============================= ==========================
   level   module           instances      sign-off configuration        cell limit (specification)
   ======= ================ ============== ============================= ==========================
   top     ``bochnia_rid``  1              ``signoff/bochnia_rid.toml``  120,000 own cells
   slice   ``rid_slice``    6, all R0      ``signoff/rid_slice.toml``    80,000
   ======= ================ ============== ============================= ==========================

The sizing parameter ``LANES`` (``L``) is the number of row IDs a slice
emits a cycle. It may be any even value from 6 to 14, and a slice has
``L/2`` banks. It is set from the first synthesis, so that six slices and
the top come nearest 300,000 cells (see Sizes). At ``L`` = 12 the block has
6 x (6 + 2) = 48 SRAMs.

Slice
-----

The slice is a pipeline from the stream port to the drain port, with the
rank directory beside it.

.. table:: Slice units

   =============== =================== ===================================================
   instance        module              job
   =============== =================== ===================================================
   ``u_pkt_dec``   ``rid_pkt_dec``     splits configuration words from data words, tags
                                       each data word with its job, drops bad jobs
   ``u_popc``      ``rid_popc``        eight 64-bit popcount trees, prefix adder, running
                                       base of the job's output index
   ``u_sel``       ``rid_sel``         select network: picks up to ``L`` set bits a cycle
                                       and turns them into row IDs
   ``u_wr``        ``rid_wr``          writes IDs into the banks, keeps the row pointer,
                                       carry register and job queue
   ``u_rowrd``     ``rid_rowrd``       reads one bank row a cycle and sends it as a chunk
   ``u_rdir``      ``rid_rdir``        rank directory, two buffers, rank and select
   =============== =================== ===================================================

Packet decoder and popcount
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The decoder counts the data words of each job from the configuration word's
``count``. A job with an unknown opcode, or a directory job of more than
2,048 words, is dropped: its words are consumed and never reach the popcount
stage, and the matching sticky error bit is set.

The popcount stage gives each 64-bit subword its count and its offset within
the word, and each word its total. The running base, the job's output index
of the word's first ID, is a 32-bit accumulate of the word totals. It is
closed in one cycle with nothing else in its loop, because it is the only
recurrence that sees every word.

Select network
~~~~~~~~~~~~~~

The select network sees a window of two words of one job. Each cycle it
emits the next ``L`` set bits of the window, or fewer at the end of a job.
A word whose remaining set bits fit the free lanes is consumed whole, and the
leftover lanes take the first set bits of the next word. A dense job
therefore fills every lane every cycle and a sparse job takes one word a
cycle. The one-cycle recurrence holds only the consumed count within the
head word and the straddle decision. Behind it, pipelined, each lane finds
the position of its set bit (subword by the prefix offsets, then byte, then
bit) and adds it to ``base_row + 512*w`` for its row ID.

A job's last word never shares a cycle with the next job's bits, and the
cycle after a job's last emission carries no IDs. That empty cycle is kept
for the writer's carry flush (see Writer). On a sparse stream it costs
nothing, because the next job's configuration word takes a stream cycle
anyway.

Writer and banks
~~~~~~~~~~~~~~~~

The banks are ``L/2`` ``fakeregfile_128x64`` macros (1R1W) behind the
``rid_bank`` wrapper. A bank row holds two IDs in each bank, so one row of
all banks holds ``L`` IDs. ID ``n`` of a job goes to lane ``n mod L`` of the
job's row ``n/L``, that is bank ``(n mod L)/2``, half ``n mod 2``. Each job
starts at lane 0 of the next free row of a slice-wide row pointer, so jobs
never share a row.

Because up to ``L`` consecutive IDs arrive a cycle at any lane offset, a
bank can receive the upper half of one row and the lower half of the next in
one cycle. The writer keeps such a lower half in a carry register and writes
it with its upper half a cycle later, so each bank takes at most one write a
cycle. At the end of a job the carry register is flushed in the empty cycle
that the select network leaves. A job queue holds each job's output address,
first row and ID count for the drain side.

The drain side reads one row of all banks a cycle and sends it as a chunk
with its mask, address and ``dr_last``. The select network stops while 112
or more of the 128 rows are in use, which leaves free rows for every ID
already in its pipeline, so no row is overwritten before it is drained
(design review, DR-6). The stream then backs up behind it, with
``str_ready`` as the interface document states (Stream).

Rank directory
~~~~~~~~~~~~~~

Two ``fakeram_256x128`` macros (1RW) behind the ``rid_dir_ram`` wrapper hold
the directory. One is written by the running directory job while the other
answers queries for the last finished one. A directory word covers a
superblock of eight pages (4,096 rows) with a 21-bit absolute count and
eight 13-bit cumulative page counts, so 256 words cover 1M rows. Each buffer
keeps its job's page count and total in registers, and a query beyond them
answers an error.

A rank query reads one word and adds the superblock count to the page count,
so it returns within five cycles of the slice port. A select query searches
the superblocks by halving, then the eight page counts of the found word, and
has no fixed latency. The buffers swap only when no query is in flight, and
the builder's first write to the released buffer waits, with the stream
held, until then (DR-2).

Top
---

.. table:: Top units

   ====================== ================ =================================================
   instance               module           job
   ====================== ================ =================================================
   ``u_inpipe0`` to ``5`` ``rid_inpipe``   skid stage at the pins and full-rate stages to
                                           each slice
   ``u_drain``            ``rid_drain``    line assembler for each slice, switch onto four
                                           write ports, done count per slice
   ``u_qrt``              ``rid_qrt``      query router, response buffer, credit counter,
                                           ``DONE`` answers
   ``u_stagger``          ``rid_stagger``  shift pulse generator on the raw ``clk``
   ``u_gmux0`` to ``2``   ``rid_clk_mux``  group clock muxes from kit cells
   ====================== ================ =================================================

Each line assembler packs a slice's chunks into 64-byte lines of 16 IDs with
a strobe for each. A line leaves when it is full, when the next ID lies in
another line, or on ``dr_last``. The switch gives each write port the lines
of a fixed set of slices, so that no line bus runs across the whole span of
the write-port pins:

.. table:: Slices served by each write port

   ========= ============== ===========================================
   port      slices         place of the pins (x, from the west)
   ========= ============== ===========================================
   ``wp0``   0 and 1        168 to 230 um
   ``wp1``   0 to 3         230 to 292 um
   ``wp2``   2 to 5         292 to 354 um
   ``wp3``   4 and 5        354 to 416 um
   ========= ============== ===========================================

A port picks a slice only while its spare register is empty, so the line it
is granted is taken in the next cycle, and a grant lasts that one cycle. A
port that the fabric stalls therefore holds no more than the two lines in
its registers, and the slices' other lines leave on their other port. Each cycle the outer ports pick first and the inner
ports then pick side by side from what is left. Where both inner ports pick
the same middle slice, the one whose turn it is to yield takes its next
choice, unless it has none and the other port has one, and the turn
alternates every cycle. A port serves first the slices
whose two-line queue is full, because their assemblers have stopped, an
inner port then prefers the middle column, and within each class the
slices take turns from the one after the slice the port last granted. A
full queue takes a new line in the cycle that its head leaves, so one slice
can keep a port busy every cycle.

With every slice dense (``6L`` = 72 IDs a cycle) each port always has a line
to take, so the four ports carry their 64 IDs a cycle, and the slices' banks
absorb the difference. Fewer ports reach some groups of slices, which caps
what such a group can write while the others are idle:

.. table:: Write capacity by group of slices

   =================== ============= ========================= ====================
   slices              ports         capacity (IDs a cycle)    dense demand at L=12
   =================== ============= ========================= ====================
   one column          2             32                        24
   0 to 3, or 2 to 5   3             48                        48
   all six             4             64                        72
   =================== ============= ========================= ====================

Slices 0 to 3 (or 2 to 5) running dense while the other column is idle have
no spare capacity, and lines that leave part-filled at job ends take some
of it. Such a group then carries about 44 to 48 IDs a cycle, depending on
the streams, and one outer slice can fall to about 8 while the others keep
about 11.8. At ``L`` = 14 the same group would ask for 56, over its 48. The
benches' workloads run all six slices and stay within these caps.

A switch from every slice to every port was tried first. Its six 566-bit
line buses ran along the strip into the 248 um of write-port pins, and global
routing overflowed there by up to 232% (run 009).

The query router steers each request by its slice number and merges the
responses into one port through a response buffer. A credit counter drops
``q_req_ready`` while the responses owed could overflow that buffer (DR-3).

Clocks and modes
----------------

.. table:: Clocks

   ============== ========== ============================================================
   clock          period     use
   ============== ========== ============================================================
   ``clk``        714 ps     core clock, half the DRAM clock of DDR5-5600
   ``scan_clk``   10 ns      capture clock and timing of the scan ports, asynchronous
   ``shift_g0``   9,996 ps   shift pulses of group 0, generated from ``clk``
   ``shift_g1``   9,996 ps   shift pulses of group 1, inverted ``clk``, 3.5 cycles later
   ``shift_g2``   9,996 ps   shift pulses of group 2, 7 cycles later
   ============== ========== ============================================================

The flops fall into three groups, one for each column of the floorplan:
group 0 holds the top's flops and slices 0 and 1, group 1 slices 2 and 3,
and group 2 slices 4 and 5. Each group root has a clock mux built from kit
cells that passes ``clk`` in func mode, ``scan_clk`` in capture mode and the
group's shift pulses in shift mode. Modes change only while the clocks are
stopped.

The shift offsets are made from ``clk`` rather than from a delay line,
because no delay line in this library holds 2.5 ns within 10% at both SS and
FF. The stagger generator sees each rising edge of ``scan_clk`` through a
two-flop synchronizer and then lets one pulse through each of its three
clock gates: ``clk`` for group 0, inverted ``clk`` 3.5 cycles later for group
1 and ``clk`` 7 cycles later for group 2. The SDC declares the pulses as
generated clocks of ``clk`` with their edges over 14 cycles (9,996 ps), so
hold between groups is timed against the real edges. The generator uses
non-scan flops on the raw ``clk``, outside every group mux and chain, with
its own reset synchronizer, and its gates' test enables are tied low (DR-4).

The scan ports are registered on ``scan_clk`` at the west edge and timed
against ``scan_clk``. The group pulses fall 1.4 to 7.6 ns after each
``scan_clk`` edge, inside the 10 ns window of those registers, so the tester
sees fixed timing although the pulses move by one ``clk`` cycle with the
synchronizer (DR-9).

The top's clock tree is built around the group muxes. The three muxes and
the stagger generator sit in a fence beside the clock pins on the west edge,
so ``clk`` and ``scan_clk`` reach all three muxes at one time. The raw
``clk`` gets a small tree of its own that ignores the groups' insertion
delay, so the stagger flops are clocked as early as the gates that they
enable. Each mux then drives a tree of its own, which reaches the slices'
clock pins ahead of the top's registers by the slices' insertion delay, and
delay buffers right behind the faster muxes bring every group's slice pins
to the latest group's arrival. That balance lies after the muxes, so it
holds for ``clk``, ``scan_clk`` and the shift pulses alike as far as the
muxes' inputs are reached at one time. The ``scan_clk`` tree to the scan
port registers is balanced against the groups, which puts the muxes'
capture inputs at different depths: on layout G2 ``scan_clk`` reached them
up to 110 ps apart, so paths between the groups missed hold in capture mode
alone (run 018). Delay buffers ahead of the earlier capture inputs now
bring each group's lead of ``scan_clk`` over ``clk`` at its mux to the
largest, after the clock tree and again on the global routes. The scan
port registers still take ``scan_clk`` on their own short branch, so the
paths from ``scan_in``, to ``scan_out`` and into the chain heads need delay
in capture mode; a routed ECO in capture mode adds it on the scan paths
alone, since an open repair there slows func paths (run 018).

The trunks to the far columns run up to 500 um, so the group trees keep
their cells at most 60 um apart. A trunk of long wires ran 165 ps later on
the global routes than on the placement's estimate (run 016), while one of
cells tracks it and keeps the groups in step at both corners. The groups
are balanced again on the global routes, before hold is repaired. The port
budgets count from the mean clock arrival at the registers, and the
registers on port paths must lie within 30 ps of it, so delay buffers
ahead of the early leaves' port registers bring them to the mean (the scan
port registers to the mean plus the lead of ``clk`` over ``scan_clk`` at
the muxes, which capture mode sees).

Scan
----

Every functional flop becomes an ``SDFHx1``, which has only a ``QN``
output, so the chains invert. Each level has six chains ordered by
placement, equal in length within 2%, and each chain lies in one group.
Chains 0 to 5 belong to the top and chains ``6+6s`` to ``11+6s`` to slice
``s``. A lockup latch (``DLLx1``) is placed wherever a chain passes from one
clock branch to another, a branch being the subtree under one clock gate or
one group mux. Functional clock gates are ``ICGx1`` with the test enable on
``scan_en``. The SRAM enables are held off while ``test_mode`` and
``scan_en`` are high, so the SRAMs stay idle in shift.

Reset
-----

``rst_n`` is asynchronous at the top. The core's synchronizer clears at
once when ``rst_n`` falls and releases two ``clk`` edges after it rises. Its
output is pipelined to each slice, one stage for the front row and two for
the back row, and each stage clears from the flop that feeds it, so every
reset net falls at once while its release moves one edge a stage. The top
logic in front of slice ``N`` leaves reset with the last stage of slice
``N``'s reset pipeline, and ``q_req_ready`` stays low until every slice is
out of reset, so no port takes a transfer while the logic behind it is in
reset (DR-5). The handshake registers at the ports (the skid stages'
control, the write ports' valid registers, ``q_req_ready`` and
``q_rsp_valid``) clear asynchronously from their reset nets, so every port
is closed from the first edge that samples ``rst_n`` low. The kit has no
scan flop with an asynchronous clear, so these 103 flops stay off the
chains, and their recovery and removal checks are timed on ``clk``. The minimum reset length of 12
cycles is the synchronizer's two cycles, the deepest pipeline of two and the
slice's own four, with margin.

Timing budgets
--------------

Setup and hold are timed at SS (0.63 V, 100 C) and hold also at FF, with 5%
derates early and late on cells and nets, 10% on the SRAMs, which have only a
typical view, and 20 ps setup and 8 ps hold uncertainty.

.. table:: One stage at SS

   ========================================== =========
   item                                       ps
   ========================================== =========
   period                                     714
   clock to output of the launching flop      -79
   setup of the capturing flop                -36
   uncertainty                                -20
   derates on the path and the clock          about -40
   left for logic and wire                    about 540
   ========================================== =========

That is about 13 RVT gate levels a stage (DR-7). Every port and every SRAM
input and output is registered. SLVT cells are kept for the one-cycle loops
and the worst paths, and at most 28% of a level's cells are SLVT.

An SRAM input needs 50 ps of hold. The macros are clocked slightly early
rather than given hold buffers on about 1,500 pins a slice, and hold buffers
stay under 7% of each level's cell area.

The slice's port budgets come from the top floorplan. Each slice port faces
a top register in the south strip or a channel stage. The top's own share of
a stage is the wire from that register to the slice's edge, up to about
250 um with a repeater every 60 um or so, which takes about 40% of the
period at SS. The slice therefore gets 60% of the period on its side of each
port, from the pin to its port register. The slice's timing views are
written one corner a session from an SDC without a driving cell, and the
top's tree allows for the slices' insertion delay. Flat timing across the
hierarchy is run by the project's own script.

Floorplan
---------

The outline is about 2:1. The die width is set by the south pin field, and
the height by two rows of slices over the south strip.

.. table:: Pin field

   ============================================= ===========
   item                                          value
   ============================================= ===========
   south-edge signals                            5,454
   M5 places, every third track (0.144 um)       6.94 per um
   M7 places, every third track (0.192 um)       5.21 per um
   places on 508 um                              about 6,170
   ============================================= ===========

The south edge carries, from west to east, streams 0 to 2, write ports 0 to
3, streams 3 to 5 and the query port, with bit 0 of each bus to the west
(DR-8). Clock, reset and test pins are on the west edge. The pin-order file
is generated from that list.

The slices stand in two rows of three. Slice ``2c`` is in the south (front)
row and slice ``2c+1`` in the north (back) row of column ``c``, so each
shift group is one column. A south strip about 28 um tall holds the input
registers, the drain, the write-port registers and the query router.
Channels 10 um wide between the columns and between the rows hold repeaters
and pipeline flops, and no channel is wider than 12 um. A back-row slice's
signals, about 950, cross the front row on M6 and M7 or run in the channels.

A slice is about 160 x 108 um at 63% starting utilization, with all its
ports on its south edge. Its banks stand in a row near the writer and the
drain ports, with their pins toward the logic, and the directory pair is
placed on the far side. Slices route on M1 to M5 and keep their power grid
at or below M5, with pins on M5 straps, so M6 and M7 above them are free for
the top's signals. The top routes on M1 to M7.

Power
-----

M8 and M9 carry power from a checkerboard of VDD and VSS bumps at a 50 um
pitch, so each rail's bumps are 70.7 um apart (DR-11). M6 and M7 straps
over each slice join the mesh to the slices' M5 straps.

The bump array covers the whole outline, with its outer rows and columns
about 22 um inside the die edge, so the strip along the south edge is fed
from bumps above it. On the 594 x 347 um die that gives 84 bumps, 42 for
each rail, and at the dense workload's 835 mW each bump carries about
28 mA. Each bump's pin covers every M9 strap of its net under the 16 um
pad.

.. table:: Grid layers

   ========= ============================================ ==================================
   layer     straps                                       reason
   ========= ============================================ ==================================
   M1, M2    rails on the cell rows
   M5        0.12 um, VDD and VSS every 2.7 um            the rails of the strip's clock
                                                          buffers reach a strap within 1.35 um
   M6        over the slices: 0.288 um, a VDD and VSS     feeds each slice M5 strap along its
             pair every 0.72 um, centred on the slices'   length; the top's signals cross the
             pin middle                                   slices on M7
   M7        over the slices: 0.544 um, a pair every      takes the current up to M8; over the
             1.36 um (back row) or 2.72 um (front row)    front row it leaves 60% of the
                                                          tracks to the back row's signals
   M8        2.0 um, VDD and VSS 1.04 um apart            widest strap of the layer, and the
                                                          wide-metal spacing of 1.0 um
   M9        as M8, vertical                              as M8
   ========= ============================================ ==================================

M8 and M9 have 0.40 ohm a square in the sign-off extraction, so a mesh that
covers a third of each layer for each net gives about 1.2 ohm a square in
each direction. The first mesh (1.6 um straps every 10 um, bump rows 41 um
from the south edge, one strap under each pad) dropped 7.3% on the top's
layout of run 015. An analysis of the same placement with each grid and
the powers of that run, made while the layout was redone, gave 6.9% for the
first grid and 1.2% for this one (estimates, run 016).

That estimate came from the layout tool's own solver, which gives about
half the drop that the sign-off's analysis finds on the same grid. The
sign-off run on layout G2 (run 017) dropped 2.47% on VDD, at the slices'
supply nodes. Its current report shows how it loads a slice: the slice's
current, 160 mA at the dense workload, enters its 87 M5 straps of each rail
on the line through the middle of its supply pins, about 1.8 mA a strap,
and each 0.12 um strap has 3.9 ohm a micron. The grid then reached the
slice straps only under the M8 straps, every 6.08 um. The M6 pairs over the
slices now cross every strap every 0.72 um, centred on that line so that
the VDD and the VSS strap are each 0.036 um from it, and the M7 straps
carry the current to M8. An estimate with the IR solver that the sign-off
command runs, on G2's
placement, the slices at 111.7 mW and the cells' 160 mW spread by area,
gave 17.3 mV on VDD and 21.6 mV on VSS for the old grid, and 9.5 mV and
10.3 mV for this one (run 018); the drop peaks at the front row, which
shares its bumps with the cell strip.

With the grid over the slices in place, the worst VDD drop on layout G3
(11.3 mV, 1.62%) stood at the level-16 clock buffers in the strip, BUFx24
cells whose rails reached an M5 strap only every 5.4 um. With the M5
straps every 2.7 um the sign-off IR check read VDD 1.36% and VSS 1.47% on
trial layout G4 (run 018). The straps cover about 12% of M5's tracks, twice
as many as before, and the global route's overflow in the strip rose from
1,217 to 2,383 tracks (run 019).

Each crossing of a core M5 strap with an M8 strap of its net holds a via
stack from M5 to M8. Built as one stack, its M6 pad was as tall as the M8
strap is wide (1.926 um), where the kit's deck allows M6 640 nm (M6.W.2).
The connect now splits M6 into single-cut pads every 0.156 um, about 12 a
crossing, and keeps V7 a column of 26 cuts; on layout G7 the deck finds no
M6.W.2 marker (run 020). The V7 via's M7 pad is the column's own outline
(no enclosure on any side), so an end cut is enclosed on one side of the
column only, and where no V6 pad's M7 lies past it the deck marks
V7.M7.EN.1 (763 markers on G7). The final stage lengthens each such pad
12 nm past both end cuts (``flow/top/v7_pads.tcl``), routes again the
signal nets that then break a rule against the longer pads (268 on G7's
database), and stops if the router's check finds any violation left; on
layout G7b the deck finds no V7.M7.EN.1 marker (run 021). Drawn in the
floorplan instead, the longer pads came before placement and routing, and
that layout (G9) did not route in the write ports' switch area.

The requirement of 3% drop at 1.25 times the workload is 2.4% (16.8 mV at
0.7 V) at the workload's own power. The drops of the two levels add, so the
limit is shared out: the top may drop 1.6% (11.2 mV) at any node, slice pins
included, and a slice 0.8% (5.6 mV) below its pins (DR-10). Both hold for the
dense workload and for random-fill shift. SRAM power for IR is 2.0 mW for an
active 128x64, 2.8 mW for an active 256x128 and 0.02 mW for an idle one.

Each level has a power configuration for each workload. The dense one
(``signoff/rid_slice.toml``, ``signoff/bochnia_rid.toml``) runs the bench's
dense workload in func mode at 714 ps with the SRAMs active. The shift one
(``signoff/rid_slice-shift.toml``, ``signoff/bochnia_rid-shift.toml``) runs
the bench's ``shiftfill`` run in shift mode: after a reset, random data
enters every chain and every data input at one shift pulse every 10 ns,
with the SRAMs idle. Power is counted once the chains are full, for 2,000
pulses from the 2,500th on at the slice (chains of 2,327 flops) and for
2,000 ``scan_clk`` periods from the 7,000th on at the top (chains of 6,793
flops). The fill lengths must grow with the chains. At the top each slice
counts with the power of its own run in that configuration, because the
slice's Liberty views have no power. ``make signoff`` runs the slice's two
configurations first and writes their power figures into
``signoff/rid_slice.power.toml`` and ``signoff/rid_slice-shift.power.toml``,
which the top's configurations include together with
``signoff/bochnia_rid.common.toml``. It then runs both top configurations,
and the IR sum adds the two levels' drops for each configuration.

.. table:: Slice power and drop by configuration (sign-off runs, layout of run 012)

   ============== =========== ========== ==========
   configuration  power       VDD drop   VSS drop
   ============== =========== ========== ==========
   dense          111.7 mW    0.262%     0.359%
   shift          11.3 mW     0.020%     0.026%
   ============== =========== ========== ==========

The sign-off command adds the SRAM figures to the power that the macros'
Liberty gives for their clock pins and leakage (0.67 mW for a 128x64 and
0.40 mW for a 256x128 at the shift rate), so both configurations overstate
the SRAMs' share.

Measurement
-----------

The benches measure the throughput figures over a window that starts once
the pipelines are full and ends before the streams run dry. Random words of
the dense workload have each bit set with probability one half. Words of the
sparse runs hold at most 4 set bits, and one in five is empty, so a slice
never needs more than one cycle for a word.

.. table:: Bench figures

   ========================= ======================================================== =========
   figure                    bench, run and formula                                   bound
   ========================= ======================================================== =========
   ``lane_fill_pct``         slice, dense workload, IDs / (L x cycles) x 100          98 or more
   ``word_rate_pct``         slice, sparse run, words taken / cycles x 100            98 or more
   ``rank_latency_cycles``   slice, worst rank query from request to response         5 at most
   ``port_fill_pct``         top, dense workload on all six streams, write-port IDs   95 or more
                             / (min(64, 6L) x cycles) x 100
   ``word_rate_pct``         top, sparse run on all six streams                       98 or more
   ========================= ======================================================== =========

The sign-off configurations name the run behind each figure.

The top bench's ``stagger`` run tests shift mode at RTL, which has no scan
multiplexers, so each group's pulse moves its flops one functional step.
After a reset in func mode it enters shift mode and sends streams, stalled
write ports and queries to slices of all three groups, one bench step per
``scan_clk`` period, with each ``scan_clk`` edge at a ``clk`` phase drawn
from the seed. The lines, responses and ``DONE`` counts are checked against
the model, except the IDs and the rank and select answers, which come from
the idle SRAMs. A top output may change only at the group-0 pulse, the third
rising ``clk`` edge after a rising ``scan_clk`` edge. ``scan_out[5:0]`` must
carry the ``scan_in[5:0]`` taken one ``scan_clk`` edge earlier, because the
top's chains are empty in RTL, and ``scan_out[41:6]`` must stay 0. A group
that never pulses stops the traffic of its slices and fails the run at the
bench's watchdog. The run is RTL only, because a netlist's flops shift scan
data in this mode, and the shift simulation through the chains covers the
netlist.

Sizes
-----

The estimates were 40,000 cells a slice at ``L`` = 12 and 60,000 for the
top's own logic, 300,000 in all. The first synthesis of the full RTL gave
these counts at SS:

.. table:: First synthesis (project synthesis script, RVT and LVT, SS)

   ============================= ========== ==========
   netlist                       ``L``      cells
   ============================= ========== ==========
   slice                         6          44,386
   slice                         10         53,730
   slice                         12         58,084
   top's own logic, first        12         115,861
   top, boundaries registered    12         134,290
   ============================= ========== ==========

About a quarter of each count is the inverter that follows each register,
because every kit flop with a scan twin has only an inverted output and the
registers keep the RTL's polarity. ``L`` = 12 gives about 480,000 cells for
the block. No value of ``L`` reaches 300,000: ``L`` = 6 would still give
about 370,000, with 30 SRAMs instead of the 48 that the requirements place.
``L`` is therefore kept at 12, which keeps the 48 macros and the 64 IDs a
cycle that the write ports carry (six slices make 72).
