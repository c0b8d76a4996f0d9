throughput-5: why the link runs below the line rate, and thirteen more attempts
===============================================================================

This run traces the link transmitter cycle by cycle in the line-rate part of
the workload run (``test=workload``, seed 1, the default) on the RTL of release
1.0, finds the cause of the 13 lost cycles per 100 lines, and tries thirteen
changes aimed at it. The goal is at most 300 cycles per 100 lines on each of
link transmit, link receive, mesh in and mesh out.

The traces and variants were built in a scratch copy of ``rtl/`` and ``tb/``
with ``$display`` lines added behind plusargs. The design was not changed.
Of the variant sources only the RTL of L, the last, is kept, as
``runs/throughput-5/prototype-l.patch`` against the RTL of release 1.0.

Where the cycles go
-------------------

The measured window holds the transmit flits between the 60th and the 260th
writeback line, 626 cycles where 600 are the goal.

.. list-table:: Link transmit flits in the window, seed 1
   :header-rows: 1

   * - flit
     - cycles
   * - data flit
     - 400
   * - header flit, a writeback and a read
     - 184
   * - header flit, a writeback alone
     - 16
   * - header flit, two reads
     - 8
   * - header flit, one read
     - 3
   * - idle, held for a granted line still on its way
     - 13
   * - idle, nothing to send
     - 2

Each writeback needs its header and two data flits, so the link can only
reach 300 if a writeback line is ready at every header flit. The 26 lost
cycles are all cycles in which no writeback line was ready. A read pair or a
lone read was sent in 11 of them, and the writebacks that came later then
went without a read.

The writeback lines run dry because of how requests enter the banks. Over the
window only 52 of the 240 request entries are in use on average (35 to 80),
so entries never limit. The request queue of a bank is blocked instead: in
4,285 of the 5,008 bank cycles its head is a read that waits for the bank's
one read place in the link transmitter's HOM queue (``BANK_HOM_READ_SLOTS``).
The writebacks behind that read wait with it. A writeback is therefore taken
only after a read ahead of it has left on the link, and its line reaches the
link transmitter 20 to 30 cycles later, after the grant, the mesh data, the
bank's update and the line read. The writeback supply follows the read
departures, which follow the writeback supply. That loop has no slack at the
line rate, so every gap (a late line, a header flit without a writeback)
comes round again and is never made up.

Attempts
--------

Each variant was run on seeds 1 to 8. Seeds give only two or three distinct
results, because the offered traffic of this part of the run is fixed and
only the bank mapping of fresh lines is drawn.

.. list-table:: Link transmit, link receive, mesh in, mesh out (cycles per 100 lines), worst and mean over seeds 1 to 8
   :header-rows: 1

   * - variant
     - seed 1
     - worst
     - mean
   * - release 1.0
     - 313, 313, 300, 325
     - 313, 313, 319, 325
     - 306.5, 308.0, 307.4, 310.0
   * - A: no read leaves without a writeback while a writeback is queued and no line is granted
     - 305, 307, 308, 305
     - 310, 310, 315, 309
     - 306.4, 307.1, 311.4, 306.0
   * - B: A, and two read places a bank
     - 301, 309, 304, 308
     - 303, 315, 308, 332
     - 302.0, 312.3, 298.0, 317.8
   * - C: A, six HOM places a bank with three for reads
     - 304, 310, 281, 358
     - 305, 356, 281, 380
     - 304.3, 322.8, 277.8, 356.8
   * - D: A, and the two buffered lines taken in any order
     - 305, 307, 308, 305
     - 307, 309, 311, 308
     - 304.5, 305.8, 309.5, 304.6
   * - E: B, and the crossbar grants first the lines of banks whose next header flit can take them
     - 310, 319, 307, 326
     - 310, 319, 308, 326
     - 306.0, 315.0, 304.9, 319.8
   * - F: A, and the crossbar order of E, with one read place
     - 307, 309, 311, 308
     - 307, 309, 311, 308
     - 306.3, 308.0, 310.6, 307.0

A removes the read pairs that went out just before a line arrived, and brings
the worst figures down on all four, but seed 1 (the sign-off bench) moves
from 313, 313, 300, 325 to 305, 307, 308, 305: three goals missed become four.
B and C let reads run ahead, so that writebacks are taken sooner. The
transmit side comes close (301 to 305), but reads then reach the home in
bursts, answers come back without writeback completions to pair with, and
link receive and mesh out fall further behind. D, E and F make the line
order follow the header order, and change little, since the lines are not what is
missing. D with the queue sizes of C also failed a data check in the mixed
traffic on seed 2, so the any-order buffer has a fault at that depth; it was
not pursued.

A prototype of the change it points to
--------------------------------------

The loop points at the request path: a read that waits for its HOM place
holds up the writebacks behind it. Two further variants were built to test
that, in the same scratch copy:

- G: a read that finds no read place takes its entry at once and waits in a
  bank queue of its own (``ENTRIES`` deep), which is served after replays and
  ahead of updates and new requests whenever a read place frees. Other HOM
  messages keep to three of the four places, so that reads always find one.
  The link transmitter keeps each bank's reads and its other HOM messages in
  two queues, pairs a writeback with a read from any bank, holds a message
  while a message of the same line that came earlier waits in the bank's
  other queue, and returns a read place with a mark of its own (a new bank
  input). The first build without that line check failed the bench: a read
  released by a writeback's send event overtook the writeback, so the order
  of the bank's single HOM queue is what carries rule 4 today.
- H and I: G with two of five and three of six places for reads.

.. list-table:: Link transmit, link receive, mesh in, mesh out (cycles per 100 lines)
   :header-rows: 1

   * - variant
     - seed 1
     - worst over seeds 1 to 8
   * - G
     - 300, 310, 273, 357
     - 300, 338, 286, 358
   * - H
     - 300, 324, 285, 345
     - 301, 324, 290, 357
   * - I
     - 300, 320, 283, 353
     - 301, 320, 290, 357

Every run of G passed the bench, and link transmit holds 300 on all eight
seeds for the first time, with writebacks now entering at 265 to 290. The
loss moves to the receive side. Writebacks are now taken faster than the link
sends them, and the backlog gathers inside the banks: a writeback whose data
has arrived waits at the head of its bank's update queue for a HOM place or
a line place, and the DRS and ``NDR_WB_DONE`` updates from the link wait
behind it. In G (seed 3) the bank's update event was held for want of a line
place in 2,241 bank cycles of the line-rate part, against 250 in release 1.0
(seed 1). The link receiver cannot pass its updates on, keeps its slots, and
returns no credits.

- J: G with a line queue for each stream in the bank, the mesh's first. Link
  transmit 301 to 305, link receive 333 to 381, mesh in 279 to 292, mesh out
  348 to 389, all runs passing. The line places no longer hold the updates
  back, but the HOM places do.

The link peer of the testbench was traced in G and J (seed 3): at the header
flits of the line-rate part it had a DRS queued but no DRS credit, and an
``NDR_WB_DONE`` queued but no NDR credit, in 66 cycles of 478 in G and 135
of 554 in J.

Two more variants test the third part that this points to, writeback grants
held back while the bank's HOM places are taken. A writeback is granted only
while the bank's other HOM messages, its granted writebacks not yet sent and
those in flight leave a place free, so that its data never waits for one; a
writeback that finds none takes its entry and waits, ungranted, in a bank
queue of its own.

- K: G with that grant rule.
- L: K with a line queue for each stream, as in J.

Both stop in the mixed traffic with snoops at the start of the workload run
(``mixed traffic did not complete``, with snoops left open), so the line-rate
part was run alone behind a plusarg of the scratch testbench that leaves the
mixed traffic out, and its figures printed as soon as they were measured.

.. list-table:: Link transmit, link receive, mesh in, mesh out (cycles per 100 lines), mixed traffic left out
   :header-rows: 1

   * - variant
     - seeds 1 to 8
     - rest of the run
   * - K
     - 300, 300, 286, 303 on every seed
     - 1,000 new transactions not taken within 5,000 cycles
   * - L
     - 300, 300, 296, 300 on every seed
     - 1,000 new transactions not taken within 5,000 cycles

With the mixed traffic left out, the eight seeds give the same figures, since
the bank mapping of fresh lines is then drawn alike. L meets all four goals
in the line-rate part. It also shows what the grant rule still lacks: it
stops the mixed traffic with snoops, and it holds back the writebacks of the
acceptance part, which the caching agents cancel at the grant, so that fewer
than 1,000 transactions are taken in 5,000 cycles where release 1.0 takes
them in 780.

The acceptance stall of L was traced on seed 1: all 32 entries of every bank
were taken, and in each bank a snoop response that waited for a HOM place sat
at the head of the update queue, with the cancels that would free the places
held for granted writebacks behind it. One more variant, M, grants a writeback
only while two places stay free, so that snoop responses always find one. On
the whole workload run it gives 300, 300, 300, 300 and passes on seeds 2, 7
and 8, but takes 1,002 cycles for 1,000 new transactions (goal 1,000,
release 1.0 780), gives 496 to 500 on seed 1, and stops in the line-rate
part on seeds 3 to 6. M is L's patch with that bound lowered by one.

Conclusion
----------

The writeback backlog has to wait somewhere that blocks nothing. In release
1.0 it waits outside the agent, because reads throttle the request queue,
and the loop that makes costs the line rate. Parking reads (G) frees the
request queue and holds link transmit at 300, but the backlog then waits in
the banks' update queues, ahead of the link's completions. Holding back the
grants (K) moves it into ungranted entries, and a line queue for each stream
(L) then meets all four goals in the line-rate part. The changes of L are
four: reads parked in their entries, a link transmitter that keeps each
bank's reads and other HOM messages apart and pairs a writeback with any
bank's read while keeping each line's order, writeback grants held back
while the bank's HOM places are taken, and a bank line queue for each
stream. The grant rule still stops the mixed traffic and slows acceptance, and
bounding it more tightly (M) trades one stall for others.
These changes alter the bank pipeline's stalls, its ports and the order
rules of the HOM queue, so they need the pipeline model, the message model's
order check and a review of the plan before the RTL, which is where the two
faults of L are to be found. None of them is in the design, and the three
goals stay in ``signoff/pending`` with the release figures.
