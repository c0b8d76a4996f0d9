throughput-6: the faults of prototype L, and a prototype that passes the bench
=============================================================================

Prototype L of ``runs/throughput-5.rst`` met the four line rates in the
line-rate part but stopped in the mixed traffic and took new transactions
too slowly. This run rebuilt L from its patch on the RTL of commit 8417d43
(the release RTL), traced its stalls, and changed it step by step into nine
more variants, N to N8, and then N6 into eight more, P1 to P3 and Q1 to Q4.
The traces used ``$display`` lines in testbench files of a scratch copy,
bound into the RTL, and a plusarg that left out the mixed traffic. None of
them changes a check. The two variants kept, N6 and P2, were built from a
clean clone with their patch and the unchanged testbench. Their RTL is
``runs/throughput-6/prototype-n6.patch`` and ``prototype-p2.patch`` (each
``patch -p1`` on a clean checkout, ``rtl/`` only). None of it is in the
design.

The faults
----------

Three stalls were found. All three are deadlocks.

- **Acceptance.** In every bank the head of the update queue is a snoop
  response that waits for a HOM place, with the cancels behind it. No HOM
  message is queued: the places are claimed by the three granted writebacks
  that L's grant rule reserves them for, and only those cancels would give
  them back.
- **Mixed traffic (seeds 2 to 8).** L let the bank's mesh data events skip
  the check for the three HOM places that are not a read's, since it took
  every data event to be a granted writeback whose place was reserved. The
  data event that completes a dirty snoop response has none, so it sent a fourth
  message into the transmitter's three-place queue. The message was lost,
  its line reached the transmitter without a header, and the transmitter
  held every header flit from then on.
- **Ordering (``test=ordering``, also in L).** L's bank line unit always read
  the mesh line queue first, so a link line could wait as long as mesh lines
  came, and L's transmitter holds the header flit while a data message waits
  for its line. The whole link stopped, acknowledgements included.

L's slow acceptance had the same root as the first stall: writebacks held
without a grant keep their entries, and the caching agents cancel only at
the grant, so all 32 entries of a bank filled.

The changes
-----------

N6 keeps L's parked reads, the transmitter's two HOM queues for each bank
with each line's order, and a line queue for each stream, and changes the
rest:

- A writeback is granted at once, as in the release, unless the bank has line
  data waiting for the link and three of its granted writebacks are unsent.
  That limit reserves no HOM place, and cancelled writebacks bring no data,
  so acceptance is not held back.
- A writeback whose data finds no send room (a HOM place, a link line place
  and two replay places) no longer waits at the head of the update queue. Its
  entry waits in a new send queue, served after replays and parked reads and
  ahead of updates.
- Every HOM message other than a read needs one of the three other places,
  whatever event sends it.
- The line unit takes the two line queues in turn, reads the second half of a
  started line ahead of writes, and asks for the stream in the cycle it reads
  the first half. A link line that waits for its grant while a mesh line waits
  behind it is withdrawn, at most once for each link line sent, and read
  again later.
- A bank whose link line holds up a mesh line raises a new output
  (``rdat_urgent``), and the crossbar grants those banks' link lines first.

The bank gains two ports, ``hom_read_credit`` in and ``rdat_urgent`` out, and
three queues of ``ENTRIES`` depth (parked reads, sends, held grants). Rule 9
then frees an entry only after every line it started has left, since a
withdrawn line is read again. The HOM channel keeps each bank's order only
per line.

Figures
-------

.. list-table:: Workload run, N6, seeds 1 to 8
   :header-rows: 1

   * - seeds
     - 1,000 new transactions
     - link transmit, link receive, mesh in, mesh out (cycles per 100 lines)
     - snoop latency
   * - 1, 2, 4, 5, 6, 7
     - 780
     - 300, 300, 266 to 275, 300
     - 8 to 9
   * - 3, 8
     - 780
     - 305, 305, 296, 305
     - 9

Every other run of the bench list (``TOP_TB_RUNS``) passes with N6. Seeds 1
and 3 were run again from another clean clone with the patch, and gave the
same figures.

.. list-table:: Variants, worst figure over seeds 1 to 8
   :header-rows: 1

   * - variant
     - change
     - 1,000 txn
     - link tx, link rx, mesh in, mesh out
     - bench list
   * - L
     - prototype of ``runs/throughput-5.rst``
     - stops
     - stops on seeds 2 to 8
     - four runs stop
   * - N
     - grants at once, send queue, place check on every HOM message
     - 780
     - 308, 308, 267, 307
     - ``test=ordering`` stops
   * - N2
     - line queues in turn, second half read first, stream asked a cycle early
     - 780
     - 300, 300, 266, 310
     - pass
   * - N3
     - N2 with ``rdat_urgent``
     - 780
     - 300, 300, 267, 304
     - pass
   * - N4
     - N3 with a limit of three unsent granted writebacks, always on
     - 995
     - 300, 300, 290, 301
     - pass
   * - N5
     - waiting link lines withdrawn, limit while the send queue holds an entry
     - 780
     - 300, 300, 279, 304
     - pass
   * - N6
     - N5 with the limit while the send queue or the link line queue holds one
     - 780
     - 305, 305, 296, 305
     - pass
   * - N7
     - N6, withdrawn only while the transmitter's line buffer is full
     - 780
     - 300, 322, 290, 321
     - pass
   * - N8
     - N6, granted while fewer than two lines wait for the link
     - 780
     - 303, 303, 292, 304
     - pass

On seeds 3 and 8 of N6 the writebacks enter at 296 and the transmitter runs
short of lines, so the limit holds back too many writebacks there, while N5's
looser limit keeps link transmit at 300 and loses mesh out instead. Raising
the limit was not tried, since it would tune a depth to one workload. The
withdrawal rule is the likelier place for the fix: a link line could be
withdrawn only while the transmitter already holds a line of another bank,
or the line unit could get a second output register pair, so that a waiting
link line never blocks a mesh line.

A second output register pair
------------------------------

Seed 3 of N6 was traced over the link transmitter's window (610 cycles
against 600). Every header flit carried a line, and the 10 lost cycles were
all cycles in which the next line was granted too late: the transmitter
holds two lines, and a line is ready there 5 cycles after its bank asks for
the link, so some bank must ask in nearly every cycle in which a place frees.
On seed 1 one always did. On seed 3 none did in 22 of 222 such cycles. The
grant limit left each bank about one link line there, against 2.5 on seed 1,
and a bank that had one often could not offer it, because the line unit has
one output register pair: a link line sat behind a mesh line that waited
for its mesh grant, or was withdrawn when a mesh line queued behind it.

P2 gives the line unit an output register pair for each stream. The SRAM
port reads the next line of a stream into its own pair whenever that pair is
empty, each pair asks for its own stream, and the bank's beat output is
taken from the pair last granted. The crossbar already grants a bank only
once before its second beat, so the two pairs never send at once. A waiting
link line then never blocks a mesh line, so N6's withdrawal and
``rdat_urgent`` go, and the crossbar is the release's again. The grant limit
is N5's, holding only while the bank's send queue holds an entry. The cost
is 512 flops a bank and a 256-bit two-way select on the beat output. The RTL
is ``runs/throughput-6/prototype-p2.patch``, in place of N6's.

.. list-table:: Workload run, P2, seeds 1 to 8
   :header-rows: 1

   * - seeds
     - 1,000 new transactions
     - link transmit, link receive, mesh in, mesh out
     - snoop latency
   * - 2, 8
     - 780
     - 300, 300, 249, 298
     - 8
   * - 3, 4, 5
     - 780
     - 300, 300, 278, 300
     - 8 to 9
   * - 1
     - 780
     - 300, 300, 279, 303
     - 9
   * - 6, 7
     - 780
     - 300, 300, 266, 303
     - 9

Every run of the bench list passes with P2, and seeds 1 and 3 were run again
from another clean clone with its patch, with the same figures. Seven more variants of it (its
grant limit as in N6 or left out, a mesh line read ahead of a link line, the
update event ahead of parked sends and held grants, and their combinations)
kept link transmit at 300 and mesh out at 301 to 305 on some seed. On seed 1
of P2 the read lines arrive from the link exactly every 3 cycles over the
whole window, but their latency from the link to the mesh rises from 22 to
26 cycles to 29 to 32 between about the 258th and the 276th line, and the
window ends at the 260th. A trace of each read line found no wait inside the
bank: the extra cycles build up between a DRS reaching link receive and link
receive passing its update to the bank, which covers the inbound crossbar's
beats and link receive's choice between DRS and NDR updates, and coincides
with the last writebacks' data entering from the mesh. That stage is the
next to trace.

The bank bench
--------------

The bank testbench needs the new input ``hom_read_credit`` driven. Its
drive in ``runs/throughput-6/bank-bench-drive.patch`` sets the mark from
the bench's own HOM release model, in the loop over the four destinations,
only for the link HOM destination, and no check changes. With it all 12
runs of the bank bench pass on N6 and on P2 (each run from a clean clone
with its patches). A first draft of that drive set the mark on every destination's
release, so a link acknowledgement place freed in the same cycle as a
read's HOM place cleared the read's mark. The bank's read count then stayed
at one with nothing queued, no read found a place, and 8 of the 12 runs
stopped with the update queue blocked. L, which has the same port, fails 3
of the 12 runs (``test=random``, seeds 1, 3 and 6) with the correct drive.
Those were not traced.

Not done
--------

- Four-state runs, mutants, coverage, synthesis and timing were not run, so
  neither the timing of P2's beat select nor the cell count is known. L's
  link transmitter writes its message places without the release's clock
  gates.
- The specification, the pipeline model and the message model were not
  changed. ``doc/interface.rst`` lacks the two new ports and still has the
  top free a bank's HOM places in header order, which N6 does not. The
  pipeline model needs the park, send and grant queues with their order, the
  place check on every source, the grant limit and the line unit's turns and
  withdrawal. The message model needs the HOM channel's
  per-line order, the held grant, and the send queue as a place where a
  writeback is still unsent. A review of the changed plan comes after both.

The three line-rate goals stay in ``signoff/pending`` with the release
figures.
