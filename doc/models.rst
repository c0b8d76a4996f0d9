Protocol models
===============

Two Murphi models check the conflict and ordering rules of the tracker
bank. The message
model checks the rules between the caching agents, this agent and a remote
home, with the agent reduced to its rules. The pipeline model checks one
bank cycle by cycle, with its tables, its S0, S1 and S2 stages and the
stalls and bypasses of the plan. Both run at the smallest size at which
requests collide: one or two lines and one entry reserved for snoops
(``SNOOP_RESERVE`` is 2 in the RTL). The message model has four entries,
so that a read replayed behind its chain can meet an unsent writeback of
its line. The pipeline model has three, and two of its pass runs open all
three to local requests for the same case. Both models let the bank's
parked reads, parked writeback sends and held grants leave in any order,
and both have the link's separate HOM places for reads and for every other
message. The pipeline model tells these waiting entries apart by the status
flops the bank RTL uses for them, and decodes the responses of the home and
the caching agents from the same flops, so that it can flag a response that
its entry does not expect.

Running the models
------------------

You need the model checker rumur (``apt-get install rumur``). The make
target installs nothing and stops with that hint if rumur is missing.

.. code-block:: sh

   make model          # every pass run, then every negative run
   make model-pass     # the pass runs only
   make model-wide     # the pipeline with a wider environment, about 30 minutes

``model/run_model.sh`` generates C from each model, compiles it with
``cc -O2 -mcx16 -lpthread`` and runs it under a time limit
(``MODEL_TIME_LIMIT``, 300 s) on ``MODEL_THREADS`` threads (4). A model
passes only if it explores every state, reaches every ``cover`` and finds no
error. A run that exceeds the limit fails. Logs, generated C and verifiers
are placed in ``build/model``.

Each negative run, listed in ``model/negative_runs.txt``, sets one constant
of a model so that one rule or mechanism is broken. The run must stop with
an error whose report contains the text given in the list, so every check
of the models is seen to fail once. Negative runs use one thread, which
gives the shortest counterexample, and four of them run at a time.

Results
-------

The figures are from the runs of ``make model`` with ``MODEL_THREADS=4``,
four runs at a time, on the project machine with rumur 2025.02.02 from the
Debian package. The machine was shared with
other jobs, so check times can vary by about a fifth from run to run, and
the pipeline runs took up to a third longer than on an idle machine. The
run ``pipeline-two-writebacks`` is the closest to the limit. The
check time is the one that rumur reports, progress check included.

.. list-table::
   :header-rows: 1

   * - Model
     - Size
     - States
     - Check time, 4 threads
     - Result
   * - message
     - one line, 4 entries, 1 reserved, 2 on-die caching agents, 2 remote
       requesters, one home
     - 460,659
     - 58 s
     - no error, 14 covers reached
   * - message-read-before-data
     - as message, with caches that request the line between their
       writeback request and its data beats
     - 755,304
     - 89 s
     - no error, 14 covers reached
   * - pipeline
     - one bank, 3 entries, 1 reserved, 2 lines, one open snoop, one open
       writeback, 1 read and 1 other link HOM place, other output queues of
       one slot, 2 replay places, stray responses, offer held on a parked
       read
     - 127,627
     - 130 s
     - no error, 23 covers reached, 8 of them trivially
   * - pipeline-snoop-chain
     - as pipeline, with one line, two open snoops and three open
       writebacks, without the held offer
     - 115,809
     - 89 s
     - no error, 23 covers reached, 7 of them trivially
   * - pipeline-read-chain
     - as pipeline, with no snoops, no entry reserved, two open reads and
       one open writeback
     - 37,462
     - 23 s
     - no error, 23 covers reached, 12 of them trivially
   * - pipeline-local-line
     - as pipeline-read-chain, with one line, three open reads and three
       open writebacks, without the held offer
     - 72,327
     - 37 s
     - no error, 23 covers reached, 11 of them trivially
   * - pipeline-two-writebacks
     - as pipeline, with two open writebacks, one open read and without the
       held offer
     - 290,161
     - 196 s
     - no error, 23 covers reached, 9 of them trivially
   * - pipeline-snoop-lines
     - as pipeline, with two snoops for each line and two open in all, one
       open read and without the held offer
     - 256,545
     - 189 s
     - no error, 23 covers reached, 12 of them trivially

Most of the check time is rumur's progress check, which runs after the
state search on one thread. Generation and compilation take longer than the
checks. rumur's generation of each pipeline verifier takes about three
minutes on an idle machine and six to seven on a loaded one, and its
compilation under a minute, so each pipeline run takes seven to ten minutes
in all. Run one after the other, as ``make model`` does, the pass runs take
about an hour and the negative runs, four at a time, about 50 minutes more.

Message model
-------------

The message model (``model/message.m``) has one line, two on-die caching
agents behind the mesh, this agent, the link, one remote home and
requesters on two other sockets. The mesh channels REQ, RSP, SNP and DAT are
each in order, with no order between channels. The link classes SNP, HOM,
NDR and DRS are each in order, and acknowledgements travel in the HOM
order. The home follows the home-snooped flow of "Intel's Quick Path
Evolved", section "Coherency Protocol": it takes one request at a time for
the line, snoops every other holder, sends data and completion to the
requester and waits for the requester's acknowledgement before it starts
the next request. It accepts writebacks and snoop responses at any time,
and answers each writeback with ``WB_DONE`` (``NDR_WB_DONE``).

A writeback ends at its caching agent once the agent has sent its data
beats after ``WB_GRANT``, or its ``WB_CANCEL``. The agent may then request
the line again at once. Its writeback entry in this agent retires on
``WB_DONE`` and sends nothing on the mesh. Between its writeback request and
the end of the writeback a caching agent sends no request for the line, as
the mesh interface requires. The run ``message-read-before-data`` drops that
requirement (``READ_BEFORE_DATA`` is 1).

The agent is reduced to rules R1 to R11: request chains of reads and their
hold behind unsent writebacks, grant and send of writebacks, snoop chains,
held snoop responses, retirement on the acknowledgement, the snoop reserve,
the order of acknowledgements, and the answers of a caching agent whose
writeback has no entry yet. A read is about to be sent when it takes its
entry as the head of its chain or when it is replayed as a successor. At
that moment it notes every writeback of the line that has not been sent,
and it is held until each of these has been sent or cancelled. This is the
same rule as R4 for snoop responses. A send event first sends the
responses that it releases and then the read.

Three steps of the agent can wait in the bank: the send of a read for a
read place, the grant of a writeback behind the grant limit, and the send
of a writeback whose data has arrived for a HOM place. The model lets each
of them wait for any time, and each is done by a rule of its own. A parked
read looks for unsent writebacks again when it is sent, and is held if it
finds one, and a released read is parked again. A writeback is unsent from
its request until its header is sent, so a writeback that waits for its
grant, or whose data is parked without send room, holds the reads and snoop
responses of its line. This allows more delay than the bank's limits do.
The link keeps the HOM order only per line. With one line that is the
whole order, so the link classes are as before.

.. list-table::
   :header-rows: 1

   * - Check
     - How the model checks it
   * - Ownership
     - Invariant: at most one agent holds the line exclusive, modified or
       as an unsent dirty writeback, and then no other agent holds it.
   * - Data
     - Every read returns the latest written value, checked when an on-die
       or remote requester installs its data. Every valid copy holds the
       latest value.
   * - Order
     - The home stops on a snoop response that arrives ahead of a writeback
       that its caching agent sent before it answered (R4), on a writeback
       from an agent it does not see as owner, which is how a read that
       passed the writeback of its own agent shows (read hold), and on a
       second request from this socket while one is open (R1, R10).
   * - Unexpected messages
     - Every receiver stops on a message that its state does not expect,
       including a response for a free entry (R7) and a snoop between the
       data and the acknowledgement of a read (SNOOP_WINDOW, R5).
   * - Deadlock
     - From every state, a state can be reached in which every request of
       every agent has completed.

Pipeline model
--------------

The pipeline model (``model/pipeline.m``) has one bank of three entries with
its match flops (valid, line, tail, kind, home response seen, unsent,
writeback holding, held, waiting, data seen), its state table rows (phase,
next pointer and its valid, response, dirty and data flags), the free list,
the line-data rows, two halves per entry, and the line unit's queue and
low-half buffer for each stream. Each rule firing is one clock cycle. Events
arrive from a small environment: new snoops, new local reads and
writebacks, updates by tracker ID for entries in the right phase, and line
data for the write port. The environment takes the headers from three
output queues (mesh SNP, mesh RSP, link HOM with acknowledgements). The mesh
queues have one slot each. The link HOM queue has ``HOME_SLOTS`` places,
``HOME_READ_SLOTS`` of them for reads and the others (``OTHER_SLOTS``) for
every other HOM message. The link takes the oldest read and the oldest other
message in the same cycle, each only once no older message of its line is
queued, so it keeps each line's order but not the bank's. The replay queue
has ``REPLAY_SLOTS`` (2) places. The
home of the environment keeps the window of R5 and sends no data for a
read of a line while a snoop it sent for that line is unanswered.
``NDR_WB_DONE`` (``WB_CMP`` in the model) retires its writeback and needs no
output slot.

Entries and lines are scalarsets, so rumur counts states up to a renaming of
the entries and of the lines. A new transaction takes the lowest free entry,
and a free entry holds nothing, so any free entry would give the same state
and the renaming loses no case. A cycle without an offer is one rule, and a
cycle with an offer is one rule for each entry, so that rumur does not fire
the same cycle once for every entry.

A read that heads its chain, new or replayed, looks in S1 for unsent
writebacks of its line, as a snoop answer does. If it finds one, S2 writes
its row phase as held, sets its held flop and the holding flop of every
unsent writeback that S1 found, and sends nothing. A writeback's send event
(its data-in update when it is sent at once, its parked send, or its
cancel) looks in S1 for another unsent writeback
of the line with the holding flop. If there is none, S2 releases every held
entry of the line. It clears their held flops and queues the release of the
snoop response and then the replay of the read, so the replay queue can take
two pushes in one cycle. A released response is sent without a new match. A
released read is a replay like any other and looks for unsent writebacks
again, so a writeback granted after the read was held can hold it once more.

Three kinds of entry wait in the bank without a queue. Each is recognized
from status flops it already has, written at the end of S1 as in the RTL.
The model clears the unsent flop of every writeback send in S2, where the
held entries of its line are released:

.. list-table::
   :header-rows: 1

   * - Waiting entry
     - Flops
     - Set
     - Cleared
   * - Parked read
     - read, unsent
     - at allocation, when a new read takes no read place, heads its chain
       and is not held
     - when its event leaves S1
   * - Held grant
     - writeback, waiting
     - at allocation, when the grant limit holds the writeback back
     - when its event leaves S1
   * - Parked send
     - writeback, unsent, data seen
     - when a writeback's data-in update without send room leaves S1
     - when its send leaves S1 (S2 in the model)

Reads use the unsent flop only while parked, and writebacks use the waiting
flop only for the grant, since they never join a chain. A held writeback is
also unsent, so the data seen flop tells a parked send from a held grant.

* A new read that finds no read place in S0 is issued without one. If S1
  finds it neither joined nor held, it is parked, and S2 writes its phase as
  parked. A parked read that leaves looks for unsent writebacks in S1 again,
  as a replayed read does.
* A writeback's data-in update that finds no send room (an other place and
  two replay places) claims nothing. S2 writes its phase as parked. The
  writeback stays unsent, so it still holds the reads and snoop responses
  of its line. Its send event is the parked send, which sends the header,
  starts the line read and releases the held entries.
* A new writeback is granted at once unless the bank has a parked send or
  a link line in its line unit and ``GRANT_LIMIT`` granted writebacks are
  unsent, parked ones included. A writeback held back takes its entry and
  waits for its grant. The limit is the number of other places, three in
  the RTL and one in the model.

One waiting entry is offered in each cycle. The RTL moves the offer round
robin, so waiting entries leave in no fixed order, and the model lets any
waiting entry be offered. The offered entry can go in any cycle in which no
replay goes. A replay that can go still goes first, but a replay that waits
for a place does not hold the offer back. The offer skips the entry in S1,
whose flops change as it leaves. The offer is a register loaded from the
flops of the cycle before, so it never holds the entry in S2, which has
just become a waiting entry or stopped being one, and the model skips that
entry too. An offered entry goes when the resources of its kind are free.
S0 takes, in this order: a new snoop, a replay, the offered entry, a
line-data update, a header update and a new request.

The line unit has a line queue for each stream, reads to the mesh and the
rest to the link. The port reads the low half of a stream's next line into
that stream's empty buffer and the high half when the line is granted,
which frees an entry that has retired. The high half goes ahead of line
writes, and line writes ahead of low halves.

The model has the four stalls and the bypasses of the plan:

* S0 issues an event only when the entry, output slots and replay places it
  needs remain after counting the events in S1 and S2. A writeback's
  data-in update, parked send or cancel claims two replay places, an
  acknowledgement or a snoop answer one. The release of a held response
  claims one for the events behind it but does not wait for it, because it
  frees its own place as it leaves the queue. Every HOM message other than
  a read claims an other place, whatever event sends it, and a read claims
  a read place.
* A join holds S2 for two cycles, and in the second cycle S1 holds and S0
  issues nothing.
* A new local request waits while only ``SNOOP_RESERVE`` entries are free.
* A replayed or parked read waits while the reads in the link HOM queue
  and the reads in S1 and S2 together reach ``HOME_READ_SLOTS``. A new
  read does not wait for a read place but parks.
* The S2 row write is forwarded to the next event's S2, merged under the
  write mask.
* S1 matches the flops as S2 leaves them in the same cycle. This extends
  the plan's bypass for retiring entries, see the first counterexample
  below.

Responses an entry does not expect
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

S1 decodes a read's data (DRS), a writeback's data and a writeback's cancel
from the flops of its entry, as the bank RTL does, and S2 drops an update
that S1 has flagged. Read data is taken only while the read is not waiting,
not held, not unsent and has had no data. Writeback data and a cancel are
taken only while the writeback is unsent, not waiting and has no data seen.
A chained read waits from its join until its replay leaves S1. A read that a
writeback's send or cancel releases waits from its release until its replay
leaves S1, which the bank RTL does not do yet (see decision 21).

With ``STRAY_RESPONSES`` set to 1 the environment can also send read data
for a read that has not been sent (chained, held, released or parked), and
data or a cancel for a writeback whose grant is held. Such a response is
offered to S0 below every other source and is lost if S0 takes something
else. It is sent only while its entry is in neither S1 nor S2, so its phase
has not changed by the time it reaches S2. S2 checks every update that it
takes against the row phase, so a response that the flops let through stops
the model as an update in the wrong phase. Three covers show a flagged
response for a parked read, for a released read and for a held grant.

Grant count
~~~~~~~~~~~

The bank counts its granted, unsent writebacks in a register, up at a grant
and down at a writeback send or cancel, all in S2. The model keeps the same
register, wide enough for every entry as the RTL's ``ENTRY_BITS + 1`` bits
are, and the grant limit reads it. When S0 issues a grant, the model checks
the limit again against the row phases of the writebacks. The register
cannot wrap at the model's size. A register of one bit wraps past one, as
the former 3-bit count wraps past seven with 32 entries, and run
``pipeline-grant-count-wraps`` shows that the check catches it.

Offer held on a parked read
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bank's watch holds the offer on a parked read that has waited
``WATCH_LIMIT`` cycles, from the cycle in which the offer reaches it until
the read leaves the park. It only
restricts the order in which waiting entries are offered, which the model
already leaves free, so every order it allows is among those checked. A hold
could still stop the bank where a free order would not, because no other
waiting entry is offered while it lasts. With ``WATCHDOG`` set to 1 the model
may hold the offer on a parked read in any cycle in which it offers that
read, since the wait limit itself is not modelled, and keeps it there until
the read leaves the park. The offer is empty while the held read cannot be
offered, for example while a stray response for it is in S1. While the offer
is held, a replayed read does not take a read place, as the RTL's
``replay_yields`` keeps it back, so the held read gets the next place that
the link returns. Other replays still go ahead of it. The deadlock check
then covers the held offer and the replays that yield to it. The runs
``pipeline`` and ``pipeline-read-chain`` set ``WATCHDOG``, and in the second
a parked send can wait while the offer is held on a parked read.

The bank keeps the hold for two more cycles, while the read that it held is
in S1 and S2. The model ends it in the cycle in which S0 takes the read.
With one read place the two forms do the same, because the read in S1 or S2
counts against the read place and no replayed read could take it.

The model cannot show that a parked read is sent within a bound. The
liveness check of rumur asks only that a state can be reached from every
state, so it shows that every parked read can be sent. It has no fairness
and no check that a state is always reached. A counter of the cycles that a held read waits
would need an environment that returns HOM places within a bound, while the
model's environment must be able to withhold them for as long as it likes to
reach the read limit. The bound therefore rests on the assertion in the
bank bench. For the same reason the model cannot tell whether the offer
waits behind a replay that cannot go, or whether a replayed read yields to
the held offer (decision 22).

.. list-table::
   :header-rows: 1

   * - Check
     - How the model checks it
   * - No event lost
     - Every queue push, the replay queue's included, is checked for room,
       every HOM message must find a place of its own kind, a new
       transaction in S1 must find a free entry, and every update must
       find its entry in the expected phase. The bank must be able to drain
       from every state.
   * - Chain integrity
     - Invariant: every chained entry is the target of a valid next
       pointer, of a pending join write or of a queued replay. A read is
       sent, and a snoop is forwarded, only when no older entry of its kind
       and line is open, so replays follow arrival order.
   * - One sent read per line
     - Invariant: at most one read of a line is sent or delivered.
   * - Read hold
     - A read is never sent while a writeback of its line is unsent, judged
       by the writeback's row phase, so a writeback that waits for its
       grant or is parked counts as unsent.
       Invariant: every held entry has an unsent writeback of its line with
       the holding flop, or its replay is queued or in S1 or S2.
   * - Waiting entries
     - Invariant: every parked read, parked send and held grant has its
       flops, or is its own event in S1 or S2. S2 stops on an offered entry
       whose phase does not match the kind its flops gave.
   * - Unexpected responses
     - S1 flags read data, writeback data and cancels that the flops do not
       expect, and S2 stops on any update that it takes for an entry in
       another phase. With ``STRAY_RESPONSES`` this catches a decode that
       takes a response which no entry expects.
   * - Grant limit
     - A grant is never issued while a send is parked or a link line is
       queued and ``GRANT_LIMIT`` granted writebacks are unsent, judged by
       their row phases.
   * - Line order on the link
     - The home stops on a HOM message that reaches it while an older
       message of its line is still queued.
   * - Reserve
     - A local request never takes one of the last ``SNOOP_RESERVE`` free
       entries.
   * - Read limit
     - A read header is never sent while ``HOME_READ_SLOTS`` reads hold
       the link's read places.
   * - Line data (R9)
     - A line-data write must not reach rows with a read outstanding, a
       read must find rows that still belong to its entry, and a free entry
       has no read outstanding.
   * - Deadlock
     - From every state, a state can be reached with every entry free and
       the pipeline and input queues empty.

Read limit
~~~~~~~~~~

The bank RTL has ``BANK_HOM_SLOTS`` (4) link HOM places, of which
``BANK_HOM_READ_SLOTS`` (1) take reads and the other three take every other
HOM message. The model has ``HOME_SLOTS`` (2) and ``HOME_READ_SLOTS`` (1),
one place of each kind, which is the smallest size at which the read limit
binds. A read claims a read place in S0, as the RTL's ``read_room`` does,
and holds it until the environment takes the read. Two covers show that
the limit binds: a read parked while an other place is free, and a
writeback or snoop response queued behind a read. A read parks only behind
a read of the other line, so a run with one line counts the first cover as
reached.

The pipeline model at its full default size does not finish in the time
limit. With two lines, two snoops for each line, three reads, three
writebacks and stray responses it has more than 1.2 million states even with
entries and lines symmetric, and the state search alone ran past 300 s.
Most of a run's time is rumur's progress check, which runs after the search
on one thread whatever ``MODEL_THREADS`` is, and which visits every state
again on each of its rounds. The pass runs therefore divide the model with
environment limits: ``SNOOPS_OPEN`` and ``SNOOPS_PER_LINE``, and the number
of open reads (``READS_OPEN``) and writebacks (``WRITEBACKS_OPEN``).

.. list-table::
   :header-rows: 1

   * - Run
     - What it adds
   * - pipeline
     - two lines with one snoop and one writeback, so that reads park
       behind reads of the other line and the link's line order is checked,
       with the offer held on a parked read
   * - pipeline-snoop-chain
     - snoop chains and three writebacks on one line, so held grants and
       the grant limit beside snoop responses
   * - pipeline-read-chain
     - three entries open to local requests with two reads and one
       writeback on two lines, with the offer held on a parked read while
       a parked send waits
   * - pipeline-local-line
     - three entries open to local requests on one line, so chains of
       three reads and grants held by a queued link line alone
   * - pipeline-two-writebacks
     - two lines with two writebacks, one snoop and one read
   * - pipeline-snoop-lines
     - snoop chains on two lines, with one read and one writeback

Every pipeline pass run has stray responses. A writeback is held only behind
another one, so the cover of a held grant holds trivially in the runs with
one open writeback, and a read parks only behind a read of the other line,
so the covers of a parked read hold trivially in the runs with one line or
one read.

Read chains
~~~~~~~~~~~

With one of three entries reserved, only two entries are open to local
requests. A chain successor then never meets an unsent writeback, because
the two reads of the chain and the writeback need three entries. The pass
runs ``pipeline-read-chain`` and ``pipeline-local-line`` open all three
entries to local requests and have no snoops (``SNOOP_RESERVE`` and
``SNOOPS_OPEN`` are 0), so the reserve has nothing to protect. They check
chain successors that a writeback holds and released reads that a later
writeback holds again. ``pipeline-read-chain`` opens two reads and one
writeback on two lines, and it is the only run in which a parked read meets
a writeback of its line that arrived after it parked, since the read, the
read of the other line that it waits for and the writeback need three
entries. ``pipeline-local-line`` opens three reads and three writebacks on
one line, so it checks chains of three reads. The seven covers of snoop
cases hold trivially in both runs, and the cover of a held chain successor
holds trivially in the other pipeline runs.

The grant limit holds a writeback back while a link line is queued even
with no parked send. A hold that this term alone decides needs a sent
writeback whose line waits, a granted one and the new one, so three
writebacks open to local requests. ``pipeline-local-line`` has that, and a
cover shows a new writeback held while no send is parked.

Decisions the rules did not settle
----------------------------------

These choices were made for the models. The ones marked as open need a
decision before the bank RTL or the interface specification is written.

#. A caching agent may request its line again as soon as it has sent the
   data beats of its writeback, or its cancel, and the agent holds that
   read until the writeback has been sent. Without the hold the read
   reaches the home ahead of the writeback, and the home returns memory
   data without the written value (run ``message-read-not-held``). The
   mesh interface still forbids a request between ``REQ_WB`` and the data
   beats. The model finds no error without that restriction (run
   ``message-read-before-data``), because the mesh REQ channel and the
   bank's request queue keep such a read behind its ``REQ_WB``, and the
   read is then held. The restriction is therefore a margin rather than a
   need of the agent's rules.
#. (Open) S1 matches the match flops as S2 leaves them in the same cycle.
   The plan's bypass masks only a retiring entry, which is not enough when
   S2 writes the held, holding and unsent flops (run
   ``pipeline-retire-mask-only``, first counterexample below). The wider
   bypass is a per-entry term from the S2 decode, like the retirement mask,
   and adds no address compare to the one-cycle match. Writing these flops
   at the end of S1, as the bank RTL does, gives the next event the same
   view and closes the hazard as well. The model has not been run in that form, and the plan's
   list of bypasses must name whichever form is kept.
#. The home keeps presence per caching agent and sends one snoop for each
   on-die agent that holds the line. Two snoops for one line can therefore
   be open in a bank at once, which is what forms snoop chains.
#. The home serves one request for the line at a time and holds it until
   the requester's acknowledgement. This keeps the R5 window.
#. A caching agent whose writeback has no grant yet answers every snoop
   with RSP_I_WB and its dirty data, since it keeps no copy of the line. It
   answers the later grant with WB_CANCEL.
#. R4 is decided when the snoop response header arrives, and the read hold
   when the read is about to be sent. The message model holds the response
   or the read for the writebacks of the line unsent at that moment. In the
   pipeline the held entry marks those writebacks as holding, and the send
   event of a writeback releases the held entries of its line when no other
   holding writeback of the line is unsent. A writeback granted later
   therefore does not delay a release, and a released response is sent
   without a new match. A released read matches again, so it can wait for
   a later writeback as well, which is safe and keeps one replay kind for
   reads. Writebacks never wait, so held entries are always released.
#. The free flop of a new entry is cleared at the end of S1, together with
   its match flops. S0 therefore counts the entry claims of new
   transactions in S1 and the slot claims of events in S1 and S2.
#. An event held in S1 during a join does its S1 work, including the row
   read, in the cycle in which it leaves S1.
#. S0 takes the highest-priority source whose entry and slots fit, so a
   new snoop that waits for a mesh SNP slot does not block a replay.
   Line-data arrivals go ahead of header updates. The RTL has one update
   queue for every source, so there a header update can wait behind line
   data and the reverse.
#. The data of a read is written to the line-data rows before the bank
   sees its DRS update. A line write starts only when its data-in update
   has room, and a line read, once started, takes two consecutive cycles.
#. Data versions are a fresh flag per copy rather than a counter. A write
   marks every other copy stale, which is exact for the data check and
   keeps the state space small. A line and its two beats or flits travel
   as one message in the message model.
#. A read for shared data always gets DATA_S.
#. A release queues the held response ahead of the held read. The home's
   open request waits for the response, while the read starts a new
   request, and a read that waits at the read limit would otherwise keep
   the response waiting behind it.
#. A snoop's data-in update claims one replay place, since S0 can tell the
   entry's kind from its match flops. Claiming two places for every
   data-in update, as a decode by message source alone would, is also safe.
#. The environment takes HOM messages whatever they hold, as a home that
   sinks every HOM message does, and returns read places and other places
   together, so a read that waits for the read limit always gets a place
   in the end. A released snoop response
   queued for replay behind a waiting read waits with it, because the
   replay queue is in order. The model finds no deadlock from this, but
   such a response does wait behind a read.
#. A writeback whose data is parked stays unsent, for the grant limit and
   for the holds, and only its parked send releases the held entries of
   its line. If the parked data counted as the send, a held snoop response
   or read would reach the home ahead of the writeback (runs
   ``message-parked-send-sent`` and ``message-read-passes-send``). In the
   bank the same fault is a hold match that takes unsent without data seen
   as unsent, as the line-data rule does (run
   ``pipeline-parked-send-sent``).
#. A parked read looks for unsent writebacks again when it is offered,
   because a writeback of its line can arrive while it is parked (run
   ``pipeline-parked-read-unheld``).
#. Waiting entries leave in any order, and both models find no error with
   every order. No rule needs the old arrival order. A second read of an
   open line joins its chain or is held, so two parked reads never share a
   line. A held grant and a parked send are writebacks, and no agent can own
   a line, and so write it back, while a writeback of the line is unsent.
   A parked read of a line with a held grant is held behind that writeback
   when it is offered. The watch's held offer gives one of these orders.
#. The offer is decoded from the flops. A held writeback is also unsent,
   so a decode of a parked send by the unsent flop alone would send a
   writeback that has no data (run ``pipeline-send-by-unsent``), and a read
   parked without its unsent flop is never offered (run
   ``pipeline-parked-read-unmarked``). The offer must skip the entry in S1,
   which the RTL clears only as it leaves S1. With more than one place of a
   kind the entry is otherwise issued twice (run ``pipeline-offer-in-s1``,
   with two mesh RSP places). The negative runs ``pipeline-offer-in-s1`` and
   ``pipeline-replay-own-room`` have one line, because at two lines the
   free order makes the search too wide to reach the fault in time.
#. The link transmitter compares 8 bits of the line. A false match only
   holds a message behind an older message of another line, and the oldest
   message of the bank can always leave, so the link still drains. The
   model compares whole lines. A header flit takes a second message only if
   it is a read, and the model's link takes at most one read and one other
   message in a cycle, which is the same.
#. The message model lets the agent hold any grant for any time, which
   covers every case that the grant limit allows. With one line the limit
   itself can never bind there. No agent can own the line, and so write it
   back, while a writeback of the line is unsent, because every read of the
   line is held behind that writeback.
#. (Open) A read that a writeback's send or cancel releases has its held
   flop cleared as that event leaves S1, and its replay is queued. Until
   the replay leaves S1, none of its flops tells it from a sent read, and
   the replay can wait for a read place for as long as the link keeps the
   read places. The fix that takes a DRS only while unsent is clear
   therefore still takes a DRS for such a read, and the read is then sent
   to the home as well (run ``pipeline-drs-for-released-read``). The model
   sets the waiting flop of a released read and clears it as the replay
   leaves S1, as it does for a chained read. The bank RTL must do the same,
   or mark a released read in another flop, before that fix is complete.
#. The offered entry does not wait for a replay that cannot go, and a
   replayed read yields the read place while the offer is held. If the
   offer waits while the replay queue holds anything, replayed reads from
   open chains that each wait for the read place can hold off every
   waiting entry, a held grant included. If replays always go first, they
   can take every read place that returns ahead of the held read. Both
   were found in simulation of the bank, with reads and grants that were
   never sent. The model cannot find either, because a waiting entry that
   is passed for good can still leave from every state, so neither rule
   has a negative run. The model finds no error with both rules. Neither
   breaks the order of a line. A parked read heads its chain and never
   shares a line with a replayed read, and a replayed read that finds an
   unsent writeback of its line is held again.

Counterexamples
---------------

The counterexamples below came up while the models were built. The model
change each led to is part of the models above.

**Held response released by nobody.** With the bypasses exactly as in the
plan, a snoop response in S2 sets the held flop of its entry in the same
cycle in which a writeback cancel of the same line looks for held responses
in S1. The cancel sees no held response and releases nothing, the snoop
stays held, and a second snoop chained behind it never leaves. The first
form found was two writeback send events in consecutive cycles that both
released one held response, which queued its replay twice. The fix is the
wider bypass of decision 2. Test case:
``tests/cases/model/held_response_release_same_cycle.txt``.

**Reserve taken without an error.** With S0 ignoring only the entry claimed
in S1, a snoop and then a writeback were issued back to back, and the
writeback took the reserved entry. Nothing failed at this size, because
the reserve hid the case of a new transaction that finds no entry. The
pipeline model now checks at allocation that a local request leaves
``SNOOP_RESERVE`` entries free. Test case:
``tests/cases/model/reserved_entry_counted_in_flight.txt``.

**Release that waits for its own place.** The first form of the replay
room check made a release wait in S0 for a replay place for its own
successor. A writeback cancel released a held response and a held read of
the same line, which filled both replay places, and a second snoop then
chained behind the response. The release at the head of the queue waited
for a place that only its own issue could free, and the bank stopped. A
replay now frees its own place as it leaves the queue, which is what the
bank RTL's ``replay_go`` does. Test case:
``tests/cases/model/replay_frees_its_own_place.txt``.

**Grant that keeps a HOM place.** If a grant claims an other place and
keeps it until its writeback is sent or cancelled, the bank can stop with a
snoop response at the head of the update queue waiting for that place and
the writeback's cancel behind it. Only the cancel would free the place. Run
``pipeline-grant-keeps-place`` finds this at two update queue places, in
nine cycles on one line: the grant takes the only other place, the first
snoop's clean response waits for it at the head of the update queue, and
the writeback's cancel is queued behind the response. Without the fault
the model finds no error at two update queue places, with one line or with
two. The grant limit claims no place for this reason, and a
writeback's data, which needs one, parks instead of waiting in the update
queue.

**Read data for a released read.** With stray responses, the flop decode
of the bank RTL with its rule fixes takes read data in 10 cycles on two
lines: a writeback and then a read of one line arrive, the read is held
behind the writeback, the writeback's grant leaves and the agent cancels,
which releases the read and queues its replay. A DRS for the read reaches
S1 before the replay and finds it neither waiting, held nor unsent, so S2
delivers data for a read that the home has not received. Decision 21 closes
this in the model. Run ``pipeline-drs-for-released-read`` keeps the fault.

Each negative run reproduces a review finding or shows why a rule is
needed. Every run and its test case, in ``tests/cases/model`` unless a path
is given:

.. list-table::
   :header-rows: 1

   * - Run
     - Broken rule
     - Check that stops it
     - Test case
   * - message-no-hold
     - R4, DR-1
     - snoop response ahead of the writeback
     - writeback_ahead_of_held_response.txt
   * - message-snoop-retires-in-chain
     - R3 replaced by the plan's retirement in the chain, DR-7
     - deadlock
     - answered_snoops_free_the_reserve.txt
   * - message-ack-overtaken
     - R10
     - second request from this socket
     - acknowledgement_before_reused_tracker.txt
   * - message-writeback-answers-clean
     - R8
     - stale data
     - writeback_waiting_without_entry_snooped.txt
   * - message-reads-unchained
     - R1
     - second request from this socket
     - reads_of_one_line_in_order.txt
   * - message-read-not-held
     - read hold, decision 1
     - writeback from an agent not seen as owner
     - ``tests/cases/read_behind_writeback.txt``
   * - message-no-reserve
     - R6 at 2 entries, DR-6
     - deadlock
     - snoop_takes_reserved_entry.txt
   * - pipeline-join-late
     - join stall one cycle late, DR-3
     - orphaned chain entry
     - join_then_update_to_tail.txt
   * - pipeline-no-slot-count
     - slot claims of S1 and S2 ignored, DR-8
     - event lost
     - output_slot_counted_in_flight.txt
   * - pipeline-free-before-read
     - R9
     - line data read after its entry was freed
     - dirty_snoop_freed_after_data_read.txt
   * - pipeline-no-forward
     - S2 write forward
     - orphaned chain entry
     - next_pointer_forward.txt
   * - pipeline-no-retire-mask
     - retirement mask of the S1 match
     - orphaned chain entry
     - retiring_entry_masked_from_match.txt
   * - pipeline-retire-mask-only
     - decision 2
     - held entry orphaned
     - held_response_release_same_cycle.txt
   * - pipeline-no-entry-count
     - entry claims of S1 ignored, DR-8
     - reserved entry taken
     - reserved_entry_counted_in_flight.txt
   * - pipeline-no-reserve
     - R6, DR-6
     - deadlock
     - snoop_reserve_behind_reads.txt
   * - pipeline-no-read-count
     - reads of S1 and S2 ignored by the read limit
     - read took a home slot kept for writebacks and responses
     - read_limit_counted_in_flight.txt
   * - pipeline-release-one
     - two-push release, only the response queued
     - held entry orphaned
     - held_read_and_response_released_together.txt
   * - pipeline-replay-unheld
     - read hold at replay, in the read-chain setting
     - read sent while a writeback of its line is unsent
     - released_read_held_again.txt
   * - pipeline-replay-own-room
     - a replay waits for its own replay place, at one line
     - deadlock
     - replay_frees_its_own_place.txt
   * - message-parked-send-sent
     - parked writeback data taken as the send
     - snoop response ahead of the writeback
     - none
   * - message-read-passes-send
     - parked writeback data taken as the send by reads only
     - writeback from an agent not seen as owner
     - none
   * - pipeline-data-no-place
     - the data-in update that completes a dirty snoop answer checks only
       the bank's HOM total, not an other place
     - HOM message without a place, event lost
     - none
   * - pipeline-parked-send-sent
     - a parked send taken as sent by the hold match
     - read sent while a writeback of its line is unsent
     - none
   * - pipeline-parked-read-unheld
     - a parked read not matched again when it is offered, in the
       read-chain setting
     - read sent while a writeback of its line is unsent
     - none
   * - pipeline-link-unordered
     - the link takes the oldest read without the line order
     - HOM message ahead of an older one of its line
     - none
   * - pipeline-grant-keeps-place
     - a grant keeps an other place until its writeback is sent, at two
       update queue places
     - deadlock
     - none
   * - pipeline-offer-in-s1
     - the offer does not skip the entry in S1, at one line and two mesh
       RSP places
     - held grant issued out of its phase
     - none
   * - pipeline-send-by-unsent
     - a parked send recognized by the unsent flop alone
     - parked send issued out of its phase
     - none
   * - pipeline-parked-read-unmarked
     - a parked read without its unsent flop
     - waiting entry orphaned
     - none
   * - pipeline-drs-for-parked-read
     - a DRS taken for a read whatever its unsent flop, with stray responses
     - home data for a read that was not sent
     - none
   * - pipeline-data-for-held-grant
     - writeback data taken whatever the waiting flop, with stray responses,
       three entries open to local requests and one line
     - writeback data without a grant
     - none
   * - pipeline-cancel-for-held-grant
     - a cancel taken whatever the waiting flop, in the same setting
     - cancel without a grant
     - none
   * - pipeline-grant-count-wraps
     - a grant count of one bit, with three entries open to local requests
     - writeback granted past the grant limit
     - none
   * - pipeline-drs-for-released-read
     - a released read without its waiting flop, with stray responses
     - home data for a read that was not sent
     - none

The message model cannot show DR-6 at four entries either. With two caching
agents at most two reads are open, and a writeback always completes, so an
entry is always left for a snoop. The run therefore uses two entries.

The run ``pipeline-retire-mask-only`` used to stop on the deadlock check.
The invariant on held entries now stops it earlier, on the same fault.

The runs from ``message-parked-send-sent`` on have no test case yet.

The fix that counts a marked HOM credit as a freed read place whenever it
comes, the initial credits after reset included, has no negative run. The
model frees a HOM place when the link takes the message and keeps no count
of credits, so it has no initial credits and no marks that the fault could
miscount. The fix rests on the bank bench's case.

What the models leave out
-------------------------

The message model leaves out the bank pipeline, credits and queue depths.
Its channels are sized so that they never fill, and a full channel stops
the model. Because a caching agent no longer waits for its writeback to
complete, up to three writebacks of the line can wait for ``WB_DONE`` at
once, and the NDR channel has three places. It leaves out reset (R11), the remote requesters' own link
traffic, which the home applies at once, and a home that breaks the R5
window. Responses for free entries (R7) cannot occur in it and would stop
it as errors.

Stray responses in the pipeline model enter S0 directly and write no line
data. No stray goes to a snoop, no second DRS goes to a delivered read, and
no second data or cancel to a writeback whose data has come. A response
that becomes expected while it waits in the bank's queues, such as a DRS
that overtakes its own read on the way to the home, looks like a real one to
the bank and is left out.

The pipeline model leaves out data values and coherence, which the message
model covers, reset, and back pressure on line data leaving the bank. It
keeps one low-half buffer for each stream, where the bank has an output
register and a side buffer and reads a line's low half again when the other
stream's line is granted first. The re-read changes neither the order of the
lines on a stream nor which entries are freed. A
line is granted as soon as its low half is in the buffer, so its entry is
freed at most a few cycles after it retires, and a writeback's send room
has no link line place, so a send waits only for an other place and replay
places. ``LINE_GRANT_WAIT`` set to 1 makes lines wait for their grant with
the output credits. The offer passes over a waiting entry that could go
only while it holds another waiting entry, while the RTL's offer can also
be empty or hold an entry that cannot go, which lets updates and new
requests go first more often. ``OFFER_SKIP`` set to 1 allows that too.
The offer is not held to the round-robin order, which only allows more
orders. The grant count has the width the model needs, and its width at
32 entries is a matter of the RTL parameter. The link returns both kinds of
HOM place together with the other output credits. Acknowledgements take an
other place and keep the line order of the HOM queue, while the RTL sends
them on credits of their own, so the model makes them wait more often than
the RTL does. Its
environment is cut down so that the check finishes in time: output credits
are returned to all three queues together or withheld from all, at most two
snoops are open at once, and the input queues and output queues hold one
item each. With credits returned together, the full size does not finish
in the time limit (see `Read limit`_). The pass runs divide it, so no run of
``make model`` checks snoop chains together with reads parked behind another
line, two open writebacks together with two open reads on two lines, or
chains of three reads together with snoops. With credits returned per queue
(``make model-wide``) the model had 3,089,779 states and took 27 minutes on
four threads before the waiting entries and the second kind of HOM place
were added. That run has not been repeated since, and the waiting entries,
the places and the stray responses are unchecked with credits returned per
queue. Only the run ``pipeline-read-chain`` lets a replayed or parked read
meet an unsent writeback that arrived after it, and it has no snoops, so no
run checks that case together with held snoop responses. The held offer is
checked only in the runs ``pipeline`` and ``pipeline-read-chain``, and only
the second lets another entry wait beside the held read.

At three entries the replay queue never holds more than two items. A
release fills two places only when nothing else is queued, so a writeback
send event that claimed one replay place would not overflow the queue at
this size. The claim of two places is modelled, but the model does not show
that it is needed. It is needed in a larger bank, where a release of a
held response and a held read can find other replays already queued. The
same holds for the two replay places that a parked send claims. Likewise,
the grant limit of one is reached only with the single other place of the
model, and the RTL limit of three is not checked at its own size.
