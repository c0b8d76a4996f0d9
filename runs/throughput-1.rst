throughput-1: line rates with reads and writebacks together
===========================================================

The workload run of the top testbench (``make sim``, run ``test=workload``)
measures the four line figures between the 60th and the 260th line of each
direction, with 320 reads of new lines and 320 writebacks of modified lines
offered alternately on ``mesh_in_req``, the homes answering at once and every
credit returned in the cycle after its use. The specification's goal is at
most 300 cycles per 100 lines in each direction.

Cause
-----

With as many reads as writebacks the goal leaves no spare cycle on two
channels. On the link transmit side a writeback takes three flits, and each
read needs a slot and an acknowledgement field in a writeback's header flit,
so every read whose HOM request is not ready when a writeback's header
leaves costs a flit. In the middle of the phase ``link_tx`` is busy in about
98% of cycles: in 488 cycles it sent 152 writeback lines, 23 header flits
without data and 34 writeback header flits whose second slot found no read.
``mesh_out_rsp`` carries one header for each read and two for each writeback
(grant and completion), so this mix needs it in every cycle, and it runs at
about 93%. The DRS credit loop (a DRS header flit at ``link_rx`` to its
credit pulse) averaged 10 cycles and reached 23, against 12 at most for a
line every three cycles with four DRS credits.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - attempt
     - change
     - link transmit, link receive, mesh in, mesh out
   * - before
     -
     - 312 to 320, 318 to 327, 314 to 323, 315 to 322 over the seeds tried (no mean taken)
   * - 1, kept
     - a streamed DRS frees its receive place at once, with its update in a queue of its own, and each credit pulse leaves in the cycle its place frees (credit loop 7.3 cycles on average)
     - 326, 332, 321, 356 (mean of six seeds)
   * - 2, dropped
     - hold a lone HOM read request for a cycle while a writeback line is offered, to share its header flit
     - 331, 327, 333, 339 (mean of six seeds)
   * - 3, kept
     - return each bank's header places to the bank in the cycle the header leaves
     - 322, 328, 320, 332 (mean of six seeds)

The means of attempts 1 to 3 come from one set of six seeds; the first row
comes from single runs of other seeds, so it is not comparable with them.

A mix of reads and dirty snoop responses, which needs no writeback grant or
completion on ``mesh_out_rsp``, ran at 306, 300, 265 and 300 cycles per 100
lines in a separate bench of the RTL's own, which shows where the
bottleneck lies.

Outcome
-------

The four figures stay above the goal and are listed as open items with the
default seed's figures of the last sign-off bench run. A fix would need
more header places per bank for the mesh RSP and link HOM destinations (a
package and bank change) or a reorder window in the link transmitter; neither
was tried.
