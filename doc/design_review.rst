Design review
=============

The plan was reviewed against the requirements before design work, by
working concrete cases through it. Each finding below names its failing
case, its severity, the fix now in the plan or the reason for none, and the
test or run that covers it. A second set of cases (R2) was found later by
reading the plan and the interface, and a third (R3) by a review of the
change from a full write-port switch to ports that serve fixed groups of
slices, worked on a cycle model of the plan.

.. table:: Findings

   ====== ================================================================ ======== ================================================================ ===================================================
   id     failing case                                                     severity fix                                                              covered by
   ====== ================================================================ ======== ================================================================ ===================================================
   DR-1   Job B starts at ID 0 in rows 0 and 1 over job A's undrained IDs, high     A job's last word never shares a cycle with the next job. The    slice bench ``test=backtoback`` (1-word and odd-
          and banks 0 to 2 get two writes in the cycle that holds A's last          writer keeps a slice-wide row pointer, starts each job at the    count jobs, drain stalled and free)
          word and B's first.                                                       next free row, flushes its carry register at job end and queues
                                                                                    each job's address and count.
   DR-2   A select search reads the query buffer after the next directory  high     The swap waits until no query is in flight, and the builder's    slice bench ``test=swap``
          job has started writing it, or a short job after a long one               first write waits with the stream held. Each buffer keeps its
          leaves stale words that answer without error.                             job's page count and total, and queries beyond them answer an
                                                                                    error.
   DR-3   Two slices answer in one cycle, or ``q_rsp_ready`` stays low,    high     Response buffer in the router and a credit counter that drops    top bench ``test=query``
          and responses are lost.                                                   ``q_req_ready`` while the buffer could overflow.
   DR-4   The stagger generator's gates had their test enable on           high     Non-scan flops on the raw ``clk``, outside every mux and chain,  ``tests/shift`` stagger bench at RTL; shift
          ``scan_en``, so every group saw every ``clk`` pulse, and its              own reset synchronizer, test enables tied low.                   simulation of the routed top through all 42 chains,
          flops in a group-0 chain clocked themselves.                                                                                               one pulse a group in every window at 0, 2.5 and 5.0
                                                                                                                                                     ns (passes, runs 015, 017, 019 and 020); stagger
                                                                                                                                                     offsets at the flops (pass at SS and FF, runs 015,
                                                                                                                                                     019 and 020)
   DR-5   The top's synchronizer released the input pipe and router at     high     The top logic in front of slice N leaves reset with slice N's    top bench ``test=reset``; slice bench
          cycle 2 while slice 1's pipelined reset lasted longer, so a word          last reset stage, ``q_req_ready`` waits for every slice, and the ``test=reset``
          was taken by a slice in reset.                                            minimum reset length is stated (12 cycles at the top).
   DR-6   With the write ports stalled, the stages behind the select       high     The select network stops while 112 or more of the 128 rows are   slice bench ``test=bankfull``
          recurrence delivered 24 IDs after the banks filled, over rows 0           in use, which leaves rows for every ID in its pipeline. The
          and 1.                                                                    stream backs up behind it.
   DR-7   Twenty RVT gate levels a stage take 700 to 800 ps at SS against  medium   Budget of about 540 ps, about 13 RVT levels a stage, SLVT kept   slice sign-off +21.4 ps at SS (run 012); top -52.0
          about 540 ps left after clock to output, setup, uncertainty and           for the one-cycle loops.                                         ps at SS in the sign-off run on layout G7 (run
          derates.                                                                                                                                   020), at the write ports' ready paths
   DR-8   5,454 south pins at 0.19 um on M5 and M7 need about 524 um, more medium   M5 pins every third track (0.144 um) and M7 every third track    pin placement from the pin-order file: 7,189 places
          than the 508 um die.                                                      (0.192 um): about 6,170 places on 508 um.                        for 5,454 pins
   DR-9   The group pulses follow ``scan_clk`` through a synchronizer and  high     Scan ports registered on ``scan_clk`` at the west edge and timed shift-mode timing of the scan ports in the top's
          move by 714 ps, so scan ports timed against them miss by up to 2          against ``scan_clk``.                                            sign-off runs (runs 015, 019 and 020); shift
          ns.                                                                                                                                        simulation with the ``scan_clk`` edge swept over
                                                                                                                                                     six phases of ``clk`` (passes, runs 015, 019 and
                                                                                                                                                     020)
   DR-10  A slice at 2.3% drop under a top at 2.3% passes both levels and  medium   The limit is shared: top 1.6%, slice 0.8%, at the workload's own sign-off IR at each level (slice 0.36%, run 012;
          drops 4.6%, 5.75% at 1.25 times.                                          power.                                                           top, runs 015, 017, 018, 019 and 020, passing on G7
                                                                                                                                                     with the slices' current) and the project's sum
                                                                                                                                                     (runs 015, 018, 019 and 020; passes on G7)
   DR-11  VDD and VSS bumps each at 50 um in a checkerboard put a rail's   low      Bumps alternate at a 50 um pitch, so each rail's bumps are 70.7  the top's grid (``flow/top/pdn.tcl``) with a supply
          bumps 35.4 um apart, twice the stated density.                            um apart.                                                        pin at each bump, and its sign-off IR runs (runs
                                                                                                                                                     015, 017, 018, 019 and 020)
   R2-1   A job whose ID count is a multiple of ``L`` ends on a full chunk high     ``dr_last`` on the drain port. The line assembler flushes on it. slice bench checks one ``dr_last`` per job; top
          that looks like mid-job, so the line assembler keeps its last 12          A job whose last row was sent before the job ended gets an empty bench checks every ID is written
          IDs for ever when no other job follows.                                   chunk with ``dr_last``.
   R2-2   The end-of-job carry flush and the next job's first write need   high     The select network leaves one empty cycle after a job's last     slice bench ``test=backtoback`` and ``test=random``
          the same bank in one cycle, so an ID is lost.                             emission, used for the flush.
   R2-3   An earlier job's line to address X waits on a stalled port while medium   ``DONE`` query: per-slice count of jobs whose lines have all     top bench ``test=query``
          a later job's line to X is taken on another, and memory ends              been accepted, in job order. Writes to one address are unordered
          with the earlier IDs, with no way for the host to know.                   until the earlier job is counted.
   R2-4   A request that waited behind others for one slice is answered    medium   The interface states the rule at the top's ports: a request      top bench ``test=query`` and ``test=random``, which
          from a directory whose last word ``strN`` took after the                  taken 32 or more cycles after a ``DONE`` answer that counts the  judge every rank, select and status answer against
          request, and a directory job that ``strN`` took whole while its           job and after the answers to the earlier requests for the slice  the directories that the rule allows
          slice drained a dense job answers no query for over 50 cycles,            reads that directory or a later one, and a ``STATUS`` request
          so the user cannot tell which directory a rank or select answer           after such a ``DONE`` answer shows the sticky bits of earlier
          came from.                                                                jobs.
   R2-5   A request for slice 6 or 7 reaches no slice and is never         high     The router answers a request for slice 6 or 7 itself, with       top bench ``test=query`` (requests for slices 6 and
          answered, so such requests use up the router's credits and                ``q_rsp_err`` = 1 and ``q_rsp_data`` = 0. The interface states   7 among many more than the router's 8 credits) and
          ``q_req_ready`` stays low for ever.                                       it.                                                              ``test=random``
   R3-1   Slices 0 to 3 run sparse jobs of 36 IDs at slot 10 with 4 and 5  high     Each port's priority moves to the slice after the one it         top bench runs of the write-port cases (listed in
          idle. Priorities that rotate with the cycle count line up on              granted, a slice with a full line queue is served first, and the ``signoff/bochnia_rid.common.toml``)
          slice 0 for ``wp0`` and ``wp1``, so stream 0 runs at 67% while            inner ports prefer the middle column.
          ``wp2`` idles.
   R3-2   Six dense slices. ``wp2`` takes slice 5's last line, and ``wp3`` medium   The inner ports serve an outer column's slice only when it has a top bench ``test=workload`` (``port_fill_pct``)
          then idles every fourth cycle, so the port fill is 93.75%.                full queue or the middle column has no line.
   R3-3   ``wp0`` is stalled for ever with only slice 0 active. ``wp0``    medium   A port picks only while its spare is empty, and a grant lasts    top bench ``test=portdown`` (a port stalled for a
          picks slice 0 each cycle, so ``wp1`` never may and slice 0                one cycle, so a stalled port holds at most two lines. A slice    long time, then released)
          stops.                                                                    whose oldest line waits in it still stops once 16 of its lines
                                                                                    are outstanding, because the DONE count retires lines in order.
                                                                                    The interface states both.
   R3-4   Slices 0 to 3 dense with 4 and 5 idle ask for 48 IDs a cycle of  medium   None in the design, because the benches' workloads use all six   ``doc/plan.rst``, table of write capacity by group
          three ports that carry 48, and partial lines at job ends push             slices. The caps by group of slices are stated in the plan and
          the need higher. At ``L`` = 14 they ask for 56.                           the interface.
   R3-5   The bench figures' workloads were not defined in the plan, so a  medium   Measurement section in the plan.                                 ``doc/plan.rst``, Measurement
          reviewer could not tell which cases they cover.
   ====== ================================================================ ======== ================================================================ ===================================================
