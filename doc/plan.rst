Seabreeze-CPA implementation plan
=================================

Seabreeze-CPA is the coherence proxy agent of one inter-socket link of a
four-socket server processor, built in ASAP7 at 900 MHz. It has eight
hardened tracker banks, each with two SRAM macros, and a top level that
steers traffic between the banks, the die's mesh stop and the link layer.
What it does at its ports is specified in ``doc/interface.rst``. This document
gives the structure, the floorplan, the clocking and the budgets, and derives
the main sizes and margins.

Levels
------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - cells (estimate)
     - memories
   * - top
     - ``cpa_top``
     - 1
     - 16,000 planned, 34,066 at the first synthesis
     - none
   * - tracker bank
     - ``cpa_bank``
     - 8, ``u_bank0`` to ``u_bank7``
     - 22,000 planned, 10,823 at the first synthesis
     - ``fakeram7_64x256`` (line data), ``fakeregfile_32x46`` (entry state)

The banks are written out by name in ``cpa_top`` so that scripts and
sign-off see plain instance names. A bank holds ``ENTRIES`` transactions
(``cpa_pkg``, 32 planned, 24 to 32 accepted). The SRAMs keep their size
whatever ``ENTRIES`` is.

``ENTRIES`` is 32. It was set from the first synthesis, where the value
whose bank comes nearest the planned 22,000 cells is the largest accepted
one: the bank synthesized to 10,823 cells (3,676 registers, 89 clock gates,
1,827 um2 of standard cells) at 32 entries. The plan's estimate counted
more logic per entry than the bank needs. No logic is added to reach it.
The top came to 34,066 cells against the planned 16,000, because every
bank's header outputs run to both ends of the band and the four data
streams are registered at each slice.

These counts are those of the release RTL. The line-rate design ("Line rate"
below) has since been synthesized at both levels (``runs/throughput-9.rst``).
Its layout, flat timing and sign-off are recorded in ``runs/signoff-4.rst``,
and those of the current design, with the reset and scan enable mends, in
``runs/signoff-5.rst``. The SRAMs have only an
abstract, typical timing view, so every timing figure is an estimate.

.. list-table:: Synthesis of the line-rate design
   :header-rows: 1

   * - figure
     - release
     - line-rate design
   * - bank cells
     - 11,344
     - 11,201
   * - bank flip-flops
     - 3,707
     - 3,671
   * - bank clock gates
     - 89
     - 63
   * - bank standard-cell area (synthesis area less the two SRAMs, 1,599.824 um2)
     - 1,879.5 um2
     - 1,888.3 um2
   * - bank share of the 3,415 um2 of rows
     - 55.0%
     - 55.3%
   * - bank worst estimated path
     - -1 ps
     - +2.3 ps (a ``rdat_data`` pin); +8.1 ps between registers
   * - top cells
     - 45,290
     - 47,089, to be confirmed by the rebuild

The top figure comes from the adopted top RTL, synthesized against the bank
view of the earlier V17 bank with the review's rule fixes, whose ports are
those of the adopted bank. It stays under the size check's bar of 48,000
cells. Synthesis maps the bank's wide selects and the 1,184 bits of line
compare differently after small unrelated changes, by up to 20 um2 for the
same RTL, so bank differences under about 10 um2 are noise.

The bank's standard-cell area by structure, with each logic cell shared
among the registers, SRAM pins and ports that it drives:

.. list-table:: Bank standard-cell area by structure (um2)
   :header-rows: 1

   * - structure
     - release
     - line-rate design
   * - match line flip-flops (32 x 37)
     - 345.4
     - 345.4
   * - entry kind and status flip-flops, their gates, compares and S1 decision
     - 535.8
     - 509.5
   * - data buffer (2 x 262 bits) and the line SRAM's write path
     - 216.4
     - 214.4
   * - line buffers (release: low and high halves; now the output register and the side buffer)
     - 202.7
     - 193.6
   * - request and snoop queues (2 x 4 x 61 bits)
     - 161.0
     - 168.4
   * - update queue
     - 22.5
     - 29.2
   * - line queues and line header registers
     - 63.4
     - 63.8
   * - S1 line register and its select
     - 142.2
     - 124.7
   * - offer, watch and grant count
     - 0
     - 44.9
   * - state row forwarding
     - 24.2
     - 15.0
   * - header and register port registers
     - 42.4
     - 37.3
   * - other pipeline registers, counters and the replay queue
     - 110.7
     - 121.8
   * - other
     - 12.8
     - 20.4
   * - total
     - 1,879.5
     - 1,888.4

The waiting entries, their offer and the watch cost about 90 um2 of the
pipeline's logic. Five changes that keep every port cycle for cycle paid for
them: one read of the match flip-flops for replays, waiting entries and
updates, written as an AND-OR over a one-hot pick; state-row forwarding from
three group flags instead of a 34-bit mask; one flip-flop per entry for
``held`` (reads and snoops) and ``holding`` (writebacks); one status clock
gate for eight entries instead of one for each; and inverted storage in the
output register and the header registers, so that the flip-flops' inverted
outputs drive the pins and the selects without an inverter.

Tracker bank
------------

A bank processes one event a cycle in a three-stage pipeline.

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - S0 select
     - takes one event, in the order new snoop, replay, the waiting entry on offer, update, new local request, if the entries and queue places it needs remain after the events in S1 and S2
   * - S1 match and read
     - compares a new transaction's line with every entry, selects the chain tail and the lowest free entry, and writes the match flip-flops at the end of the cycle; reads the state row of the event's entry
   * - S2 execute and write
     - computes the next state, writes one state row, sends the header, requests line-data reads, and on retirement clears the match flip-flops and queues the successor's replay

.. list-table::
   :header-rows: 1

   * - table
     - where
     - contents
   * - match
     - flip-flops
     - per entry: valid, ``line[39:3]``, tail, kind (read, writeback, snoop), home response seen, data seen (a snoop's dirty line, or a writeback's line waiting to be sent), unsent (a writeback not yet sent, or a parked read), waiting (a transaction waiting in its chain, or a writeback whose grant is held), held (a snoop response or a read) or holding (a writeback), in one flip-flop, line-data read pending; allocation sets valid, tail, unsent, waiting and held as the new transaction needs them and clears the rest
   * - state
     - ``fakeregfile_32x46``, read in one cycle
     - per entry: opcode, phase, requester or home node and transaction ID, next pointer and its valid, data and response flags
   * - line data
     - ``fakeram7_64x256``
     - rows ``2*entry`` and ``2*entry+1`` hold the low and high halves
   * - free
     - flip-flops
     - one bit per entry
   * - offer
     - flip-flops
     - the waiting entry on offer and its valid bit
   * - watch
     - flip-flops
     - the entry it watches and a cycle count up to ``WATCH_LIMIT`` (1,023)
   * - line queues
     - flip-flops, ``LINE_QUEUE_DEPTH`` (3) places for each stream
     - each line to be read, in header order: entry, node and transaction ID for the mesh stream, the entry alone for the link stream
   * - line buffers
     - flip-flops, 2 x 256
     - the output register, which drives ``rdat_data``, and a side buffer for the low half of a second waiting line

The address match against every entry, with the chain-tail select, takes
exactly one cycle (S1). These stalls and bypasses are allowed, and no
others:

- S0 issues an event only when the entries and output-queue places it needs
  remain after counting the events already in S1 and S2. A new snoop needs
  only a mesh SNP place.
- A new transaction that joins a chain holds S2 for two cycles, for its own
  row and then a masked write of the old tail's next pointer. The join flag is
  registered at the end of S1. In the next cycle S1 holds its event and S0
  issues nothing.
- A new local request waits in S0 while only ``SNOOP_RESERVE`` entries are
  free.
- A replayed or parked read waits in S0 while the bank's reads hold
  ``BANK_HOM_READ_SLOTS`` (1) of its ``BANK_HOM_SLOTS`` (4) link HOM places,
  counting the reads in S1 and S2. Any other HOM message, from any event,
  waits while the bank's other messages hold the other three places, counted
  the same way. Neither kind then waits for a place behind the other
  (``runs/throughput-2.rst``, ``runs/throughput-6.rst``).
- A new read that finds no read place claims no HOM place. It takes its
  entry, and unless it joins a chain or is held, S1 allocates it with its
  unsent flag set, which parks it.
- A writeback's data event that finds no room to send (a HOM place for other
  messages, a link line place and two replay places, counting S1 and S2)
  claims nothing. S1 sets the entry's data flag and leaves it unsent, which
  parks the send.
- A new writeback claims a mesh RSP place for its grant only while the grant
  limit allows (below). Otherwise it takes its entry without a message, and
  S1 allocates it with its waiting flag set, which holds the grant.
- A waiting entry is issued only from the offer register (below), and only
  in a cycle in which no replay is issued and the entry is not in S1.
- A read to the home, new as the head of its chain, replayed or sent after
  it was parked, that finds an unsent writeback of its line in S1 sends nothing.
  It is marked held, and the unsent writebacks of its line are marked holding,
  as for a held snoop response. The writeback's send event releases every held
  entry of its line once no holding writeback of the line remains unsent. A
  line can have one held read (its chain's head) and one held snoop response
  (rule 3 forwards one unanswered snoop at a time), so the replay queue takes
  two pushes in one cycle, the snoop response first, and a data or cancel
  update claims two replay places. A read that will be held has claimed the
  read share and a HOM place in S0 if it found them, and gives them back when
  it leaves S2 without a message.
- The S2 write is forwarded to the next event's S2 when both name the same
  entry, merged under the write mask.
- An entry that retires in S2 is masked out of the S1 match in the same
  cycle.
- An entry is freed only after the lines it started have been granted to
  their streams, in the cycle in which the last one's high half is read.

The replay queue has four places. An acknowledgement or a snoop response
claims one (for a successor), a data or cancel update two (for released
entries), and a replayed event none, since it frees its own place. A full
replay queue stalls the bank's updates in S0 until replayed events leave,
and these need only header places, which the top frees as the mesh stop and
the link layer return credits. The link layer returns HOM credits without
waiting for this agent (specification, flow control), so the stall always
ends.

The match flip-flops, the held and unsent flags among them, are written at
the end of S1, so the next event's S1 match already sees them. The message
and pipeline models showed that flags written in S2 instead would let a
writeback's cancel in S1 miss a response that S2 marks held in the same
cycle, so that the response never leaves.

Waiting entries
~~~~~~~~~~~~~~~

The bank keeps no queue of waiting entries. A parked read is a read whose
unsent flag is set, a held grant a writeback whose waiting flag is set, and
a parked send a writeback that is unsent and whose data flag is set. Reads
never use the unsent flag otherwise, and writebacks never use the waiting
flag, because they never join a chain. Every other use of the two flags is
qualified by the entry's kind. A parked read's flag is cleared when its
replayed read commits in S1, whether it is sent or held by rule 4, a held
grant's when its grant commits in S1, and a parked send's when the send
commits in S1.

A register holds the waiting entry on offer. Every cycle it moves to the
next waiting entry above it in entry order, wrapping at ``ENTRIES``, whether
or not the entry on offer was issued, unless the watch below holds it. The search runs from the
register as a plain priority chain over the waiting flags with the entry on
offer masked out, so a lone waiting entry is on offer every second cycle.
The entry on offer is issued in S0 when the resources of
its kind are free:

.. list-table::
   :header-rows: 1

   * - kind
     - issued when
     - enters S1 as
   * - parked read
     - fewer than ``BANK_HOM_READ_SLOTS`` of the bank's HOM places hold reads, and a HOM place is free, counting S1 and S2
     - a replayed read, checked against rule 4
   * - parked send
     - a HOM place for other messages, a link line place and two replay places, counting S1 and S2
     - a writeback send
   * - held grant
     - the grant limit allows, and a mesh RSP place is free
     - a grant

Replays, the offer and updates share one read of the line from the match
flip-flops, taken by the first of them that goes, in that order. A replay
that can go is issued ahead of the offer, but one that cannot go does not
hold it up. In an earlier form the offer waited for an empty replay queue,
and a replayed read waiting for the read place then kept every waiting entry
off the offer for good (R5-1 and R5-2 in ``doc/design_review.rst``). The offer also skips an entry that
is in S1, because its flag is cleared only when its event commits there. An
entry that cannot go therefore holds up the others for one cycle only, and
every waiting entry is on offer again within ``ENTRIES`` cycles while the
watch does not hold the offer. A scan of one entry, or of four, a cycle
instead of the search cost no area, but it let mesh out reach 301 to 302 on
some seeds and made ``test=ordering`` run past its cycle limit.

An update for a waiting entry is checked against the same flags in S1. A
DRS is taken only for a read whose unsent flag is clear, and line data or a
cancel only for a writeback whose waiting and data flags are clear. Anything
else is an unexpected response (specification, rule 7), which sets no flag and leaves
the entry waiting.

Parked-read watch
~~~~~~~~~~~~~~~~~

The offer alone does not bound a parked read's wait. A parked read goes only
in a cycle in which it is on offer and a read place is free, and under a
steady stream of reads the place's return can fall into step with the offer,
so that one parked read is never on offer when the place is free. The
review's starvation bench left a parked read parked after 20,000 cycles
while 1,431 other reads were sent (``runs/throughput-8.rst``, R4-1 in
``doc/design_review.rst``).

The watch holds an entry number and a cycle count in flip-flops. In every
cycle in which its entry holds no parked read, it steps to the next entry
and clears the count. On a parked read it stays, and the count rises every
cycle until it reaches ``WATCH_LIMIT``. From then on, once the offer
register reaches the watched entry, the register keeps it instead of
moving. A parked read leaves the park only when its replayed read commits
in S1, sent or held by rule 4, and in the next cycle the watch steps on and
the offer moves on as usual. A parked read on offer goes ahead of updates
and new requests, and a replayed read that needs the read place yields it
to the held offer, so the held read is issued in the first cycle in which a
read place and a HOM place are free, no new snoop or replayed snoop response
goes and S0 is not stalled.

The bound on a parked read's wait (specification, "Waits and their
bounds") follows in three steps, with ``L`` for ``WATCH_LIMIT`` and ``H``
for the longest time from the start of a held offer to the held read's
issue:

#. A watch that reaches its limit lasts ``L`` cycles, then at most
   ``ENTRIES`` cycles until the round robin brings the offer to the watched
   entry, then at most ``H`` cycles until the read is issued, and one more
   until its S1 commit clears the park.
#. The watch visits entries in entry order and stays only on a parked read,
   so before it reaches a read parked in entry ``e`` it finishes at most
   one watch for each of the other ``ENTRIES - 1`` entries, and it spends a
   cycle on each entry it steps over.
#. Each of the ``ENTRIES`` watches, ``e``'s own included, therefore costs at
   most ``L + ENTRIES + H + 1`` cycles.

This gives ``ENTRIES x (L + ENTRIES + H + 1)``. A parked read can leave
sooner whenever it is on offer with a read place free.

``H`` is the time for the bank's read in the link transmitter to leave and
for its place to come back, and no read takes the place first, since a
replayed read yields it to the held offer and new reads come after the
offer. A new snoop, a replayed snoop response or a chain join's stall
delays the held read by a cycle each, and these are not bounded by the bank
alone. In the bank testbench's starvation case, with
no chains, snoops or replays, ``H`` is the stand-in top's set return delay
plus the cycles from the read's S2 to its place's credit at the bank, and
its wait assertion uses ``H`` = 64, which gives 35,840 cycles.

``L`` must be larger than ``ENTRIES``, so that the offer passes every waiting
entry, held grants and parked sends included, between two held offers. A
larger ``L`` disturbs the offer's order less and lengthens the bound in
proportion. The value was set from the workload run, in which the longest
natural waits of parked reads are 590 to 694 cycles, because in the
full-load phase the bank's one read place is the bottleneck and parked
reads queue behind each other (``runs/throughput-9.rst``):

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

A limit of 63 moved the workload figures (mesh in 257 to 296, mesh out 301
on seed 7). At 1,023 the watch never holds the offer in the workload, so
the order in which parked reads reach the home is the offer's own there. In
the bank testbench's starvation case the parked read is sent after 144 to
1,092 cycles in the case's 8 settings, and after at most 1,092 cycles over
252 settings of read interval and place return.

Held grants and parked sends have no watch. The same lockstep could delay
them, and holding the offer on a held grant could wait on the parked sends
that release the grant limit, so the watch must not be widened to grants as
it stands.

Grant limit
~~~~~~~~~~~

While the bank has a parked send or a line in its link line queue, a
writeback is granted only while fewer than ``BANK_HOM_SLOTS -
BANK_HOM_READ_SLOTS`` (3) of the bank's granted writebacks are unsent. A
counter rises with each grant sent in S2 and falls with each writeback send
or cancel in S2, and the grants in S1 and S2 are added to it. Three is the
number of places that a bank's writebacks can hold in the link transmit
orderer. A further grant while the bank already has writeback data that
cannot leave only brings in more data that must wait in the bank. A cancel
lowers the count as a send does, because a cancelled writeback brings no
data. The counter has ``ENTRY_BITS + 1`` bits, so it holds every granted,
unsent writeback of the bank without wrapping. When the bank has no parked
send and no queued link line, the limit does not apply, and more than three
writebacks can be granted and unsent at once. The limit's measured effect is
under "Line rate".

The limit claims no HOM place, so no HOM message waits for a place behind
it. A snoop response can still wait for it. When a snoop finds a writeback
of its line whose grant is held, the caching agent answers the snoop with
its data (specification, rule 8), the answer is held by rule 4 until the
writeback's cancel, and the cancel comes only after the grant. The response
therefore waits for the held grant, whose wait the specification bounds
only once the bank takes no new writeback, because held grants have no
watch and a new writeback that finds the limit open is granted at once.
The review bench's case ``snoop_held_grant`` showed the order to be correct
and the response waiting for the grant (``runs/throughput-8.rst``, R4-7).

Line unit
~~~~~~~~~

The line-data SRAM has one port. A line is written as two consecutive beats.
Lines to be read wait in a queue for each stream, in header order. An event
that pushes a line needs a place in its stream's queue, counting the events
in S1 and S2, so a read's delivery never waits for link lines, nor a
writeback for mesh lines.

Two 256-bit registers hold the low halves of waiting lines. The output
register drives ``rdat_data``, and the side buffer holds the low half of a
second line while the output register holds the other stream's. Either
stream's line can be in either register, and the bank cannot know which
stream will be granted first. The high half is read from the SRAM in the
cycle in which the grant is taken.

The port serves, in this order:

#. the high half of the line whose grant is taken in this cycle,
#. the low half of a line read again after a move (below),
#. a write from the two-beat data buffer, whose credits keep it from
   overflowing,
#. the low half of the next line of a stream that holds no line, taking the
   two streams in turn when both wait.

A new low half goes to the output register when no line waits there, and
to the side buffer otherwise. The stream asks for its grant in the cycle
after the low half is read. The bank registers ``rdat_grant`` and takes the
grant in the next cycle if the line's low half has arrived in its register.
It reads the high half in that cycle, sends the low half as the first beat
in the following cycle and the high half as the second beat in the cycle
after, each from the output register, which loads the high half straight
from the SRAM's read data.

When the line in the side buffer is granted first, it moves to the output
register in the cycle in which its grant is taken. A line of the other
stream that was waiting in the output register is then read again from the
SRAM in the next cycle, into the side buffer, and its request stays high
meanwhile. The crossbar gives the bank no further grant before the moved
line's second beat, by which time the line read again is back in place. In
the workload the order reverses about 290 times a run.

The output register and the side buffer store their data inverted, and the
SRAM's data is inverted on a kept net ahead of the output register's select,
because the library's flip-flops have only an inverted output. The side
buffer then feeds the select and the output register drives the pins each
from its inverted output, with 256 inverters in all. Left free, synthesis
inverts behind the select and needs 256 more. The pins are driven by the
output register's flip-flops alone, so the line outputs keep the rule that
every bank port is registered at its pin.

The crossbar grants a bank one stream at a time and no more until the line's
second beat, so the two streams never send at once. The bank does not check
this. Assertions in the crossbar check at every bank, in every run of the
top testbench, that no cycle grants both streams and that a stream is
granted only when the bank asked for it in the cycle before. The spacing of
grants is held by the crossbar's own logic and is not asserted. The grant
reaches the SRAM only from the bank's own grant register, so no port path
ends at the SRAM. A line leaves its queue when its grant is taken, and its
entry's read is then done, so each queue's places count the line in its
register.

``rdat_node`` and ``rdat_txn`` are kept for the mesh stream only, since
only a completion's line carries the requester. The link queue holds only
the entry, and both outputs are zero on a link line.

``LINE_QUEUE_DEPTH`` is 3 for both streams. The link queue cannot fill. Each
of its lines belongs to a data message that holds one of the bank's three
HOM places for other messages, and that message leaves the orderer only with
its line, after the line has left the bank. The queue therefore holds at
most three lines. The mesh queue has no such bound, because a completion
header leaves on the mesh response channel apart from its line, so a read's
delivery waits in S0 while the mesh queue is full. Its depth was measured. A
depth of 3 gave the same workload figures on every seed as a depth of 4, and
a depth of 2, on the output-register form, kept the workload goals but made
``test=ordering`` run past its 30,000-cycle limit.

Top units
---------

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - job
   * - mesh ingress and bank steering
     - ``cpa_ingress``
     - mesh REQ, RSP and DAT queues, bank select by hash or tracker ID, mesh credit return
   * - link receive decode
     - ``cpa_link_rx``
     - slot unpacking, class queues, data flits to their message, receive credit return per class
   * - link transmit orderer
     - ``cpa_link_tx``
     - two HOM queues for each bank with each line's order, the acknowledgement queue, slot packing, a data message's two flits right after its header, HOM place return, transmit credit counters
   * - mesh egress
     - ``cpa_mesh_tx``
     - SNP, RSP and DAT queues with credit counters, port registers at the west edge
   * - data crossbar
     - ``cpa_xbar``, four ``cpa_xbar_slice``
     - four 256-bit streams between the banks and both ports, a line at a time outbound and a beat at a time inbound
   * - register port
     - ``cpa_regs``
     - AHB-Lite slave: control, counters, occupancy, error log
   * - reset pipeline
     - ``cpa_reset``
     - ``rst_n`` held four cycles past the pin, registered for each unit and each bank; the port reset

Local requests and remote snoops travel to the banks on separate buses, so
two new transactions a cycle can enter. Each crossbar slice serves one column
of two banks, and each stream crosses a slice boundary as one bus, so the
band carries each stream once.

Link transmit orderer
~~~~~~~~~~~~~~~~~~~~~

The orderer keeps each bank's reads in a queue of ``BANK_HOM_READ_SLOTS`` (1)
place and the bank's other HOM messages in a queue of three places, oldest
first. A bank sends at most one message a cycle, so only one of its two
queues takes a message in a cycle. A message that enters a queue marks every
place of the bank's other queue that holds an older message of its line, and
the marks move down with that queue's places as it pops. A message leaves
only from the head of its queue with no mark left, and only after the
acknowledgements queued before it (specification, rule 10). A bank's reads
and its other messages can therefore pass each other, while the messages of
one line keep their order (rule 11). Lines from the link stream wait in a
buffer of two, in grant order.

The line comparison uses a fold of the line address, not the whole line.
Bit ``i`` of the fold is the exclusive OR of every bit ``line[3 + i + k x
ORDER_BITS]`` up to ``line[39]``, so all 37 line bits above the bank hash
take part, and two lines of one bank that fold alike are treated as one
line. ``ORDER_BITS`` is 8, and the fold's exclusive-OR gates are most of
the 167 cells that the top's synthesis gained with it.

A false match only holds a message until the older message of the other
line has left, and every mark points to an older message, so the oldest
message of a bank never waits for a mark and the marks cannot form a cycle.
Its cost is an order kept where rule 11 leaves it free, and the younger
message's wait. For a read that wait keeps the bank's read place taken, so
it also lengthens ``H`` for the bank's parked reads, and a read held
behind a writeback can no longer ride in the spare slot of that writeback's
header flit. Unrelated lines fold alike about once in ``2^ORDER_BITS``
pairs. Two lines whose addresses differ only within ``ORDER_BITS`` adjacent
bits always fold apart, because each bit of such a window lands on its own
bit of the fold, so a power-of-two stride keeps ``2^ORDER_BITS``
consecutive lines apart. The earlier compare on ``line[10:3]`` alone made
every line of a bank match under strides of 128 KB or any larger power of
two, and every message of the bank then left in the bank's order.

A queue place holds ``line[39:11]`` and the fold in place of
``line[10:3]``, so the fold adds no flip-flop. The fold is its own inverse
over those bits, so the header builder restores ``line[10:3]`` by folding
the stored word again, once for each of the two header slots, and then
``line[2:0]`` from the bank number, as the top does for every header.

A header flit takes up to two HOM messages, picked from the sixteen queue
heads, each slot taking the next queue in turn after the last one picked:

- slot 0 takes the data message whose line is at the head of the line
  buffer, or else a read, or else another message without data;
- slot 1 takes a read, and only a read.

Two messages that are not reads never share a header flit. The header flit
waits while a granted line is still on its way, and while no line is held
but some bank has a data message queued, so that waiting reads ride in the
spare slot of a writeback's header flit.

A place is owed to its bank when its message leaves. Each bank gets at most
one place back a cycle, a read's place first, marked by ``hom_read_credit``.

Inbound data arbitration
~~~~~~~~~~~~~~~~~~~~~~~~

The crossbar writes at most one beat a cycle into each bank's two-beat data
buffer, and it holds a write credit counter for each bank. The mesh DAT
stream and link receive's data stream offer one beat each a cycle. Where
both offer a beat to one bank with a credit, the link beat is written first.
Link receive has no spare cycle at the line rate (three flits a DRS), so a
cycle that its beats lose is lost for good, while the mesh stream has
credits with which to slow the mesh stop.

The mesh stream's wait is counted for each line. The count rises in every
cycle in which a beat of the line is at the head of the mesh stream and is
not written, whether it waits behind a link beat or for a credit. It keeps
its value between the line's two beats and is cleared only when the line's
second beat leaves the beat buffer, written or dropped. When it reaches
``MESH_WAIT_LIMIT`` (8), the line is urgent. Its beats are then written
first, and the link beats to its bank are held off in every cycle in which
one of its beats is offered, while link beats to other banks still go. A
mesh line therefore loses at most ``MESH_WAIT_LIMIT`` cycles to link beats,
and after that each of its beats waits only for its bank's next write
credit. A bank frees a buffer place for every beat it writes to its SRAM,
and its port serves writes after the high half of a granted line and the
re-read that can follow it, at most two cycles for each line granted.

Three assertions in the crossbar hold the bound in every run of the top
testbench: a mesh beat loses a cycle to a link beat only while the count is
below the limit, each such loss raises the count by one, and the count falls
only when a line's second beat leaves or after a reset. In the bench list
and the workload seeds no mesh line lost more than 4 cycles to link beats
(``runs/throughput-9.rst``).

Without a bound, a run of home data to one bank took every credit of the
bank, and ``test=ordering`` stopped on the watchdog because a writeback's
data never entered. With a count for each beat, as in the first form, the
count started again for the second beat, so a line could lose up to twice
``MESH_WAIT_LIMIT`` cycles. The value 8 is the only one tried
(``runs/throughput-7.rst``).

Outbound mesh data
~~~~~~~~~~~~~~~~~~

The mesh egress counts the mesh stop's DAT credits, and the crossbar grants
a line to the mesh stream only while the egress reports room. A line
normally takes two credits at its grant, and its beats go straight from the
stream into the port register in consecutive cycles. With one credit left
and no granted line still on its way, a line is granted on that one credit.
Its first beat leaves at once, and its second beat waits in the port
register, with ``mesh_out_dat_valid`` low, until the mesh stop returns a
credit. No line is granted while it waits, so no beat of another line comes
between the two, and an assertion in the egress checks that the stream
brings nothing while a beat waits. A mesh stop with one DAT place gets one
beat per credit round trip. With more places, a line is also granted on one
credit whenever a single credit is left and no line is on its way, so its
second beat can wait for a returned credit there too. ``test=one_dat_credit``
gives the mesh stop's output channels and the link's HOM class one place
each.

Reset
~~~~~

``rst_n`` may be low for a single cycle, while the top's units see it two
cycles after the pin and the banks three. The reset pipeline therefore
holds its first stage low until four cycles after the pin rises, so that
every unit is reset for at least four cycles and after all that was under
way at the pin has reached it. Three kinds of register take other resets:

.. list-table::
   :header-rows: 1

   * - registers
     - reset
     - reason
   * - valid and credit outputs, the parked mesh beat, and the counters, occupancy and error registers of the register port
     - the pin, and the pipeline's first stage
     - clear from the first edge that sees the pin low, and stay clear until the units behind them are reset
   * - credit counters of the mesh stop's and the link layer's credits
     - the pin
     - count the credits returned from the first cycle after the pin rises
   * - the register port's address and data phase, ``CTRL``
     - the pin
     - take an access in the first cycle after the pin rises

A unit in reset sends nothing, so no header that a bank sent before the
reset takes a credit counted after it. The agent returns its first credit
in the seventh cycle after ``rst_n`` rises. ``test=short_reset`` resets the
agent for one to three cycles at several points of a transaction and of
steady traffic, and checks the credit counts, the counters and that nothing
from before the reset leaves.

Snoop latency
-------------

A remote snoop without conflict must reach the mesh port within 10 cycles of
the link port. The path has no band register. The mesh egress takes a header
straight into its port register when its queues are empty, which leaves room
for two back-to-back chain joins ahead of the snoop in its bank. The table
follows a snoop in the second slot of its flit.

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
   * - t
     - flit at ``link_rx``, loaded into the link port register
   * - t+1
     - slot decode
   * - t+2
     - the second slot waits for the first
   * - t+3
     - steering across the band into the bank's snoop queue
   * - t+4
     - S0, a snoop goes first
   * - t+5
     - S1, one cycle later for each chain join ahead of it (at most two)
   * - t+6
     - S2, header into the bank's output register
   * - t+7
     - mesh egress, across the band into the mesh port register
   * - t+8
     - ``mesh_out_snp_valid`` at the port, or t+10 behind two joins

The workload run measures 8 cycles, and the ``ordering`` run 9 behind two
joins, against the bound of 10.

Each band crossing on this path (link decode to any bank, any bank to the
mesh egress) is at most about 430 um of buffered M6 in one cycle.

Line rate
---------

The line-rate goal is 300 cycles per 100 lines in each of the four data
directions, with reads and writebacks flowing together (specification,
"Latency and throughput"). On the link transmit side a writeback takes its
header flit and two data flits, and a read rides in the second slot of that
header flit, so the link keeps 300 cycles only if a writeback line is ready
in the orderer at every header flit. The orderer holds two lines, which last
six cycles of the link, and a line is ready there 5 cycles after its bank
asks for the link stream. Some bank must therefore ask in nearly every cycle
in which a line place frees.

In the release RTL the link lost 13 cycles per 100 lines, because a read
that waited for its bank's read place at the head of the request queue held
up the writebacks behind it, in 4,285 of 5,008 bank cycles
(``runs/throughput-5.rst``). A writeback was taken only once the read ahead
had left on the link, and its line reached the orderer 20 to 30 cycles
later. Writeback supply followed read departures, which followed writeback
supply, and that loop had no slack at the line rate. The design breaks it in
four places:

- A read without a read place is parked in its entry, so writebacks enter
  the banks without waiting for reads.
- The orderer keeps reads and other messages apart and orders only within a
  line, so a writeback can pair with a read of any bank.
- The writeback backlog waits where it holds nothing up: in entries whose
  grant is held, and in parked sends. In a prototype with parked reads alone
  it waited at the head of the update queue, held back the DRS and
  ``NDR_WB_DONE`` updates behind it, and with them the link receive credits,
  and link receive fell to 310 to 338.
- Each stream can hold a line of its own in the bank, so a bank can offer a
  link line while its mesh line waits for the mesh stream. With one buffer for both streams
  (prototype N6 of ``runs/throughput-6.rst``, seed 3), no bank asked in 22
  of the 222 cycles in which a line place freed, often because a bank's link
  line sat behind a mesh line that waited for its grant.

Two changes of the top complete it. The inbound crossbar lets link receive's
beats go first at a bank (see "Inbound data arbitration"). With the earlier
alternating rule, mesh out lost up to 3 cycles per 100 lines once the mesh
writeback stream caught up with the DRS stream at the same banks
(``runs/throughput-7.rst``). The orderer's second slot takes only reads,
which is all the workload puts there, and the orderer's order check
compares a fold of ``ORDER_BITS`` bits rather than the whole line. Both make
the orderer smaller. The fold leaves the workload's figures as they were
with eight plain line bits, and it keeps the line rate under strides that
are large powers of two, which the plain bits did not:

.. list-table:: Reads and writebacks on lines 128 KB apart, ``test=stride`` (``runs/throughput-9.rst``)
   :header-rows: 1

   * - order check
     - link transmit, link receive, mesh in, mesh out (cycles per 100 lines)
   * - ``line[10:3]``
     - 300, 484, 261, 483
   * - fold of ``line[39:3]`` into 8 bits
     - 300, 300, 273, 300

The bank holds only the low halves of waiting lines, because only what the
first beat needs must be there when the grant comes. Two full output
register pairs gave workload figures as good, with 512 more flip-flops a
bank. One pair shared by the streams let mesh out drift to 301 or 302, and
reading both halves only after the grant lost up to 4 cycles per 100 lines
on three figures and made ``test=ordering`` run past its cycle limit. A
select between two low-half buffers and the pins missed the bank's port
budget however finely it was split (by 30 ps in 32 slices), because the data
pins need their value about 85 ps after the clock edge. The output register
with a side buffer meets the budget, and the re-read that a reversed order
costs moves mesh in from 273 to 265 on six seeds.

The grant limit rests on the variants of ``runs/throughput-5.rst`` and
``runs/throughput-6.rst`` and on the line-buffer variants above. A rule that
reserved HOM places for granted writebacks deadlocked, because a snoop
response at the head of the update queue waited for a place that only the
cancels behind it would free. With one output pair, a limit held at all times
took 995 cycles for 1,000 new transactions instead of 780. With the low-half
buffers, a limit held only while a send is parked gave 302 on both link
figures and 303 on mesh out on seeds 7 and 8. Holding it also while a line
waits in the bank's link line queue keeps every figure within its goal on
all eight seeds. Its value was not tuned, since that would fit it to one
workload.

.. list-table:: Workload run, seeds 1 to 8 (``runs/throughput-9.rst``)
   :header-rows: 1

   * - figure
     - goal
     - result
   * - cycles per 1,000 new transactions
     - at most 1000
     - 780
   * - link transmit (cycles per 100 lines)
     - at most 300
     - 300
   * - link receive
     - at most 300
     - 300
   * - mesh in
     - at most 300
     - 265, and 283 on two seeds
   * - mesh out
     - at most 300
     - 300, and 299 on two seeds
   * - snoop latency (cycles)
     - at most 10
     - 8 to 9

These figures are those of the top testbench's workload run
(``test=workload``) in Verilator with the bank as adopted. The top's
changes (the per-line mesh wait, the fold and the grant assertions) were
measured on the previous bank, where they kept every figure within its goal
on all eight seeds, moved mesh in and mesh out on one seed and the snoop
latency on two (``runs/throughput-9.rst``). On the whole design as adopted, the workload run gives at most 300 on seeds 1 to 8 and every run of both bench lists passes (``runs/throughput-9.rst``).
``test=ordering`` ran in 29,847 of its 30,000 cycles with the adopted bank
and in 27,639 with the top's changes on the previous bank. That margin is
small, and a change that slows its read-after-writeback sweeps by a few
cycles each makes it run past its limit without any stall.

Timing budgets
--------------

The period is 1.111 ns, with 35 ps of setup uncertainty and 8 ps of hold
uncertainty. Timing is closed at SS (0.63 V, 100 C) with hold also at FF,
with 5% on-chip variation on cells and nets, early and late, and 10% on the
SRAM macros, which have only a typical timing view.

.. list-table:: Port budgets inside the block
   :header-rows: 1

   * - interface
     - outside
     - inside, after uncertainty
     - consequence
   * - mesh stop, west
     - 720 ps
     - 356 ps
     - port registers at the west edge, one buffer to the port
   * - link layer, east
     - 500 ps
     - 576 ps
     - port registers at the east edge
   * - AHB-Lite, scan and reset, south
     - 600 ps
     - 476 ps
     - first registers near the south edge
   * - bank ports, all eight instances
     - 778 ps (70%)
     - 298 ps
     - every bank port registered next to its pin, with no logic between the register and the pin

The bank budget leaves the top 778 ps from a top register to a bank pin and
from a bank pin to a top register, which covers the 430 um band crossing. The
same budget holds for every instance, because every bank port is registered
at its pin and every bank has the same clock budget.

The bank's line outputs (``rdat_entry``, ``rdat_node``, ``rdat_txn``,
``rdat_data``) keep to the same rule. In V17 they passed a two-way select
between the two line buffers and the pins, which synthesis estimated 101 ps
short of the budget. They now come from the output register and the line
header registers alone, and the selects lie ahead of them, between the grant
register, the side buffer and the SRAM's read data on one side and the
output register on the other. Bank synthesis estimates the worst port path,
from an output register flip-flop to its ``rdat_data`` pin, 2.3 ps early,
and the worst path between registers, from the S1 event register through
the pick of the match flip-flop read into the S1 line register, 8.1 ps
early. The SRAM has only a typical timing view, so the path from its read
data to the output register is an estimate until it is timed against the
slow corner, and the bank's routed timing met with +48.3 ps of setup at sign-off (``runs/signoff-4.rst``).

Hold margins
~~~~~~~~~~~~

Hold repair pads each path to a margin above the constraints' own hold
check, which already holds the 8 ps of uncertainty. The margin covers what a
repaired path loses between the repair and sign-off, and the places where
flat timing reads hold worse than a level alone.

.. list-table::
   :header-rows: 1

   * - paths
     - margin
     - reason
   * - bank, every path
     - 5 ps
     - flat timing reads hold inside a bank up to about 5 ps worse than the bank alone
   * - top, every path
     - 10 ps
     - a repaired path of the top lost at most 9 ps between the repair and sign-off
   * - top, input ports, in the ECO on the extracted wires
     - 10 ps more
     - flat timing counts the input budgets from a register clocked up to 8.6 ps earlier

The top's margin was measured on the layout of commit 3460a0f, which was
repaired to 25 ps. There the lowest hold slack of the top's own paths was
17.6 ps in the flow's final timing and at least 16.0 ps at sign-off, so no
repaired path lost more than 9 ps. Flat timing reads these paths within
1.3 ps of the top alone, apart from a few with more than 35 ps of slack. The
margin is therefore 10 ps. On the layout built
with it, the lowest hold slack at sign-off is 11.6 ps, on scan paths of the
link transmitter (``runs/hold-1.rst``), and 8.3 ps in the release run
(``runs/release-1.0.rst``).

The constraints count each input's budget from the register whose clock
arrival is nearest the mean over the registers. Flat timing takes the banks'
registers into that mean, and so picks another register than the top alone.
On the layout of commit 3460a0f its register was clocked 8.6 ps earlier at
FF and 5.3 ps earlier at SS, and at a 15 ps margin the input
``mesh_in_dat_data[208]`` read -1.8 ps of hold in flat timing at FF. The
order depends on the layout, and on the layout of ``runs/hold-1.rst`` the
flat register comes 2.8 ps later. The ECO on the extracted wires
(``flow/eco.tcl``) therefore counts and repairs hold with every input's
minimum delay at -10 ps in place of 0 (``hold_input_shift``), and puts the
constraints' value back after the repair. This is the only difference
between the constraints that hold repair uses and the constraints of
sign-off and hand-off. The repairs before routing leave the shift out. With
the shift in place there, their wire estimates padded the mesh data inputs to
a mean of about 60 ps of hold at FF on the extracted wires, where 20 ps was
asked, and those inputs then missed setup at SS by 0.5 ps at sign-off.

Floorplan
---------

The die is a rectangle. Two rows of four banks lie above and below a band
that holds the top logic and runs west to east. Banks are numbered by column
from the west: ``u_bank0`` to ``u_bank3`` in the north row (orientation R0),
``u_bank4`` to ``u_bank7`` in the south row (MX), so that every bank's pins
face the band. The channels between banks are at most 12 um wide and hold
no logic. Only the central channel of the south row carries the clock and the
south-edge signals, on M7.

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - derivation
   * - bank
     - 83.376 x 66.96 um
     - 54% standard-cell utilization at the floorplan over the core less macros and halos (below)
   * - line-data SRAM
     - 33.25 x 46.8 um
     - at the bank's far corner, pins facing into the bank
   * - state SRAM
     - 6.08 x 16.8 um
     - beside the tracker control
   * - band
     - 120.96 um high
     - from the wire count and the top's global route (below)
   * - channel
     - 9.936 um
     - at most 12 um
   * - die
     - 363.312 x 254.88 um
     - four bank columns with three channels, two bank rows and the band

Bank outline
~~~~~~~~~~~~

The first synthesis gave 1,827 um2 of standard cells. At 54% that needs
3,383 um2 of free core. The two SRAMs with a 1.08 um halo take
35.41 x 48.96 + 8.24 x 18.96 = 1,890 um2, so the core needs about
5,270 um2. The bank is 83.376 x 66.96 um (193 columns of 0.432 um and 31
rows of 2.16 um), with the core 1.08 um inside the edge, which keeps the
site, M4 and M5 tracks aligned in the R0 and MX copies. Its utilization at
the floorplan is 53.5%.

The floorplan check divides the bank's standard-cell area by the 3,415 um2
of rows in the outline and allows 54% within 2 points, that is 1,912 um2
at most. The line-rate design's 1,888.3 um2 at synthesis gives 55.3%,
against the release's 55.0%. Its utilization at the floorplan is 55.4%, and 71.2% when routed (``runs/signoff-4.rst``).

Band height
~~~~~~~~~~~

About 1,900 signals cross the band's centre line from east to west: the four
256-bit data streams (about 1,050 wires with their controls), the eight
banks' header outputs, which run to both the mesh egress and the link
transmitter (8 x 69 wires), the request and snoop buses (2 x 62), the update
and credit wires, and the register port's bank signals. The band routes them
on M4 (0.048 um pitch) and M6 (0.064 um pitch) at 55% use, and the M6
supply straps take about 17% of the M6 tracks. One micrometre of band height
then carries 0.55 x (20.8 + 0.83 x 15.6) = 18.6 wires, so 1,900 wires need
102 um. The top's first global route, with the band at 103.68 um, showed
3,115 nets crossing the centre line (the header buses run to both ends of
the band, which the estimate counted once) and 1,007 tracks of overflow.
At 55% use of M4 and M6 those nets need about 124 um before the straps. The
band is 120.96 um, where the global route leaves 352 tracks of overflow
after repair and the detailed route is clean (``runs/top-route-1.rst``).

Bank pins
~~~~~~~~~

A bank has about 410 input and 380 output pins, all on its band-facing edge,
with the clock pin at the middle of that edge. On the vertical layers M3
(0.036 um pitch) and M5 (0.048 um pitch), at one pin every second track,
790 pins need about 40 um of the 100 um edge, so they are spread over the
middle of the edge in the order of the band's buses.

Unit placement
~~~~~~~~~~~~~~

The top's units are placed along the data flow of the band. The mesh ingress
and the mesh egress sit at the west end, next to the mesh stop pins, and the
link receive decoder and the link transmit orderer at the east end, next to
the link layer pins. Each crossbar slice sits in the bank column that it
serves, between that column's north and south bank. The register port lies by
the south channel that carries its pins.

.. image:: images/cpa_top.png
   :width: 640
   :alt: Placed top with its cells coloured by unit, the banks and their SRAMs, and the port groups

Left to itself, the placer put the queues that collect the eight banks'
headers (mesh egress, link transmit) near the middle of the band, and drew
slices 0 and 3 into columns 1 and 2. Every header then crossed the band
once to its queue and again to its port. The first global placement is
therefore guided. Each guide fences a group of units into a box of the band,
and the guides are removed after that placement, so that the incremental
placement, repair, clock tree and hold repair move cells freely. The
arrangement stays, because incremental placement starts from it.

.. list-table:: Placement guides of the first global placement
   :header-rows: 1

   * - guide
     - x range (um)
     - height
     - units
     - cell area in the box
   * - west
     - 0 to 130
     - band
     - mesh ingress, mesh egress, slice 0
     - 3,803 um2 in 15,444 um2
   * - column 1
     - 135 to 175
     - 60 um about the band's centre line
     - slice 1
     - 143 um2 in 2,400 um2
   * - column 2
     - 188.3 to 228.3
     - 60 um about the band's centre line
     - slice 2
     - 143 um2 in 2,400 um2
   * - east
     - 233.312 to 363.312
     - band
     - link receive, link transmit, slice 3
     - 4,434 um2 in 15,444 um2

The end boxes reach past the first and last bank column, so that the two
units at each end, about 4,000 um2 of cells, fill no more than 29% of their
box against the placement density of 45%. End boxes 105 um wide, with the
slice boxes centred on their columns, left 2,028 tracks of global-route
overflow instead of 2,256, but 1.7% more wire and 2,703 more cells. The
register port, the crossbar's arbiters and the reset pipeline are not guided.

Cells are found by instance name. Registers and the cells of the kept slice
modules carry their unit in their names (``u_ingress.``, ``u_mesh_tx.``,
``u_xbar.g_column[k].u_slice/``, ``u_link_rx.``, ``u_link_tx.``), and the
anonymous logic between registers joins the unit that most of its wired
neighbours belong to, ring by ring (``flow/place_guides.tcl``). The layout
pictures colour the cells by the same rule.

Guided, the top at global routing has a setup WNS of +32.3 ps instead of
-5.2 ps and a hold WNS of +20.6 ps instead of +12.7 ps, with 10.6% less wire,
3,805 fewer cells and SLVT on 3.3% of its cells instead of 11.3%. The global
route leaves 2,256 tracks of overflow instead of 1,253, where the north banks'
header buses enter the mesh egress (x from 80 to 120 um, near the band's north
edge) and at the east edge of the column 2 box. The detailed router clears it.
The figures and the variants tried are in the run record top-place-3.

Power grid
~~~~~~~~~~

Banks route on M1 to M6 and have their supply pins on M6 straps, in a
pattern symmetric about the bank's horizontal centre line so that the R0 and
MX copies match. The top routes signals up to M7 and uses M8 and M9 for
supply. Because M6 and M8 both run east to west, the top adds M7 supply
straps over every bank, crossing its M6 pins, and M5 to M7 straps in the band.
Power enters through bumps at a 50 um pitch for each rail, given to sign-off
as pad-sized sources on M9. M8 and M9 carry nothing but supply, so their
straps are 2 um wide, the layers' width limit, every 6.25 um for each net.
The bumps are 16 um pads on a 50 um grid for each rail, with the VSS grid
half a pitch away in both directions, and each pad is centred on a strap of
its net and feeds the three straps of its net that lie under it.
``scripts/bump_sources.py`` writes these feed points from the top's DEF into
``signoff/cpa_top.toml``, one point for every micrometre of strap under a pad.

The M7 straps over a bank belong to a grid of that bank and are placed from
its own origin, so that all eight banks are fed at the same points. A grid
over the whole die would not do this, because the 10.8 um strap pitch does
not divide the 93.312 um column pitch. VDD and VSS straps alternate every
5.4 um, placed so that one strap of each net lies inside the state SRAM,
2.7 um either side of its centre (25.072 um from the bank's west edge). Two
more pairs, 1.2 um apart, lie between them, so six straps take the SRAM's
current (about 8.5 mA a rail) straight down to the bank's M6 straps over it.
Each bank is fed through 117 M6-M7 vias on VDD and 120 on VSS. The straps
run north to south, and the M6 pins are symmetric, so the MX copies are fed
at the same points in the bank's own coordinates. The channels between the
banks carry no M7 strap, as they hold no cells.

The static IR-drop limit of 3% per rail is shared between the levels, since
their drops add: 2.5% at the top and 0.5% in each bank. For the drop
analysis each line-data SRAM draws 3 mW and each state SRAM 1 mW on top of
its Liberty power. The top's sign-off draws each bank's power at its pins.
The bank's own sign-off is fed at exactly the points where the top's vias
land on its pins, which ``scripts/bank_sources.py`` computes from the top's
strap settings and the bank's abstract and writes into
``signoff/cpa_bank.toml``. The script stops if any two banks would be fed at
different points. Each level's sign-off run sees only its own share, so
``make own-flat-ir`` solves the whole path once, from the bumps through the
top grid into one north and one south bank, against the 3% limit. It also
measures each of the two banks from its pins, as each cell's drop less that
of the nearest top via on the bank's pins, against the bank's 0.5%, and
checks that those vias are the feed points of the bank's own sign-off.

Clocking
--------

``clk`` is the only functional clock. Its port sits on the south edge at the
central channel. The trunk runs north in that channel to the band's centre,
where an H-tree along the band feeds the eight bank clock pins and the top's
leaf clusters.

.. list-table::
   :header-rows: 1

   * - clock budget, each corner
     - figure
   * - insertion, top root to any flip-flop or SRAM clock pin
     - 600 ps at most
   * - skew over all levels, SRAM clock pins included
     - 100 ps at most
   * - bank pin to its sinks
     - 137.0 ps at SS and 83.5 ps at FF, each within 20 ps, for all eight instances; set from the first routed bank and rebudgeted once (below)
   * - top leaf clusters
     - delayed to match a bank's pin-to-sink latency

The first bank budget, 153.5 ps at SS and 91.5 ps at FF, was read from the
routed bank alone, whose clock port the bank's constraints drive through a
buffer cell. In place the top's tree drives the bank's clock pin with a
sharper edge, and the bank then takes 137.0 and 83.5 ps. The budget was set
again to those figures, once, and the top's leaf clusters are delayed to
match them (``flow/clock_budget.tcl``, ``runs/top-clock-1.rst``).

The SRAM clock pins are balanced with the flip-flops on the register tree.
Each SRAM clock pin has its own leaf buffer, fed from the tree net whose
latency brings it nearest the flip-flops' mean.
There are no synchronizers, since every port is on ``clk``. Clock gates
(``ICGx1``) stand behind ``cpa_clock_gate``, with the test enable on
``scan_en``, and gate the per-entry match flip-flops, the 256-bit data
registers and the queues. Every gate's enable includes the reset, so that
synchronous resets reach gated flip-flops.

Scan
----

Full scan uses ``SDFH`` flip-flops, and every flip-flop has a synchronous
reset or none. Each bank has two chains and the top has eight scan ports.
Chain ``k`` runs from ``scan_in[k]`` through a share of the top's flip-flops
and bank ``k``'s two chains to ``scan_out[k]``. Every chain is stitched by
placement, ends on a lockup latch where it leaves a bank, and is balanced to
within 10%.

Verification
------------

The message and pipeline models are described in ``doc/models.rst``. The
top-level testbench runs the mesh stop, the link peer and the remote homes as
models against a reference model of the specification. Its workload run
prints the figures that the top's sign-off reads as goals.

.. list-table::
   :header-rows: 1

   * - line
     - meaning
     - bound
   * - ``FIGURE cycles_per_1000_txn N``
     - cycles to accept 1,000 new transactions under full offered load, dataless
     - at most 1000
   * - ``FIGURE link_tx_cycles_per_100_lines N``
     - cycles for 100 lines on the link transmit side, steady state, with reads and writebacks flowing together
     - at most 300
   * - ``FIGURE link_rx_cycles_per_100_lines N``
     - likewise, link receive, in the same run
     - at most 300
   * - ``FIGURE mesh_in_cycles_per_100_lines N``
     - likewise, mesh inbound
     - at most 300
   * - ``FIGURE mesh_out_cycles_per_100_lines N``
     - likewise, mesh outbound
     - at most 300
   * - ``FIGURE snoop_latency_cycles N``
     - worst remote snoop without conflict, ``link_rx`` to ``mesh_out_snp``
     - at most 10

The project's own scripts measure what sign-off does not: flat setup and
hold across both levels with extracted parasitics, insertion delay and skew
per bank instance, hold-buffer area (under 10% of cell area), SLVT share (at
most 32% of cells), utilization, the scan shift through every chain, and the
static drop from the bumps into one north and one south bank.

Every mutant that the sign-off draw leaves alive either gets a stronger
testbench check or, where no legal use of the ports can tell it from the
design, a written argument backed by a port-by-port comparison of scratch
runs (``runs/mutants-1.rst``).

RTL freeze
----------

The RTL is frozen at commit edb0aa3, the last commit that changed ``rtl/``.
The die is 363.312 x 254.88 um. The bank's standard-cell utilization is
53.9% at the floorplan and 69.5% when routed; the top's is 15.4% of its free
core at the floorplan and 21.2% when routed (``runs/own-checks-1.rst``).
From here on an RTL change needs a reason from a report, a review or a
failing test, named in its commit message. The open line-rate figures
(``runs/throughput-1.rst``) are such a reason.

One change has been made since, at commit 731f73a, for that reason: the
share of a bank's link HOM places that reads may hold, with four places a
bank, two HOM messages of one bank in one header flit, and six DRS credits
(``runs/throughput-2.rst``). The die is unchanged. The bank's utilization is
now 54.4% at the floorplan and 69.4% when routed, and the top's 17.9% and
27.0% (``runs/own-checks-2.rst``).

A second change followed, for the same figures after a review of where they
were lost: the mesh response channel carried one header for each read and
two for each writeback, so at the line rate it had no spare cycle. A
writeback now ends at the caching agent with its data beats, its entry
retires at ``NDR_WB_DONE`` without ``CMP_WB_DONE``, and a read is held behind
the unsent writebacks of its line (specification, rule 4). The protocol and
pipeline models were changed with it and merged ahead of its RTL
(``runs/model-3.rst``), and the
specification's review cases are R3-1 to R3-12 in ``doc/design_review.rst``.
The response channel is now idle for a third of the window, and the three
measures of the first change are each still needed (``runs/throughput-3.rst``,
``runs/throughput-4.rst``).

A third change follows for the same figures (``runs/throughput-5.rst`` to
``runs/throughput-9.rst``), described under "Line rate": parked reads, parked
sends and held grants kept in the entries' own flags and offered round
robin, with a watch for parked reads, the grant limit with a count of every
granted, unsent writeback, the HOM place check on every message that is not
a read, a line queue for each stream, an output register and a side buffer
with the high half read at the grant and the line outputs registered at the
pins, the orderer's two HOM queues for each bank with each line's order on
a fold of the line address and the second slot for reads only, the inbound
crossbar's link-first arbitration with a wait bound for each mesh line, and
the bank input ``hom_read_credit``, whose marked credits always free a
read's place. The top no longer frees a bank's HOM places in header order.
The review of its first form is R4-1 to R4-15 in ``doc/design_review.rst``.

The review of the design as adopted is R5-1 to R5-12. It found that the
offer waited behind a replayed read that could not go, which starved parked
reads and held grants under chains of reads, and the offer was changed
(R5-1, R5-2). The design as adopted passes both bench lists in both
simulators, the bank's starvation cases with its wait assertion, the
four-state reset check at both levels, and the workload goals on seeds 1 to
8 (``runs/throughput-9.rst``). Each of the crossbar's five assertions was
seen to fail on a broken copy. Its layout and sign-off are recorded in
``runs/signoff-4.rst``, and those of the current design in
``runs/signoff-5.rst``. Still open:

- a bound for held grants and parked sends, which no watch covers, so a
  held grant can in principle fall into step with replays and snoops as
  parked reads did before the watch;
- a read released by rule 4 looks sent until its replay commits, and the
  pipeline model shows it taking a stray DRS in that window, which the
  release already did (``doc/models.rst``). A correct home sends no such
  DRS;
- the wait bounds and the per-line mesh wait are liveness properties, which
  the models cannot prove; they rest on the testbenches.
