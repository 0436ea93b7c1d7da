Interface
=========

bochnia-rid turns filter bitmaps into sorted 32-bit row IDs. Each of six
slices (``rid_slice``) takes one 512-bit bitmap stream, writes the row IDs of
its set bits into its own banks and drains them to the top (``bochnia_rid``),
which packs them into 64-byte lines on four write ports. Each slice also keeps
a rank directory of its last directory job and answers rank and select
queries on it.

This document states what is seen at the ports of both levels. Every rule
that a testbench checks is given here once. ``L`` is the parameter
``LANES`` (even, 6 to 14, set to 12). All ports are synchronous to the
rising edge of ``clk`` unless stated. A transfer on a valid/ready pair takes
place on a rising edge at which both are high. A sender never withdraws or
changes a valid transfer before it is taken.

Jobs
----

A job is one configuration word followed by ``N`` data words on a stream.
The first word after reset is a configuration word, and so is the word
after the last data word of each job.

.. table:: Configuration word

   ======== ============ ==================================================
   bits     field        meaning
   ======== ============ ==================================================
   3:0      ``opcode``   1 for a job; any other value is unknown
   4        ``dir_en``   the job also builds the rank directory
   7:5                   reserved, ignored
   31:8     ``count``    ``N``, the number of data words (0 allowed)
   63:32    ``base_row`` row ID of bit 0 of data word 0
   103:64   ``out_addr`` byte address of row ID 0; bits 1:0 are ignored
   511:104               reserved, ignored
   ======== ============ ==================================================

Bit ``i`` of data word ``w`` stands for row ``base_row + 512*w + i``
(modulo 2\ :sup:`32`). The set bits of a job become row IDs in ascending
order of ``w`` and ``i``. Row ID ``n`` of the job (counted from 0) is written
to byte address ``out_addr + 4*n`` (modulo 2\ :sup:`40`, with bits 1:0 of
``out_addr`` taken as 0). A job with no set bits writes nothing.

A job is dropped when its opcode is unknown, or when ``dir_en`` is 1 and
``count`` is over 2,048. Its ``N`` data words are still consumed. A dropped
job writes no row IDs, leaves the directory as it was, sends no chunk and is
not counted as done. It sets the matching sticky error bit of the status
query. A job with an unknown opcode sets bit 16 alone.

Slice ports
-----------

.. table:: ``rid_slice`` ports

   ===================== ===== ====== ==========================================
   port                  width dir    use
   ===================== ===== ====== ==========================================
   ``clk``               1     in     clock, in every mode
   ``rst_n``             1     in     synchronous reset, active low
   ``str_data``          512   in     stream word
   ``str_valid``         1     in     stream valid
   ``str_ready``         1     out    stream ready, from a register
   ``dr_data``           32*L  out    row IDs of one bank row, lane ``j`` in bits ``32j+31:32j``
   ``dr_mask``           L     out    lanes that carry an ID
   ``dr_addr``           40    out    byte address of lane 0
   ``dr_last``           1     out    last chunk of a job
   ``dr_valid``          1     out    chunk valid
   ``dr_ready``          1     in     chunk ready
   ``qi_valid``          1     in     query request valid
   ``qi_ready``          1     out    query request ready
   ``qi_op``             2     in     query operation
   ``qi_arg``            32    in     query argument
   ``qi_tag``            8     in     query tag, returned with the response
   ``qo_valid``          1     out    response valid, for one cycle
   ``qo_tag``            8     out    tag of the request
   ``qo_data``           32    out    result
   ``qo_err``            1     out    the request had no answer
   ``test_mode``         1     in     test mode
   ``scan_en``           1     in     scan shift enable
   ``scan_in``           6     in     scan chain inputs
   ``scan_out``          6     out    scan chain outputs
   ===================== ===== ====== ==========================================

Every input and output of the slice is registered inside it, except
``clk``, ``rst_n``, ``test_mode``, ``scan_en`` and the scan ports.

Stream
~~~~~~

The slice takes one word a cycle while the set bits of the words fit its
lanes. A word with more set bits than ``L`` takes several cycles, and while a
job's words wait, every lane carries an ID each cycle. ``str_ready`` falls
when the slice holds 8 words, configuration words included, that the select
network has not finished with. The select network stops while the free bank
rows cannot take the IDs in its pipeline, and ``str_ready`` rises again as
rows drain.

Bank rows and chunks
~~~~~~~~~~~~~~~~~~~~

The slice keeps 128 bank rows of ``L`` IDs each in ``L/2`` banks. Each job
starts at lane 0 of the next free row, and ID ``n`` of the job lies in lane
``n mod L`` of the job's row ``n / L`` (integer division). The drain port
sends each row once, as one chunk:

.. table:: Chunk

   ============ =====================================================================
   field        value
   ============ =====================================================================
   ``dr_data``  lane ``j`` holds ID ``L*r + j`` of the job, for job row ``r``
   ``dr_mask``  bit ``j`` set where lane ``j`` holds an ID; the set bits start at lane 0
   ``dr_addr``  ``out_addr + 4*L*r``
   ``dr_last``  1 on the last chunk of the job
   ============ =====================================================================

Every row but the last of a job is full. Chunks leave in job order, and in
row order within a job. Lanes whose mask bit is 0 carry no defined value.

Exactly one chunk of each job that is not dropped has ``dr_last`` set, and it
is the job's last chunk. It is either the chunk of the job's last row, or a
chunk with an empty mask that follows it, at address ``out_addr + 4*n`` for a
job of ``n`` IDs. Which of the two is the slice's choice. A job with no IDs
sends one chunk, with an empty mask, ``dr_last`` set and address
``out_addr``. An empty mask never appears without ``dr_last``.

Queries
~~~~~~~

The slice takes one query at a time. ``qi_ready`` is low from the edge after
a query is taken through the edge at which its ``qo_valid`` is high. Every
query gets exactly one response with its tag. ``qo_valid`` is high for one
cycle and has no ready: the top must take it.

.. table:: Query operations

   ========== ============ ================================= ==========================================
   ``qi_op``  name         ``qi_arg``                        result, with ``qo_err`` = 0
   ========== ============ ================================= ==========================================
   0          ``RANK``     page ``p``                        set bits in data words 0 to ``p-1``
   1          ``SELECT``   set bit ``k`` (0 first)           page that holds set bit ``k``
   2          ``STATUS``   ignored                           status word below
   3                       ignored                           always ``qo_err`` = 1 and ``qo_data`` = 0
   ========== ============ ================================= ==========================================

A page is one data word of the directory's job (512 rows). ``RANK`` with
``p`` at or over the directory's page count, and ``SELECT`` with ``k`` at or
over its total of set bits, answer ``qo_err`` = 1 and ``qo_data`` = 0. So does
every rank and select query before the first directory job has ended. A
``RANK`` response follows within five cycles: for a query taken at edge
``t``, ``qo_valid`` is high at edge ``t+5`` or earlier. ``SELECT`` takes a
search and has no fixed latency, but its response follows within 39 cycles:
``qo_valid`` is high at edge ``t+39`` or earlier.

.. table:: Status word

   ======== ==========================================================
   bits     meaning
   ======== ==========================================================
   11:0     page count of the directory that queries read (0 to 2,048)
   15:12    0
   16       sticky: a job had an unknown opcode
   17       sticky: a directory job had a count over 2,048
   31:18    0
   ======== ==========================================================

The sticky bits are cleared only by reset. A bit is set at the edge after the
one that takes the dropped job's configuration word, so a ``STATUS`` query
taken at that edge or later shows it.

Rank directory
~~~~~~~~~~~~~~

A directory job (``dir_en`` = 1) writes its row IDs like any other job and
also counts the set bits of each of its pages. The directory is built in one
of two buffers while queries read the other, and each buffer holds the page
count and total of its own job. Each 128-bit buffer word covers a superblock
of eight pages:

.. table:: Directory word ``s``

   ========= ===========================================================
   bits      meaning
   ========= ===========================================================
   20:0      set bits in pages 0 to ``8s-1`` of the job
   33:21     set bits in page ``8s`` of the job
   46:34     set bits in pages ``8s`` to ``8s+1``
   ...       and so on, 13 bits for each page of the superblock
   124:112   set bits in pages ``8s`` to ``8s+7``
   127:125   0
   ========= ===========================================================

Pages past the end of the job count as empty in the last word.

When a directory job has ended, the buffers swap once no query is in flight.
A query taken before the job's last data word was taken on the stream is
answered from the earlier directory. A query taken 32 or more cycles after
both that word was taken and the previous query was answered is answered
from the new one. Between the two either directory may answer, but each
answer comes from one directory alone, and once a query has been answered
from the new directory no later one is answered from the old. A directory job
with ``count`` = 0 swaps in an empty directory. The words of a buffer beyond
its job's page count may hold an earlier job's counts and are never read as
an answer. A directory job that follows another holds the stream while the
swap waits.

Slice reset
~~~~~~~~~~~

``rst_n`` is sampled on ``clk``. Held low for at least 4 cycles, it empties
the stream, the select network, the writer, the banks' row pointers, the
drain, the query path and the directory state (page counts, totals and the
choice of query buffer; the contents of the macros are left as they are),
and clears the sticky errors. ``str_ready``, ``qi_ready``, ``dr_valid`` and
``qo_valid`` are low at every rising edge from the second one that samples
``rst_n`` low through the first one that samples it high. From the second
edge that samples ``rst_n`` high, the slice takes words and queries.

Top ports
---------

.. table:: ``bochnia_rid`` ports (``N`` is 0 to 5 for streams and 0 to 3 for write ports)

   ===================== ===== ====== ===========================================
   port                  width dir    use
   ===================== ===== ====== ===========================================
   ``clk``               1     in     core clock, 1.4 GHz
   ``scan_clk``          1     in     scan clock, 100 MHz, asynchronous to ``clk``
   ``rst_n``             1     in     asynchronous reset, active low
   ``test_mode``         1     in     test mode
   ``scan_en``           1     in     scan shift enable
   ``scan_in``           42    in     scan chain inputs, on ``scan_clk``
   ``scan_out``          42    out    scan chain outputs, on ``scan_clk``
   ``strN_data``         512   in     stream of slice ``N``
   ``strN_valid``        1     in     stream valid
   ``strN_ready``        1     out    stream ready, from a register
   ``wpN_data``          512   out    line data, ID slot ``i`` in bits ``32i+31:32i``
   ``wpN_addr``          40    out    byte address of the line, bits 5:0 zero
   ``wpN_strb``          16    out    slots that carry an ID
   ``wpN_valid``         1     out    line valid
   ``wpN_ready``         1     in     line ready
   ``q_req_valid``       1     in     query request valid
   ``q_req_ready``       1     out    query request ready, from a register
   ``q_req_slice``       3     in     slice 0 to 5
   ``q_req_op``          2     in     operation
   ``q_req_arg``         32    in     argument
   ``q_req_tag``         8     in     tag
   ``q_rsp_valid``       1     out    response valid
   ``q_rsp_ready``       1     in     response ready
   ``q_rsp_tag``         8     out    tag of the request
   ``q_rsp_data``        32    out    result
   ``q_rsp_err``         1     out    the request had no answer
   ===================== ===== ====== ===========================================

Streams
~~~~~~~

Stream ``N`` feeds slice ``N`` with the job format above. The top adds
pipeline stages in front of each slice without losing throughput, so a
stream takes one word a cycle under the same conditions as a slice.

Write ports
~~~~~~~~~~~

The top packs each slice's chunks into 64-byte lines. A line holds the IDs
of one job of one slice. ID slot ``i`` of a line at address ``A`` is the ID
for byte address ``A + 4*i``, and ``wpN_strb[i]`` is set for each slot that
holds one. Slots whose strobe is 0 carry no defined value. A line leaves when
it is full, when the job's next ID belongs to another line, or after the
job's last chunk. Each ID is written exactly once.

Lines of slices 0 and 1 leave on ``wp0`` or ``wp1``, those of slices 2 and 3
on ``wp1`` or ``wp2``, and those of slices 4 and 5 on ``wp2`` or ``wp3``.
Writes are posted. The order
in which lines reach memory is free, also between lines of one job. Two jobs
that write the same address, from one slice or from two, are unordered until
the earlier one is counted done by the ``DONE`` query. With every port ready,
the four ports together carry 64 IDs a cycle. Slices 0 to 3, or 2 to 5,
share three ports (48 IDs a cycle), and one column's two slices share two
(32 IDs a cycle).

A port keeps ``wpN_valid`` high with its line until ``wpN_ready`` takes it,
and holds at most one more line behind it. While a port is stalled it is
given no further line, and the slices that it serves send their lines on
their other port. A slice has at most 16 entries outstanding in its done
count, one for each line not yet accepted and one for each job without IDs
that ends behind such a line. A slice whose oldest line waits in a stalled
port therefore stops taking stream words once 15 more entries, lines or
jobs without IDs, have been made. No line is lost, and every line held is
written once the port takes it.

Top queries
~~~~~~~~~~~

``q_req_slice`` steers a request to a slice, and operations 0 to 2 are
answered by that slice as above. Operation 3 (``DONE``) is answered by the
top: ``q_rsp_data`` is the number of the slice's jobs, modulo
2\ :sup:`32`, whose lines have all been accepted on the write ports, counted
in job order. A job counts once all its lines and all lines of the slice's
earlier jobs have been accepted. A job without IDs counts once the earlier
jobs have. ``DONE`` counts a job at most 64 cycles after it meets this rule
and ``strN`` has taken its final word. A directory job that holds the stream
while its swap waits (see Rank directory) delays the count of every later
job of the slice by as long as it holds. A request for slice 6 or 7 is
answered with ``q_rsp_err`` = 1 and ``q_rsp_data`` = 0.

Requests and stream words reach a slice through queues and pipelines of
different depths, so the slice's rules on the directory swap and the sticky
bits appear at the top as follows. Once ``strN`` has taken a directory job's
final word, a rank, select or status request for that slice may be answered
from either directory. A request taken 32 or more cycles after both a
``DONE`` answer that counts that job or a later one, and the answers to all
earlier requests for the slice, is answered from that job's directory or a
later one. A ``STATUS`` request taken after a ``DONE`` answer that counts a
later job shows the sticky bit of a dropped job before it.

Each request gets exactly one response with its tag. Responses may come back
in any order. ``q_rsp_valid`` and the response stay until ``q_rsp_ready``
takes them, and ``q_req_ready`` stays low while the responses already owed
could fill the top's response buffer.

Top reset
~~~~~~~~~

``rst_n`` is asserted asynchronously and released synchronously to ``clk``.
It must stay low for at least 12 cycles of ``clk``, with ``clk`` running,
which covers the two-stage synchronizer, the reset pipeline to the farthest
slice and the slice's own 4 cycles. It resets every register of the ``clk``
domain, including the stagger generator, which has its own synchronizer. The
``scan_clk`` domain holds only the scan port registers, which have no reset
and carry no state between shifts.

While the logic behind a port is in reset, that port takes nothing:
``strN_ready`` is low until slice ``N`` and its input pipeline are out of
reset, and ``q_req_ready`` is low until every slice is. ``wpN_valid`` and
``q_rsp_valid`` are low during reset. Each of these outputs is low at every
rising edge of ``clk`` that samples ``rst_n`` low, from the first one, and
also while ``clk`` is stopped once ``rst_n`` has fallen. After ``rst_n``
rises, every port is ready to take a transfer within 12 cycles.

Test modes
----------

.. table:: Modes

   ========= ============= =========== ======================================
   mode      ``test_mode`` ``scan_en`` clock at the flops
   ========= ============= =========== ======================================
   func      0             0           ``clk``
   capture   1             0           ``scan_clk``, every group at once
   shift     1             1           one pulse per group per ``scan_clk`` period
   ========= ============= =========== ======================================

Modes change only while ``clk`` and ``scan_clk`` are stopped. Capture keeps
the flops' working state. Shift leaves scan data in them, so from the first
shift pulse on, and after a return to func mode, every output is undefined
until ``rst_n`` has been held low for the minimum reset
length with ``clk`` running, and no transfer may be offered or taken
before that reset ends. The flops fall
into three shift groups: group 0 is the top and slices 0 and 1, group 1 is
slices 2 and 3, and group 2 is slices 4 and 5. In shift mode the stagger
generator sees each rising edge of ``scan_clk`` through a two-stage
synchronizer on ``clk`` and then passes one pulse of ``clk`` to group 0, one
pulse of inverted ``clk`` 3.5 cycles later to group 1 and one pulse of
``clk`` 7 cycles later to group 2. The groups' rising edges are thus 0, 2.5
and 5.0 ns apart, and they fall 1.4 to 7.6 ns after the ``scan_clk`` edge.

``scan_in`` and ``scan_out`` are registered on the rising edge of
``scan_clk`` at the top's west edge. Chain ``c`` runs from the register of
``scan_in[c]`` to the register of ``scan_out[c]``, so a bit shifted in at one
``scan_clk`` edge enters the chain at the next group pulse and a chain's last
bit appears at ``scan_out[c]`` one ``scan_clk`` edge after the pulse that
moved it there. While ``scan_en`` is low, ``scan_out`` is loaded with 0 at
each ``scan_clk`` edge. Chains 0 to 5 are the top's, and chains ``6+6s`` to
``11+6s`` are those of slice ``s``, whose ports ``scan_in[j]`` and
``scan_out[j]`` carry chain ``6+6s+j``. Each chain lies in one group. The
scan flops have only an inverted output, so a chain of odd length inverts
the bits it carries. The SRAMs are idle while ``test_mode`` and ``scan_en`` are both
high.
