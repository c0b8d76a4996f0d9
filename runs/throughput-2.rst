throughput-2: a bank's two oldest HOM messages in one header flit
==================================================================

This run follows throughput-1 on the four line figures of the workload run
(``make sim``, run ``test=workload``), with 320 reads of new lines and 320
writebacks offered alternately on ``mesh_in_req``. The goal is still at most
300 cycles per 100 lines in each direction, which leaves no spare cycle on
``link_tx``, ``link_rx`` or ``mesh_out_rsp`` between the 60th and the 260th
line.

Measurement
-----------

A traced copy of the top testbench, not kept in the repository, logged the
link transmitter, the mesh RSP channel, the bank pipelines' waiting events
and header credits, and the link peer's credits in every cycle of the phase.
For the default seed it gave the following, each in the window of its own
figure.

.. list-table::
   :header-rows: 1

   * - channel
     - window
     - cycles not carrying the measured lines, and why
   * - ``link_tx``
     - 652 cycles for 200 writeback lines
     - 36 header flits without data, most of them while the next line was
       already buffered but its writeback header waited behind a read in its
       bank's HOM queue, and 18 idle cycles while a granted line was on its way
   * - ``mesh_out_rsp``
     - 663 cycles
     - 53 idle cycles, each with credits and all eight RSP queues empty
   * - ``link_rx``
     - 652 cycles
     - 182 cycles in which the peer held a DRS but had no DRS credit, giving 30
       header flits without a DRS and 22 idle cycles

At the 53 idle cycles of ``mesh_out_rsp`` the banks held 282 waiting requests
and 202 waiting updates (counted once a cycle and bank) for want of a HOM
place. A read at the head of a bank's request queue that has no HOM place
holds up the writebacks behind it, so grants stop, and a writeback's line-done
update that has no HOM place holds up the DRS updates behind it. The DRS
credit loop, from the DRS header flit to the credit back at the peer, took
9.4 cycles on average and more than 12 cycles for 42 of the 200 lines, where
four credits allow 12 at a line every three cycles.

The bench does not limit the offered load. The directed reads and writebacks
do not count against the caching agents' ``agent_limit``, and 468 of the 640
requests were still queued at the mesh stop when the window opened. The mesh
stop returns every credit in the cycle after its use, the homes answer at
once, and the link peer never ran out of HOM credits in a cycle where the
transmitter had a header to send.

Change
------

Each bank's HOM queue in the link transmitter is now a shift queue that shows
its two oldest messages. A header flit may carry both of them, in queue order,
so a bank's order is kept:

- when the buffered line belongs to the second message and the first is a
  read, the read takes slot 0 and the writeback slot 1,
- when the buffered line belongs to the first message, or when no line is
  there, and no other bank has a message for slot 1.

``LINK_DRS_CREDITS`` rises from 4 to 6, with two more DRS receive slots of a
line each at the top (about 1,080 flip-flops). The slot pointers of link
receive now wrap at the slot count. ``BANK_MSG_SLOTS`` stays at 2, so the
bank and its ports are unchanged.

Results
-------

.. list-table:: Link transmit, link receive, mesh in, mesh out (cycles per 100 lines)
   :header-rows: 1

   * - seed
     - before
     - after
   * - 1 (default)
     - 326, 326, 322, 331
     - 308, 310, 308, 309
   * - 2
     - 319, 335, 323, 333
     - 310, 307, 305, 318
   * - 3
     - 319, 335, 323, 333
     - 310, 307, 305, 318
   * - 4
     - 323, 327, 324, 325
     - 306, 307, 308, 306
   * - 5
     - 319, 335, 323, 333
     - 310, 307, 305, 318
   * - 6
     - 315, 321, 310, 329
     - 326, 315, 317, 316
   * - 7
     - 324, 331, 328, 331
     - 326, 315, 317, 316
   * - 8
     - 309, 323, 303, 339
     - 310, 307, 305, 318
   * - mean
     - 319, 329, 320, 332
     - 313, 309, 309, 315

Several seeds give the same figures, so the eight seeds hold six different
cases before the change and four after it. ``cycles_per_1000_txn`` stayed at
780 and ``snoop_latency_cycles`` at 8 or 9 on every seed. ``make sim`` passed
12 of 12 runs and ``make sim-bank`` passed 12 of 12.

Other attempts, each as the mean of seeds 1 to 6 (seeds 1 to 3 for the first):

.. list-table::
   :header-rows: 1

   * - change
     - link transmit, link receive, mesh in, mesh out
   * - ``BANK_MSG_SLOTS`` 4, nothing else
     - 311, 333, 307, 339
   * - two messages of one bank a flit, ``LINK_DRS_CREDITS`` 4
     - 315, 317, 314, 316
   * - the same with ``BANK_MSG_SLOTS`` 4
     - 303, 330, 294, 337
   * - two messages a flit, ``LINK_DRS_CREDITS`` 6 (kept)
     - 312, 309, 308, 314
   * - the kept change with ``BANK_MSG_SLOTS`` 4
     - 310, 319, 304, 345
   * - the kept change, with mesh ingress holding a line-done update while its bank's HOM queue is full
     - 314, 311, 310, 311
   * - the same with ``BANK_MSG_SLOTS`` 4
     - 316, 308, 307, 319
   * - the kept change, sending reads alone instead of waiting for a granted line
     - 316, 312, 313, 309
   * - the kept change, taking messages from full HOM queues first
     - 321, 316, 318, 319

Deeper header queues move the loss rather than remove it. With four HOM
places the transmitter comes within 3 to 4 cycles of the goal, but reads then
fill the HOM queues, the line-done updates wait behind them, and the DRS
credit loop stretches, so the read figures fall to 330 and worse.

What remains
------------

With the kept change the transmitter still loses cycles when no writeback
line is buffered at a header turn: 14 idle cycles and 5 header flits without
data in 617 cycles for the default seed, and 41 idle cycles and 13 such flits
in 652 cycles for seed 6, which is worse than before on that seed. In those
cycles ``mesh_out_rsp`` is idle too (15 and 36 cycles), again with banks
waiting for HOM places. Every bank event that needs
a HOM place shares two places with the reads of that bank, so the writeback
stream stalls whenever the reads get ahead. A fix would need reads and
messages with data to stop sharing those places: a HOM place kept for
messages with data, which changes the bank's admission, or a top queue in
which a bank's reads may pass its writebacks, which changes the documented
order of one bank's messages. Neither was tried.

Not checked
-----------

The four-state runs (``make sim-four-state``) passed 12 of 12 with the same
figures. The change was not synthesized, so the top's added area is an
estimate, and the timing of the second-message select into the flit register
is unchecked. The sign-off bench and its mutants were not run.

Second round: a share of the HOM places for reads
-------------------------------------------------

With every HOM place open to reads, the reads of a bank took both places
whenever they got ahead, and the writeback sends, line-done updates and
snoop responses behind them waited. Four places shared without a rule (the
attempts above) only let more reads wait in them. The second round keeps the
link transmitter of the first and changes the bank's admission instead.

Change
~~~~~~

Each bank's link HOM queue at the top now has ``BANK_HOM_SLOTS`` (4) places,
and the bank sends a read (new or replayed) only while fewer than
``BANK_HOM_READ_SLOTS`` (1) of them hold reads. The other destinations keep
``BANK_MSG_SLOTS`` (2). The bank learns the kind of each freed place from a
four-bit copy of its HOM queue, shifted on each credit, because the top frees
the places of one bank in order. The bank's ports are unchanged. It gains 19
flip-flops (the copy, its counters, a need bit in S1 and S2, and one more bit
in each header credit counter), and the top gains two HOM places a bank,
about 1,200 flip-flops with their acknowledgement counts.

The bank testbench follows the specification: its model of the top now has
four link HOM places freed in order, and it fails when a read takes a place
while ``BANK_HOM_READ_SLOTS`` reads hold places. A bank that ignores the share
failed that check on ``test=random,seed=1``::

    BENCH ERROR step 766: a read takes a link HOM place while 2 reads hold places

Measurement
~~~~~~~~~~~

The traced bench of the first round, run on seed 1, shows what the share
changed on the receive side. With a share of two reads of four places, link
beats waited for a bank's write credits in 144 of 628 cycles, the DRS credit
loop took 12.2 cycles on average, and the peer held a DRS without a DRS credit
in 123 cycles. With a share of one read, the reads of the banks spread over
more banks, link beats waited in 31 of 607 cycles, the loop took 6.3 cycles on
average (at most 10), and the peer never waited for a DRS credit.

The transmitter is now busy in 600 of 601 cycles of its window: 399 data
flits, 198 writeback header flits that also carry a read or a response, one
writeback header alone and two header flits without data. ``mesh_out_rsp`` is
idle in 3 of 599 cycles. Each read needs one RSP header and each writeback two
(grant and completion), so at one line every three cycles in each direction
this channel has no spare cycle, and the four figures cannot go below 300
together on this workload. What is left is where the window of one figure
catches more of the other stream's headers.

Results
~~~~~~~

.. list-table:: Link transmit, link receive, mesh in, mesh out (cycles per 100 lines)
   :header-rows: 1

   * - seed
     - first round
     - second round
   * - 1 (default)
     - 308, 310, 308, 309
     - 300, 303, 304, 299
   * - 2
     - 310, 307, 305, 318
     - 300, 304, 306, 299
   * - 3
     - 310, 307, 305, 318
     - 300, 306, 306, 302
   * - 4
     - 306, 307, 308, 306
     - 300, 304, 306, 299
   * - 5
     - 310, 307, 305, 318
     - 300, 303, 304, 299
   * - 6
     - 326, 315, 317, 316
     - 300, 306, 306, 302
   * - 7
     - 326, 315, 317, 316
     - 300, 304, 306, 299
   * - 8
     - 310, 307, 305, 318
     - 300, 306, 306, 302
   * - mean
     - 313.2, 309.4, 308.8, 314.9
     - 300.0, 304.5, 305.5, 300.1

``cycles_per_1000_txn`` stayed at 780 and ``snoop_latency_cycles`` at 8 on
every seed.

Other attempts, each as the mean of seeds 1 to 8:

.. list-table::
   :header-rows: 1

   * - HOM places, read share, other change
     - link transmit, link receive, mesh in, mesh out
   * - 4, 2
     - 301, 306, 294, 311
   * - 3, 2
     - 303, 309, 303, 305
   * - 4, 3
     - 304, 320, 294, 332
   * - 5, 3
     - 308, 319, 292, 335
   * - 4, 1 (kept)
     - 300, 305, 306, 300
   * - 3, 1
     - 302, 307, 306, 302
   * - 4, 2, a writeback may leave the request queue ahead of a read that has no HOM place
     - 303, 316, 299, 324
   * - 4, 1, the same
     - 306, 320, 317, 314
   * - 4, 2, ``mesh_out_rsp`` takes read completions first
     - 302, 308, 298, 318
   * - 4, 2, mesh and link beats for one bank take turns by line, not by beat
     - 302, 307, 304, 312
   * - 4, 2, link beats first when both streams meet at a bank
     - 303, 307, 312, 303

A share of two reads left the transmitter at 301 but let two reads of one
bank come back close together, and their DRS lines then waited for the same
bank's write credits. Giving reads more places made this worse, and letting a
writeback pass a waiting read, or favoring reads on ``mesh_out_rsp``, moved the
loss from one figure to another. Both streams share ``mesh_out_rsp``, so any
change that speeds one of them slows the other.

Checks
~~~~~~

``make sim`` passed 12 of 12 runs, with 300, 303, 304 and 299 for the default
seed. ``make sim-bank`` and ``make sim-bank-verilator`` passed 12 of 12 each,
and ``make sim-four-state`` passed 12 of 12 with the same figures.

The bank alone was synthesized before and after the change, with the team's
script at the slow corner::

    before: 10903 cells, 3680 of them registers, area 3439.8; the clock of 1111 ps is met with 0 ps to spare
    after:  11081 cells, 3698 of them registers, area 3455.6; the clock of 1111 ps is missed by 3 ps

The area grows by 0.5%. The 3 ps are on the path from the
``rdat_request[1]`` register to its port, which the change does not touch
and which met with 0.2 ps to spare before. None of the new logic is on the
worst paths.

Not checked
~~~~~~~~~~~

The top was not synthesized, so its added 1,200 flip-flops are an estimate,
and the bank was not placed, so its utilization against the 54% target is
unchecked. The pipeline model of the bank has one place in each output queue,
so it does not cover the read share. The sign-off bench, its mutants and
coverage were not run. Mesh in and link receive remain at 303 to 306 cycles
per 100 lines on every seed, and link transmit and mesh out at 299 to 302.

Layout
~~~~~~

The second round was built to GDS at both levels and run through the whole
sign-off (``runs/signoff-2.rst``). Synthesis gave the bank 11,079 cells with
3,698 flip-flops and the top 45,259 cells, against 10,901 and 37,990 before
the change. The bank's utilization at the floorplan rose from 53.9% to 54.4%,
within the 2 points that the floorplan check allows.
