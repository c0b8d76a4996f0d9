throughput-9: a bounded wait for parked reads, and the bank's area
==================================================================

``runs/throughput-8.rst`` left V17 with its rule fixes (called V17F here:
``variant-v17.patch`` and ``variant-v17-rule-fixes.patch`` of that record)
meeting all six workload goals, but with a parked read that can wait without
bound (R4-1), a beat select between the output registers and the pins
(R4-13), three findings at the top (R4-10 to R4-12), models that did not pass
and a bank 30 um2 over what the floorplan check allows. This run built V21,
which answers the review findings, found the bank area that it needed (V22),
had the result reviewed (R5-1 to R5-12 in ``doc/design_review.rst``), and
adopted it in commit 3a3fe0f. Every variant was built from commit b3aaff8
with its patch, at three or four threads.

V21
---

V21 is V17F with these changes:

- A watch for parked reads. It steps through the entries, one a cycle, until
  it reaches a parked read, and counts the cycles that the read stays
  parked. If the read leaves the park, the watch steps on. At
  ``WATCH_LIMIT`` (1,023) cycles the offer register stops when the round
  robin reaches that entry and stays on it until the read is sent. Parked
  reads go ahead of new requests in S0, so the held offer takes the next free
  read place.
- The 256-bit beat select split into 32 slices, each with its own pair of
  one-hot stream flags, with the buffers and flags storing their complements
  so that each data pin sees one flop and one AND-OR cell. The line header
  outputs are registers loaded from the granted stream's queue head.
- At the top, the inbound crossbar's mesh wait counted per line instead of
  per beat (R4-10), the link transmitter's per-line order check on an XOR
  fold of all 37 line bits above the bank hash into 8 bits (R4-11), and
  assertions in the crossbar on the bank's grant inputs and on the per-line
  wait (R4-12). A queue place stores the fold in place of ``line[10:3]``, and
  the header builder restores those bits by folding again, so no flip-flop
  is added.

The bank's changes are ``runs/throughput-9/variant-v21.patch`` (``patch -p1``
on b3aaff8, V17F included); the top's are ``variant-v21-top.patch``, to be
applied on top of V17F.

The watch's limit
-----------------

A limit of 63 cycles made the watch fire 63 to 78 times a seed and moved the
figures (mesh in 257 to 296, mesh out 301 on seed 7). In the full-load phase
the bank's one read place is the bottleneck and parked reads queue behind
each other, so the longest natural waits are 590 to 694 cycles:

.. list-table:: Watched reads that reach the limit, workload seeds 1 to 8
   :header-rows: 1

   * - limit
     - reads
   * - 63
     - 41, 41, 44, 44, 44, 43, 42, 42
   * - 255
     - 7, 8, 9, 9, 10, 8, 12, 10
   * - 511
     - 2, 4, 2, 4, 4, 5, 4, 5
   * - 639
     - 0, 2, 0, 2, 0, 0, 2, 2
   * - 1,023
     - 0 on every seed

With the limit at 1,023 the watch never fires in the workload. A watched read
is sent within ``WATCH_LIMIT + ENTRIES + H`` cycles, where H is the time until
the read place comes back free (the top's return of the bank's one
outstanding read, and the replayed reads queued ahead of the offer). The
watch reaches any entry after at most ``ENTRIES - 1`` other stops, so every
parked read is sent within ``ENTRIES x (WATCH_LIMIT + ENTRIES + H + 1)``
cycles, 35,840 cycles for the bank bench's H of 64. The bound needs replayed
reads to end, as V17F's offer already does; a stream of replayed reads from
many open chains on one bank could hold it off, which no bench drives. The
bank bench asserts the bound on every entry in every run, and a new case
(``+test=parked``, also run at the end of ``test=credits``) is the review's
starvation case: V17F fails it with entries parked past 35,840 cycles while
other reads are sent, V21 sends the parked read after 144 to 1,092 cycles.
Over the review's 252 settings of read interval and place return, V17F
leaves 23 reads unsent within 4,000 cycles and V21 none, the slowest after
1,109 cycles.

Held grants and parked sends have no watch. The same lockstep could delay
them, and holding the offer on a held grant could wait on the parked sends
that release the grant limit, so the watch must not be widened to grants as
it stands.

Figures and benches
-------------------

.. list-table:: Workload, seeds 1 to 8
   :header-rows: 1

   * - variant
     - link tx, link rx
     - mesh in
     - mesh out
     - 1,000 txn, snoop latency
   * - V17F and V21's bank
     - 300, 300
     - 273 (283 on seeds 7 and 8)
     - 300 (299 on seeds 7 and 8)
     - 780, 8 to 9
   * - V21's top changes on V17F
     - 300, 300
     - 273 (283 on seeds 2, 7 and 8)
     - 300 (299 on seeds 2, 7 and 8)
     - 780, 8 to 9

Every workload log and every top bench log of V21's bank equals V17F's line
for line. All 12 runs of the top bench list pass in both simulators, all 12
of the bank bench list in both, and the four-state reset check passes. With
the top changes ``test=ordering`` ends at 27,639 of its 30,000 cycles, where
V17F takes 29,847; the per-line wait count lets a writeback's line through a
run of home data to its bank sooner, and it changes which stream goes first
at a shared bank on seeds 2, 3 and 6, which was not traced further. The
longest mesh line lost 4 cycles to link beats in every run, against 8 with
the per-beat count.

A new part of ``test=stride`` runs the workload's line-rate phase on lines
128 KB apart, where the 8-bit compare matched every line of a bank:

.. list-table:: 128 KB stride
   :header-rows: 1

   * - order check
     - link tx, link rx, mesh in, mesh out
   * - ``line[10:3]`` (V17F)
     - 300, 484, 261, 483
   * - XOR fold of ``line[39:3]``
     - 300, 300, 273, 300

A copy of the crossbar with four faults, each switched on by a plusarg, fails
each of the five assertions in both simulators. In four states one fault
failed its assertion while the bench still printed BENCH PASS, because that
simulator reports a failed assertion and runs on, and the bench makefiles
judged a run by its last line alone. They now also require the simulator's
exit status 0, in both bench lists, both mutant loops and the reset X-check
(commit bacb95e, in the design). A stand-in simulator that prints the pass
line and exits with 1 now fails each of them, and on the design every run of
both lists passes in both simulators and the X-check passes at both levels.

The top synthesizes to 47,089 cells with the top changes (V17F 46,922), under
the size check's 48,000.

The bank's area
---------------

.. list-table:: Bank synthesis, locked constraints
   :header-rows: 1

   * - variant
     - standard cells (um2)
     - cells
     - flip-flops
     - worst estimated slack
   * - release
     - 1,879.5
     - 11,344
     - 3,707
     - -1 ps
   * - V17F
     - 1,944.5
     - 11,304
     - 3,719
     - -111 ps at ``rdat_data``
   * - V17F with the watch
     - 1,973.8
     - 11,782
     - 3,734
     - -102 ps at ``rdat_data``
   * - V21
     - 1,983.8
     - 11,838
     - 3,793
     - -30 ps at ``rdat_data``
   * - an output register in place of the slices
     - 1,958.4
     - 11,820
     - 3,734
     - -0.4 ps
   * - the same with line queues of 2 (not simulated)
     - 1,949.9
     - 11,686
     - 3,700
     - -0.3 ps

The floorplan check allows 1,912 um2 (54% within 2 points of the bank's
3,415 um2 of rows). V21 is 72 um2 over it. The data pins need their value
about 85 ps after the clock edge; a flop with a few loads takes 55 to 75 ps
and a select cell another 30, so a select behind a flop misses however
finely it is split (16 slices -35 ps, 64 slices -14 ps for 27 um2 more). Only
a true output register meets the port budget. That form
(``variant-v21-output-register.patch``) keeps the output register free for
whichever line is granted first and reads the other stream's line again
from the memory when the order reverses, about 290 times a run; it gives
mesh in 265 on six seeds and 283 on two, with every other figure and every
bench as above, and is the smallest V21 measured.

The growth over the release is spread. Synthesized with its hierarchy kept
(a diagnosis only), V17F's pipeline is 70 um2 larger than the release's,
nearly all of it logic, and its line unit 19 um2. Removing single features of
the pipeline saves 2 to 9 um2 each (the round-robin search 9, the grant limit
7, the check that the offered entry is still deferred 6). The watch adds 18
to 29 um2 and the sliced select about 30. Synthesis maps the wide selects
and the 1,184 bits of line compare differently after small unrelated changes,
by up to 20 um2 for the same RTL, so differences under about 10 um2 are not
findings.

Specification and models
------------------------

``variant-v21-specification.patch`` (``doc/`` only, on b3aaff8) writes V21
into the interface specification and the plan as first planned: the rule
fixes as rules, the watch with a limit named as a parameter, the grant
limit's wait for a snoop response (R4-7), the per-line crossbar wait, the
order compare on a fold, the port-register rule for the bank's outputs, and
rows R4-1 to R4-15 in the review table with their tests, those not yet built
marked as planned. It predates the measurements above: it describes a watch
that takes its read from the offer register with a limit of about 64, where
the built watch steps through the entries with a limit of 1,023, and its
figures are V17's.

Writing it raised points that remain open: a replayed read goes ahead of the
held offer and can take the read place, so the bound holds only while
replayed reads end; held grants and parked sends have no bound; whether a
mesh line's wait can be counted per line if the mesh stop interleaves the
beats of two lines is not stated; and the watch, the rule fixes and the fold
are not in either model.

V22: the bank's area
--------------------

The output-register form of V21 was taken as the base, and the whole bank,
the release's own logic included, was searched for area that the design
does not need at its size. Split by structure, flip-flops and clock gates
are 1,104 um2 of the release bank's 1,880, almost all of them sized by the
architecture (the match flops, the request and snoop queues of four, the
write buffer and the line registers); the rest is logic. Seven changes, none
of which changes any port's behaviour in any cycle, give 62 um2 by cause:

- one read of the match flops for replays, waiting entries and updates,
  written as an AND-OR over a one-hot pick (the indexed form cost 15 to 30
  um2 more and was the main source of the mapping noise);
- the state row's forwarding mask built from three flags instead of 34
  flops;
- ``held`` and ``holding`` in one flop per entry, since holding is only
  ever set on writebacks and held only on reads and snoops;
- the output register's select without 256 inverters, and the header
  registers' line, node and transaction stored inverted (114 inverters);
- one status clock gate for eight entries instead of one for each; every
  status write is qualified by its own entry, and every gate's enable
  includes the reset;
- the watch reading one vector of parked reads.

.. list-table:: Bank synthesis, locked constraints
   :header-rows: 1

   * - variant
     - standard cells (um2)
     - cells
     - flip-flops
     - worst estimated slack
   * - V21, output-register form
     - 1,958.3
     - 11,820
     - 3,734
     - -0.4 ps
   * - V22
     - 1,888.3
     - 11,201
     - 3,671
     - +2.3 ps
   * - V22 with the review's offer fix (adopted)
     - 1,890.0
     - 11,201
     - 3,671
     - 0 ps

The status gate for eight entries is needed to reach the bar: without it
the bank is 1,905.8 um2. It clocks the status flops of a whole group when
one entry of it is written, about 32 clock edges a cycle where one gate per
entry gave 6 in the first workload seed, while the forwarding change removes
31 flops clocked every cycle; no power analysis of the difference was run.
Every log of the top bench, on the workload seeds and the 12 runs of its
list, equals that of V21's output-register form line for line. A write
buffer of one beat (line figures 516 to 604), V8's reading of both halves
after the grant (an unregistered grant path to the memory) and reading the
mesh headers back from the state memory (a second read of its port) were
weighed and not taken.

The review
----------

The design as adopted was reviewed against the requirements, the changed
specification, the plan and the RTL (R5-1 to R5-12). A review testbench with
chains of replayed reads on 4 to 8 lines of one bank found two liveness
faults. The offer waited while the replay queue held an event, and a
replayed read that waited there for the read place kept every waiting entry
off the offer: in 6 of 180 settings a parked read on another line was never
sent (one still parked after 40,000 cycles while 3,335 other reads were
sent, with the watch's held offer waiting), and in 6 of 180 a held grant
stayed held. The offer now goes whenever no replay goes, and a replayed read
that needs the read place yields it to an offer that the watch holds. With
the fix both sweeps send every read and grant (longest waits 2,432 and 1,198
cycles), and the workload figures are unchanged but for a snoop latency of
8 instead of 9 on seed 4. Both cases are now in the bank testbench
(``+test=parked_replays`` and ``+test=grant_replays``, also run at the end
of ``test=credits``), where each fails on the RTL before the fix:

.. list-table:: Bank testbench, the replay-stream cases
   :header-rows: 1

   * - case, setting (hot lines, home delay, place return)
     - before the fix
     - with the fix
   * - parked read (4, 10, 4) and (6, 20, 2)
     - still parked after 4,480 cycles
     - sent after 1,036 and 1,058 cycles
   * - held grant (4, 20, 10) and (6, 10, 2)
     - still held after 4,480 cycles
     - sent after 454 and 446 cycles, 400 of them with the link lines held

The bank testbench's wait bound was first written on the pipeline's flops,
and the sign-off's design check refused it, since a bench may not reach
inside the design and the netlist runs of the same bench do not have those
nets. It now bounds every read's wait from its acceptance to its home read,
as seen at the ports, by the same 35,840 cycles (the longest in any run is
1,788), and the cases tell a parked read or a held grant from the ports by
its home read or grant not having left 8 cycles after it was taken.

Held grants and parked sends still have no watch and no bound of the
bank's own. The models found one more window: a read released by rule 4
looks sent until its replay commits, and a stray DRS in that window is
delivered, as it already was in the release; a correct home sends none.

The adopted design
------------------

.. list-table:: Workload, seeds 1 to 8, adopted RTL (commit 3a3fe0f)
   :header-rows: 1

   * - seeds
     - 1,000 txn
     - link tx, link rx
     - mesh in
     - mesh out
     - snoop latency
   * - 1, 4, 5
     - 780
     - 300, 300
     - 265
     - 300
     - 9 (8 on seed 4)
   * - 2, 3, 6, 7, 8
     - 780
     - 300, 300
     - 283
     - 299
     - 8 to 9

All 12 runs of the top bench list pass (``test=ordering`` in 27,639 of its
30,000 cycles) in both simulators, as do all 12 of the bank bench list and
the four-state reset check at both levels. The release gave 313, 313, 300
and 325 on seed 1. The top synthesizes to 47,094 cells against the size
check's 48,000, and the bank's standard cells take 55.3% of its rows at the
floorplan. Its layout and sign-off are ``runs/signoff-4.rst``.

Not done
--------

- A bound for held grants and parked sends.
- The stray-DRS window of a released read.
- Line queues of 2 were synthesized only.
- No power analysis of the shared status gates against one gate an entry.
