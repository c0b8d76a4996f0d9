throughput-8: a line-rate variant within the top's size bar
===========================================================

Prototype P2 with the link-first crossbar of ``runs/throughput-7.rst`` met
all six workload goals on every seed but added 31% standard-cell area to the
bank and took the top over the size check's 48,000 cells. This run cut it
down, variant by variant, to V17, which keeps the figures at about the
release's flip-flop count. Each variant was built with the simulator from
the release RTL (commit a5a0ac7) with P2's patch, the bank bench's drive of
the read-credit input and the crossbar of ``runs/throughput-7.rst``, and was
synthesized with the project's bank and top synthesis at four threads (the
top against a bank view from P2's global route, which gives the release
45,290 cells where its own routed view gives 45,255). V17's RTL and bench
changes are ``runs/throughput-8/variant-v17.patch`` (``patch -p1`` on this
commit). None of it is in the design.

The variant
-----------

V17 keeps P2's rules and the changed crossbar, and changes how they are
built:

- P2's park, send and grant queues (32 places each) are gone. A waiting
  entry is known by status bits it already has: a parked read by its kind
  and ``unsent``, which reads do not otherwise use; a writeback whose grant
  is held by ``waiting``, which writebacks do not otherwise use, since they
  never join a chain; a parked send, as in P2, by ``unsent`` and
  ``data_seen``. One waiting entry is offered a cycle from a register, found
  by a round-robin search, and waits while the replay queue holds an entry,
  since both read the line through one select.
- A new writeback is held without its grant while the bank has a parked send
  or a queued link line and three of its granted writebacks are unsent (N6's
  limit).
- Each stream has a buffer for the low half of its line only. The high half
  is read from the line memory in the cycle the grant is taken, and the
  entry is freed then. The data flops are the release's 512.
- The line queues are 3 deep for each stream, and the link queue holds only
  the entry.
- In the link transmitter the message places are written under clock gates
  again, the per-line order check compares 8 line bits (a false match only
  delays a message until the older one has left), each queued message
  carries a mark for every older message of its line in the other queue
  instead of a count and a second set of comparators, and the header flit's
  second slot takes only reads.

.. list-table:: Workload run and cost, seeds 1 to 8
   :header-rows: 1

   * - variant
     - link tx, link rx, mesh in, mesh out
     - bench list
     - bank cells, flip-flops, standard-cell area (um2)
     - top cells
   * - release
     - 313, 313, 300, 325 (seed 1)
     - pass
     - 11,344, 3,707, 1,879.5
     - 45,290
   * - P2 with the crossbar
     - 300, 300, 278, 300
     - pass
     - 14,218, 4,888, 2,455.4
     - 51,231
   * - queues as status bits, one output pair
     - 300, 300, 266, 301 to 302
     - ``test=ordering`` over its cycle limit
     - 11,656, 3,740, 1,951.5
     - 47,076
   * - the same, with P2's two full output pairs
     - 300, 300, 278, 299 to 300
     - pass
     - 13,520, 4,362, 2,251.9
     - 46,858
   * - low-half buffers only, high half read at the grant, N6's limit
     - 300, 300, 273 to 283, 299 to 300
     - pass
     - 11,947, 3,848, 2,009.5
     - 46,858
   * - no buffers, both halves read after the grant
     - 300 to 301, 300 to 301, 265 to 304, 301
     - ``test=ordering`` over its cycle limit
     - 10,962, 3,495, 1,838.8
     - 46,858
   * - V17: low-half buffers, link queue of entries, line queues of 3
     - 300, 300, 273 to 283, 299 to 300
     - pass
     - 11,503, 3,716, 1,942.0
     - 46,858

Every variant took 1,000 new transactions in 780 cycles with a snoop latency
of 8 to 9 cycles. Every ``test=ordering`` failure above is the run's own
limit of 30,000 cycles, not a stall or a failed check: its sweeps of a read
after a writeback's grant, with home data arriving for the writeback's bank,
run longer when a bank's lines take longer to leave. V17 takes 29,847 cycles
there, P2 with the crossbar 29,765 and the release 28,468.

On V17 all 12 runs of the top bench pass with the simulator and in four
states, all 12 runs of the bank bench pass in both, and the four-state reset
check passes with the new input tied low. The four-state workload run gives
mesh in 283 on seed 1 where the simulator gives 273, as it did for P2; this
was not traced.

The cost
--------

V17's top (46,858 cells at synthesis) is under the size bar. Its bank adds
3.3% standard-cell area; synthesis maps the 256-bit selects differently after
small unrelated changes, so the figure is better read as 3 to 5%. At the
floorplan that is 56.9% of the bank's 3,415 um2 of rows in the locked
outline, where the plan's utilization of 54% within 2 points allows 1,912
um2 of cells. Synthesis estimates the beat select (the stream last granted
to the ``rdat_*`` outputs) 100 ps short, the path that came to +72.5 ps at
P2's global route.

Layout
------

V17 was then taken through the whole flow at four threads, the bank and then
the top to their final routes, from a clean clone with its patch and the
release's flow, settings and constraints. Both levels close:

.. list-table:: V17 in layout against the release
   :header-rows: 1

   * - figure
     - bank, release
     - bank, V17
     - top, release
     - top, V17
   * - utilization at the floorplan
     - 55.0%
     - 56.9% (the floorplan check fails)
     - 18.0%
     - 18.2%
   * - setup at global route, slow
     - +18.8 ps
     - +14.0 ps
     - +47.9 ps
     - +22.6 ps
   * - final setup (slow) and hold (fast)
     - +26.2, +8.6 ps
     - +20.7, +8.6 ps
     - +51.1, +8.8 ps
     - +36.6, +9.9 ps
   * - tracks over the reserve at global route, seed 1
     - 17
     - 18
     - 90
     - 120
   * - the same, seeds 2 to 4 (bank) or 2 and 3 (top)
     - 21, 18, 9
     - 10, 20, 13
     - 102, 1,810
     - 95, 139
   * - detailed route violations
     - 0
     - 0
     - 0
     - 0
   * - hold cells (share of cell area)
     - 1,442 (4.47%)
     - 1,242 (3.69%)
     - 2,959 (1.95%)
     - 2,579 (1.71%)

Flat timing over both levels gives +28.8 ps setup and +8.6 ps hold, against
the release's +48.5 and +8.6 ps. Neither ECO found a miss. The beat select,
which synthesis estimated 101 ps short, comes to +55.9 ps at the bank's
global route and +62.8 ps at its final route; the bank's worst path at
placement is the new round-robin search into the offer register (29 gates),
and from the clock tree on it is the release's own. The overflow lies where
the release's does, and its counts are within the seeds' spread. The one
miss is the floorplan check: the bank's 1,942 um2 of cells at synthesis
against the 1,912 um2 that 54% within 2 points allows, a figure that no
layout setting moves. The sign-off command, the GDS and the hand-off views
were not run on V17.

Review
------

V17's specification (``runs/throughput-8/variant-v17-specification.patch``,
on this commit, with P2's changes included) was written from its RTL and
then reviewed against the
requirements, the protocol documents and the RTL, case by case. Two bank
testbenches with a stand-in top drove the V17 bank for the cases marked
simulated; they are kept as ``runs/throughput-8/review_bank_tb.sv`` (one
directed case a run, ``+case=NAME``) and ``review_starve_tb.sv`` (a steady
stream of reads with a parked read among them), each built with the
simulator from the bank's file list and the SRAM and clock-gate models of
``tb/models/`` on V17's RTL. The top bench, the models, synthesis and layout
were not part of the review, so the findings on the link transmitter and
the crossbar rest on reading the RTL.

.. list-table:: Review findings on V17
   :header-rows: 1

   * - finding
     - how far
     - verdict
     - proposed fix
   * - R4-1 a parked read under a steady stream of reads
     - simulated, 120 settings of read interval and HOM place return delay
     - fails: in 9 settings a parked read was not sent within 4,000 cycles, one still parked after 20,000 while 1,431 other reads were sent, because the offer moves every cycle and locks in step with the read place's return
     - an offer pointer for parked reads that stays on one until it is sent, and one of its own for the other kinds
   * - R4-2 line data for a writeback whose grant is held
     - simulated
     - fails rule 7: when the bank has no send room the writeback is sent again and again (58 ``HOM_WB`` of one tid in 300 cycles) and the grant never leaves
     - take a writeback's data and cancel only while ``waiting`` is clear
   * - R4-3 a cancel for a held grant
     - simulated
     - fails rule 7: the entry retires unflagged and the grant count stays one low until reset
     - as R4-2, and a ``live`` check on the offered entry
   * - R4-4 a DRS for a parked read
     - simulated
     - fails rule 7: the data is delivered and the read is still sent to the home afterwards
     - take a DRS only while ``unsent`` is clear
   * - R4-5 a read's place returned among the first four HOM credits
     - simulated at the bank
     - every HOM message of the bank stops, not only reads; the top's round trip rules it out today
     - count a marked credit as a freed read place whenever it comes
   * - R4-6 more than seven granted, unsent writebacks
     - simulated
     - the 3-bit count wraps and grants leave with 9 unsent
     - a count of ``ENTRY_BITS + 1`` bits
   * - R4-7 a snoop to a line whose writeback's grant is held
     - simulated
     - the order is correct, but the response waits for the grant limit, which the specification says it never does
     - state the wait and its bound
   * - R4-8 a read parked while a writeback of its line arrives
     - simulated
     - passes
     - keep as a bank bench case
   * - R4-9 a parked send whose line the same agent reads until its send event
     - simulated, a read every 3 cycles
     - passes
     - keep as a bank bench case
   * - R4-10 a run of home data to one bank while a writeback of that bank waits at the crossbar
     - read
     - bounded, but the 8-cycle wait starts again for the line's second beat
     - bound the wait per line, and assert it in the top bench
   * - R4-11 a false match of the 8-bit line compare
     - read
     - no deadlock, but under strides of 128 KB or larger powers of two every line of a bank matches
     - compare a fold of more line bits
   * - R4-12 the crossbar granting both streams of a bank at once
     - read
     - never happens, and nothing asserts it
     - assertions on the bank's grant input
   * - R4-13 the beat select after the output registers
     - the plan's synthesis estimate
     - about 100 ps over the bank's port budget
     - register the selected beat
   * - R4-14 the bank's utilization in its outline
     - the plan's arithmetic
     - 56.9% against 56% at most
     - find the area, with the fixes' cost, or budget the outline again
   * - R4-15 model checking of the changed order and replay rules
     - read
     - not done, which the requirements' order of work needs before the RTL
     - waiting entries as sets with a free pick, and negative runs for R4-2 to R4-4

R4-2 to R4-4 and R4-6 are one condition or one width each. R4-1 needs the
offer changed and measured again on the workload, and R4-13 and R4-14 decide
whether V17 fits the bank at all.

Fixes after the review
----------------------

R4-2 to R4-6 were fixed in the bank pipeline
(``runs/throughput-8/variant-v17-rule-fixes.patch``, on top of V17's patch):
a DRS is taken only for a read that has been sent, line data and a cancel
only for a writeback whose grant has gone, the grant count has
``ENTRY_BITS + 1`` bits, and a marked HOM credit always frees a read's place,
the initial ones being unmarked. With them, the review's bank cases give:

.. list-table:: Review cases on V17 and with the fixes
   :header-rows: 1

   * - case
     - V17
     - with the fixes
   * - line data for a held grant
     - 58 ``HOM_WB``, no grant, no error
     - flagged, the grant sent once
   * - a cancel for a held grant
     - retired unflagged, the count one low
     - flagged, the grant sent
   * - a DRS for a parked read
     - delivered, the read sent later
     - flagged, not delivered, the read sent
   * - nine granted, unsent writebacks
     - two more granted
     - none granted
   * - a read's place among the first HOM credits
     - the bank's HOM messages stop
     - both sent, the read count back to zero

With these fixes the top bench's workload gives V17's figures on every seed, and every run of the bench list passes (``test=ordering`` in 29,847 cycles); the bank bench was not run on them alone.
R4-1 needs a fairer choice among the parked reads, and two were tried:

- Two offers (``variant-v17-two-offers.patch``, which includes the fixes
  above): one for parked reads, held on a read until it is sent, and one
  moving round robin over the waiting writebacks. The review's starvation
  bench then sends the parked read within 22 cycles in all 252 settings of
  read interval (1 to 12 cycles) and HOM place return (0 to 20 cycles), where
  V17 left it parked in 9 of 120. The bench list and the bank bench pass,
  but the workload gives 305, 304, 307, 304 on seed 7 (300, 300, 267, 300 on
  the other seeds): on seed 7 link transmit waits for a line at six points of
  the window, 10 cycles in all, and mesh in slows to 307.
- The read offer held on its read, with the writeback offer moving over all
  waiting entries as V17's does: 302, 302, 304, 302 on every seed.

So the order in which parked reads reach the home moves the line figures,
and neither fix keeps them. P2's queue sent them in arrival order, and a
third fix, V19 (``runs/throughput-8/variant-v19.patch``, on top of V17's
patch, with the rule fixes), does the same with a queue of 8 parked reads'
entries; a new read waits at the head of the request queue only while that
queue has fewer than two free places, and an entry that has left the park
another way is dropped at the head. V19 gives:

.. list-table:: V19, seeds 1 to 8
   :header-rows: 1

   * - seeds
     - 1,000 txn
     - link tx, link rx, mesh in, mesh out
     - snoop latency
   * - 1, 3, 4, 6, 7, 8
     - 780
     - 300, 300, 297, 300
     - 8 to 9
   * - 2, 5
     - 780
     - 300, 300, 293, 299
     - 8 to 9

Every run of the top bench list passes (``test=ordering`` in 29,834
cycles), the bank bench passes all 12 runs, the review's starvation bench
sends the parked read within 22 cycles in all 252 settings, and the
review's bank cases give the results of the table above. Mesh in comes
within 3 cycles of its goal. Bank synthesis, however, gives 12,728 cells and
2,085.5 um2 of standard cells, where V17 gives 11,503 and 1,942.1 um2 and
V17 with the rule fixes 11,304 and 1,944.5 um2 in the same flow. The queue
itself is 40 flip-flops; the rest is wide selects mapped anew (OA22, AO22,
OA332 and AO33 cells, 143 um2 more in all). Synthesis's worst path, 139 ps
short, now runs from the S1 line through the match compare and the decision
to park into the queue's count. Pushing a cycle later, from S2, leaves the
area as it is (3,685.5 um2 with the SRAMs). Offering the queue's head
through the one offer register instead, so that the match flops are read
for one entry as in V17, brings the bank back to 1,991.4 um2 (V17 with the
rule fixes and 47 um2), but gives 311, 311, 315, 312 on seeds 1, 2, 4 and
7, and ``test=ordering`` then runs past its limit. The second select of
the match flops is therefore what V19's figures rest on, and its cost is
the open question.

Models
------

The pipeline model was changed to V17's rules from P2's
(``runs/throughput-8/variant-v17-models.patch``, which includes P2's model
changes): no park, send or grant queue, the waiting entries told apart by
their status flops, any waiting entry offered in any order, the offer
waiting while the replay queue holds an entry and skipping the entry in S1,
N6's grant limit, and a line queue and low-half buffer for each stream. The
message model needed no change, since it already lets waiting entries go in
any order. Three negative runs are new (the offer not skipping the entry in
S1, a parked send recognized without its data flag, a parked read without
its unsent flag). No order check depended on P2's arrival order, and no
error was found in V17.

``make model MODEL_THREADS=4`` failed, though: its five pass runs passed,
but two of its 29 negative runs (``pipeline-replay-own-room`` and
``pipeline-offer-in-s1``) did not decide within the 300 s limit at two
lines. At one line each stops on its named check (in 32 and 27 s), and the
patch sets that, but the target was not run again with it. To fit the
limit, the pass runs were cut down: none checks snoop chains with two lines,
two open writebacks with two lines, chains of three reads, or a grant held
back by the link-line condition alone. The rule fixes and V19's queue are
not modelled.

Not done
--------

- Sign-off, equivalence, mutants and coverage of V17.
- ``make model`` passing with the V17 models, and their cut-down sizes.
- The weaknesses listed for P2 in ``runs/throughput-7.rst`` are all in
  V17 (R4-2 to R4-6 and R4-12 above); R4-1 to R4-6 have the fixes above,
  and R4-7 to R4-15 are open.
- V19's synthesis growth, and V19 in layout.
- ``test=ordering`` ends 153 cycles inside its 30,000-cycle limit.

The three line-rate goals stay in ``signoff/pending`` with the release
figures.
