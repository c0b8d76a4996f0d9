throughput-7: the inbound crossbar, and the cost of prototype P2
================================================================

Prototype P2 of ``runs/throughput-6.rst`` gave 300 on both link figures on
every seed but lost up to 3 cycles per 100 lines on mesh out, between a DRS
reaching link receive and the banks. This run traced that loss to the
inbound crossbar, changed its arbitration, and measured what P2 costs in
synthesis and layout. The traces used ``$display`` lines in a scratch copy
of the top testbench; no check was changed. Every variant was built with the
simulator from the release RTL (commit a5a0ac7, RTL unchanged since
release 1.0) with the patches named below. None of it is in the design.

The cause
---------

On seed 1 of P2 the time from a DRS header's arrival at link receive to its
second beat leaving for the bank was 4 cycles for most lines, and rose to 8
to 16 cycles from the 258th line to the 276th, the end of the measured
window. In those cycles the crossbar's two inbound streams met at one bank.
The mesh's writeback beats and link receive's DRS beats visit the banks in
the same order, since the workload's reads and writebacks take consecutive
lines, and the mesh stream runs faster (279 cycles per 100 lines) until it
catches up with the link stream. From then on both offer a beat to the same
bank in most cycles. The release crossbar lets the two take turns at a bank,
and the bank's two write places are taken within a cycle or two, so both
streams wait for the bank's credits and move on together, one bank at a
time:

.. code-block:: text

   cycle  link beat (tid, half)  bank credits  clash  mesh bank
   3870   98, 0  waits          2             1      4
   3871   98, 0  sent           1             1      4
   3872   98, 1  waits          0             0      4
   3873   98, 1  waits          0             0      4
   3874   98, 1  waits          1             1      4
   3875   98, 1  sent           1             0      5
   3876   b8, 0  sent           1             1      5
   3877   b8, 1  waits          0             0      5

Link receive has no spare cycle at the line rate (three flits per DRS), so
every cycle its beats lose is lost for good, while the mesh's data has
credits to slow the mesh stop and runs below the line rate on its own.

The change
----------

The inbound arbitration lets the link beat go first where both streams meet
at a bank. A mesh beat that has waited 8 cycles goes first instead and holds
the link beats of its bank off until it is written, so that a run of home
data to one bank cannot starve the mesh. The first draft had no such limit,
and ``test=ordering`` stopped on the watchdog: in its case with home data
arriving for the writeback's bank, the DRS beats took every credit of the
bank and the writeback's data never entered. The RTL is
``runs/throughput-7/crossbar-link-first.patch`` (``patch -p1``, touching
``rtl/cpa_xbar.sv`` only; it applies with or without P2's patch).

.. list-table:: Workload run, seeds 1 to 8 (the eight seeds give the same figures unless stated)
   :header-rows: 1

   * - variant
     - 1,000 txn
     - link tx, link rx, mesh in, mesh out
     - snoop latency
     - bench list
   * - P2
     - 780
     - 300, 300, 249 to 279, 298 to 303
     - 8 to 9
     - pass
   * - P2, link beat always first
     - 780
     - 300, 300, 278, 300
     - 8 to 9
     - ``test=ordering`` stops on the watchdog
   * - P2, link beat always first, three write places in each bank
     - 780
     - 300, 300, 265, 301
     - 8 to 9
     - not run
   * - P2 with the change (D)
     - 780
     - 300, 300, 278, 300
     - 8 to 9
     - pass (``test=ordering`` in 29,765 cycles, watchdog 30,000)
   * - release with the change (R)
     - 780
     - 301, 304, 305, 298
     - 8
     - ``test=ordering`` stops on the watchdog at 30,000 cycles
   * - R, and the second beat of a waiting line first too (R2)
     - 780
     - 301, 304, 305, 298
     - 8
     - ``test=ordering`` stops on the watchdog at 30,000 cycles

D meets all six workload goals on every seed and passes every run of the
bench list, three random seeds included. On the release RTL the same change
brings mesh out from 325 to 298 and both link figures to within 4 cycles,
but mesh in, now behind the link at every shared bank, goes from 300 to 305.
The release's own loss, a read waiting for its HOM place in the request
queue, is still there. In ``test=ordering`` the writeback's send event then
comes 34 to 46 cycles after its grant where the release takes 17 to 31, the
sweep over read offsets grows with it, and the run exceeds the watchdog.
R2 (``runs/throughput-7/crossbar-link-first-line.patch``) lets the second
beat of a line whose first beat waited go first too; it shortens that to 34
to 39 cycles, which is not enough. Neither was traced further.

What P2 costs
-------------

P2 with the project's flow (synthesis, bank floorplan to global route at
four threads, and top synthesis against a bank view written from the bank's
global route; the release's figures were made again the same way and agreed
with the records):

.. list-table:: Bank and top, release against P2
   :header-rows: 1

   * - figure
     - release
     - P2
   * - bank cells at synthesis
     - 11,344
     - 14,218
   * - bank flip-flops
     - 3,707
     - 4,888 (output pair +526, park, send and grant queues +528, line queues +103)
   * - bank standard-cell area at synthesis
     -
     - +31.6%
   * - bank utilization at the floorplan (the plan's 54% within 2 points)
     - 55.0%
     - 71.9%
   * - bank WNS at global route
     - +18.8 ps
     - +61.3 ps (the beat select's worst at placement, +72.5 ps at global route)
   * - bank tracks over the reserve at global route
     - 17
     - 43
   * - top cells at synthesis (the size check's bar is 48,000)
     - 45,255
     - 51,118

P2 therefore does not fit the locked bank outline, and its link transmitter
(two HOM queues per bank with the per-line order check, mostly selects)
takes the top over the size bar. The added top cells are 3,204 AO32, 992
inverters and smaller selects. The beat select costs the top's ``rdat_data``
paths 55 ps, timed on the release top layout with P2's bank view; neither
level of P2 was routed to the end.

Weaknesses of P2
----------------

Writing P2 into the specification found these points in its RTL. None is
seen by the bench's workload, and each needs a fix or a rule before P2, or
a cheaper successor, goes in:

- The count of granted, unsent writebacks is 3 bits wide, while a bank can
  hold up to 30 of them while its send queue is empty; past 7 it wraps and
  the bank grants beyond its limit of three.
- A DRS for a parked read, and line data or a cancel for a writeback whose
  grant is held back, are taken as valid instead of being dropped and
  flagged as unexpected (interface rule 7); after such a cancel the held
  grant is later sent for a freed entry. Each needs a protocol fault of the
  home or a caching agent.
- The bank counts the first four HOM credits after reset as empty places and
  ignores their read mark. A read leaving before the top has returned all
  four would leave the bank's read count at one until reset; only the
  present round-trip time rules it out.
- The bank relies on the crossbar never granting both of its streams in one
  cycle and never granting before the cycle after a request rises, and checks
  neither.
- The four-state bank testbench leaves the new input ``hom_read_credit``
  unconnected.
- On P2 the four-state and the Verilator runs of the top bench give slightly
  different workload figures (mesh in and out 278 and 300 against 279 and
  303), where the release gives the same. Not traced.

Not done
--------

- The pipeline and message models and the specification were changed for
  P2 and kept as patches beside this record
  (``prototype-p2-models.patch``, ``prototype-p2-specification.patch``,
  each ``patch -p1`` on this commit), not in the design, since P2 does not
  fit. With the models patch, ``make model MODEL_THREADS=4`` ran for 40
  minutes and passed: its five pass runs within their 300 s limit, and its
  26 negative runs, seven of them new (a non-read HOM message sent without a
  non-read place, a writeback waiting in the send queue taken as sent, a
  parked read not checked again when it leaves its queue, the link taking a
  line's messages out of order, and a grant that keeps a HOM place, which
  deadlocks as prototype L did), each stopped on its named check. The full
  pipeline size (two lines, two open snoops per line) passes with 1,624,087
  states in 418 s, past the limit, so it is not in the target. The models do
  not cover the two output pairs, the link line place in the send room, or
  the grant limit of three. A review of the changed plan was not made.
- Four-state runs, mutants, coverage and layout were not run on D or R.
- A cheaper form of P2 with the changed crossbar is the next step: the
  park, send and grant queues as one flag per entry, no second output pair,
  and a per-line order check on fewer bits of the line in the link
  transmitter.

The three line-rate goals stay in ``signoff/pending`` with the release
figures.
