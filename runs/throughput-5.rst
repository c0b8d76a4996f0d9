throughput-5: why the link runs below the line rate, and eight more attempts
============================================================================

This run traces the link transmitter cycle by cycle in the line-rate part of
the workload run (``test=workload``, seed 1, the default) on the RTL of release
1.0, finds the cause of the 13 lost cycles per 100 lines, and tries eight
changes aimed at it. The goal is at most 300 cycles per 100 lines on each of
link transmit, link receive, mesh in and mesh out.

The traces and variants were built in a scratch copy of ``rtl/`` and ``tb/``
with ``$display`` lines added behind plusargs. None of the variant sources is
kept, and the design was not changed.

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
loss moves to the bank's line port. Each bank reads its lines through one
queue in header order (``LINE_QUEUE_DEPTH`` places), and a writeback line
that waits there for the link transmitter's line buffer blocks the read data
behind it that is bound for the mesh. Updates that need a line place then
wait: in G (seed 3) the bank's update event was held for want of a line
place in 2,241 bank cycles of the line-rate part, against 250 in release 1.0
(seed 1). A
DRS that cannot be delivered keeps its receive slot and credit, so link
receive and mesh out fall behind, and more read places change nothing.

Conclusion
----------

Three changes together are needed, as far as these runs show: reads parked
in their entries instead of in the request queue, a link transmitter that
pairs a writeback with any bank's read while keeping each line's order, and
a bank line port with a queue for each stream, so that writeback lines
waiting for the link never hold up the mesh's read data. The first two were
measured here; the third was not built. They change the bank pipeline's
stalls, its ports and the order rules of the HOM queue, so they need the
pipeline model, the message model's order check and a review of the plan
before the RTL, and they were not started in the design. The three goals
stay in ``signoff/pending`` with the release figures.
