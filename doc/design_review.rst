Design review
=============

The plan was reviewed before design work, from the requirements and the plan
alone. Each finding below came with a failing case. The plan, and then the
specification, carry every fix, and no requirement was eased. The last column
names the test or run that covers the case. A second set of cases (R2-1 to
R2-6) came from a later reading of the plan. A third set (R3-1 to R3-12)
came from a review of the writeback change (``doc/plan.rst``, RTL freeze),
made from the requirements, the changed specification and the plan alone,
by working cases through the rules by hand. A fourth set (R4-1 to R4-15)
came from a review of the line-rate change in its first form, V17
(``doc/plan.rst``, RTL freeze), made against the requirements, the protocol
documents and the RTL. The cases marked simulated in
``runs/throughput-8.rst`` were run on two review testbenches kept with that
record, and the rest were worked by hand. A fifth set (R5-1 to R5-12) came from a review of the design
as adopted, made against the requirements, the changed specification, the
plan and the RTL, with the cases marked simulated run on a review
testbench and then added to the bank testbench. The fixes are those of the
design as adopted (``runs/throughput-9.rst``), and a test marked not built
is not in the repository.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - A writeback waits for its data, a read is chained behind it and a snoop is forwarded at once. Nothing released the snoop's link response when the writeback was sent, and releasing it early serves stale memory data.
     - high
     - Match flip-flops carry "writeback unsent" and "response held". The writeback's send event releases a held response (interface rule 4), and writebacks never wait in a chain (rule 2).
     - message model (its negative run with rule 4 broken stops); top bench run ``chains``
   * - DR-2
     - Every received line needs a HOM request and an acknowledgement on transmit, so reads and writebacks together needed 350 cycles per 100 lines.
     - high
     - Each link slot carries an acknowledgement field, so a header flit holds two headers and two acknowledgements.
     - top bench run ``workload``, both link figures from one run
   * - DR-3
     - S0 had already issued the next event when S1 learnt of a chain join. An acknowledgement retiring the old tail then met the join's next-pointer write in S2, and the new tail hung.
     - high
     - The join flag is registered at the end of S1; in the next cycle S1 holds its event and S0 issues nothing, so the S2 forward supplies the next pointer.
     - pipeline model; bank bench run ``pipeline``; top bench run ``chains`` (offsets -3 to +8)
   * - DR-4
     - One in-order ingress queue and one new-transaction port per bank reached about 1,250 cycles per 1,000 transactions, and a 4 KB stride hashed to one bank.
     - medium
     - Separate request and snoop queues of four per bank with credits, and a bank hash that folds all 40 line-address bits.
     - top bench runs ``workload`` and ``stride`` (780 cycles per 1,000 transactions in both)
   * - DR-5
     - A snoop in a flit's second slot, a shared ingress arbiter and an update ahead of it in S0 reached 10 or 11 cycles before any band register, and a full HOM queue held snoops without bound.
     - high
     - Snoops have their own path, go first in S0 and need only a mesh SNP place; the latency table counts the second slot and the join stall; no band register on the snoop path.
     - top bench runs ``workload`` (8 cycles) and ``ordering`` (9 behind two joins)
   * - DR-6
     - A bank full of local requests for a contended line could not take the snoop that their home waited for.
     - high
     - Local requests never take the last ``SNOOP_RESERVE`` entries (rule 6).
     - both models; top bench run ``reserve``; bank bench run ``reserve``
   * - DR-7
     - Snoop chains and writebacks behind a local request deadlocked against the home.
     - high
     - A snoop waits only behind an older snoop until that one has sent its link response (rule 3), and writebacks never wait (rule 2). The message model has requesters on two other sockets.
     - message model; top bench run ``chains``
   * - DR-8
     - S0 admission ignored events already in the pipeline: with one entry free two allocations passed S0, and a completion found no queue place in S2.
     - high
     - S0 counts the entries and queue places taken by the events in S1 and S2.
     - pipeline model; top bench run ``credits``; bank bench runs ``reserve`` and ``credits``
   * - DR-9
     - Per-entry clock gates opened only on a write, so match flip-flops kept power-up values through reset.
     - medium
     - Every clock gate's enable includes the reset.
     - ``scripts/xcheck_reset`` (four-state, from X); top bench run ``reset`` and bank bench run ``reset`` (scan shift, then reset, then traffic)
   * - DR-10
     - A link peer that was not reset kept its credits, and a stale DRS delivered another line's data.
     - medium
     - The peers clear their credits in the same reset cycle, a reset of the block alone drops its transactions, and a response for a free entry or one at or above ``ENTRIES`` is dropped and logged (rule 7).
     - top bench runs ``reset`` and ``errors``; bank bench run ``errors``; sign-off's gate-level runs from all ones
   * - DR-11
     - 90 um of band at 55% use of M4 and M6 gave 1,805 tracks against about 1,900 signals, before the M6 straps.
     - medium
     - The band is derived from the wire count with the straps (104 um, ``doc/plan.rst``).
     - top global route: 3,381 nets cross the centre line, 352 tracks of overflow after repair with the band at 120.96 um (``runs/top-route-1.rst``)
   * - DR-12
     - The top's supply could not reach the banks' M6 pins, and the drop was shared unevenly.
     - medium
     - M7 straps over every bank and M5 to M7 straps in the band, a bank grid symmetric about its centre line, bumps as pad-sized sources on M9, and 2.5% at the top with 0.5% in each bank.
     - sign-off's grid and IR checks at both levels, the top fed at 35 bumps a rail and each bank at the top's M6-M7 vias over it (bank 0.37% and 0.35%, top 1.06% and 1.25%), and ``make own-flat-ir`` with one north and one south bank expanded (0.67% and 0.84% against 3%, each bank at most 0.38% below its pins against 0.5%, ``runs/ir-2.rst``)
   * - R2-1
     - A writeback still waiting in the request queue has no entry, so a snoop's response finds no unsent writeback and overtakes it, or the writeback later overwrites newer data.
     - high
     - A caching agent that has not yet been granted answers snoops with its dirty data and answers the later grant with a cancel, which retires the writeback unsent and releases held responses (rules 2 and 8).
     - message model; top bench run ``reserve``; bank bench run ``reserve``
   * - R2-2
     - Answered snoops stayed in a chain behind local requests and used up the reserved entries, which deadlocked.
     - high
     - A snoop never joins a request chain; it waits only behind an unanswered snoop, and its entry is freed once its response has been sent (rule 3).
     - both models; top bench run ``reserve``
   * - R2-3
     - A dirty snoop's entry was freed before its line was read, so a new writeback could overwrite the rows and another line reached the home.
     - high
     - An entry is freed only after both halves of its line have been read (rule 9), in the plan and the pipeline model.
     - pipeline model; top bench run ``reserve``; bank bench run ``snoops``
   * - R2-4
     - After a reset of the block alone, a late response was taken by a new entry with the same tracker ID.
     - medium
     - ``CTRL.ENABLE`` is 0 after reset, and request and snoop credits are returned only once software sets it.
     - top bench run ``reset`` (late responses after a reset alone, then ENABLE)
   * - R2-5
     - A new request could reach the home before the acknowledgement that freed its tracker ID.
     - high
     - A HOM message leaves only after every acknowledgement queued before it, and a receiver applies acknowledgement fields before slots (rule 10).
     - message model; top bench run ``ordering``
   * - R2-6
     - Two back-to-back chain joins made an unconflicted snoop take 11 cycles.
     - medium
     - The mesh egress takes a header straight into its port register when its queues are empty, which saves one cycle.
     - top bench run ``ordering`` (9 cycles behind two joins); bank bench run ``pipeline``
   * - R3-1
     - The models and their cases still had ``CMP_WB_DONE`` and forbade a read right after the writeback's data beats, and held reads, the holding flag and the two-push release were in neither model.
     - high
     - Both models changed. The message model lets a caching agent read right after its beats and holds the read; the pipeline model has held reads, holding writebacks and the two-push release.
     - message model (negative run ``message-read-not-held``); pipeline model (negative runs ``pipeline-release-one``, ``pipeline-replay-unheld``, ``pipeline-replay-own-room``); top bench run ``model``
   * - R3-2
     - The replay queue's depth and each event's claim were given nowhere, so a data update needing two places could wait behind replayed reads that wait for the read share.
     - medium
     - The plan gives four places and each event's claim, and why a full queue only stalls: replayed events need header places alone, which the link layer's HOM credits free.
     - bank bench runs ``snoops`` (release with one replay place left) and ``credits`` (two to four replayed reads fill the replay queue while HOM places are withheld); ``runs/review-3.rst``
   * - R3-3
     - The order of a held read and a held snoop response released by one send event was free, so the response could wait behind the read for the read share.
     - medium
     - The snoop response is pushed first, then the read (plan, bank pipeline; specification, outcome table).
     - bank bench run ``snoops`` (both release orders); top bench run ``ordering``
   * - R3-4
     - Nothing required the link layer to return HOM credits independently of this agent, which the held items now depend on.
     - medium
     - The specification's flow control section requires it, as the models' homes already assumed.
     - specification only; the models' homes sink every HOM message
   * - R3-5
     - The responses each entry state expects were not listed. An ``NDR_WB_DONE`` before the writeback's send would leave a held read unreleased.
     - medium
     - Rule 7 gains a table of responses by entry kind and phase; anything else sets ``ERROR.UNEXPECTED`` and changes nothing.
     - top bench run ``errors``; bank bench runs ``errors`` and ``snoops``
   * - R3-6
     - A dropped DRS or beat pair has already overwritten the entry's line data, which a later ``HOM_WB`` then sends.
     - medium
     - Rule 7 states that the line of an entry named by an unexpected response is undefined from then on.
     - not tested: the specification makes the outcome undefined
   * - R3-7
     - A reset of the block alone loses a writeback whose beats were sent but not passed on, and the caching agent no longer learns of it.
     - medium
     - The reset section states the loss and that beats still in the mesh stop count as transactions from before the reset.
     - top bench run ``reset``
   * - R3-8
     - The specification released a held item when its own writebacks were sent, while the plan released per line and checked a released read again.
     - low
     - Rule 4 now says what the plan does: release per line once no marked writeback is unsent, and a released read is checked again as a replayed one.
     - bank bench run ``snoops`` (writeback opened while a read is held); top bench run ``chains``
   * - R3-9
     - The hold was defined only by events inside the agent.
     - low
     - Rule 4 gives the order seen at the ports, and the outcome table gains rows for a chained read, a sent writeback and a joint release.
     - top bench, the remote home's end-to-end check in every run
   * - R3-10
     - A writeback can reach the home before the acknowledgement of the read that gave its line, which nothing said the home must accept.
     - low
     - The specification says so under transactions.
     - top bench run ``ordering``
   * - R3-11
     - The plan's match table lacked the holding flag, and it did not say that a read to be held has already claimed a read place in S0.
     - low
     - Added to the plan's bank pipeline section.
     - bank bench run ``snoops``
   * - R3-12
     - ``open writeback`` meant two things, and a caching agent's reuse of a writeback's txn was not stated.
     - low
     - The specification separates the caching agent's writeback from the agent's writeback entry, and says that a txn is unique only among requests that have not ended.
     - top bench, the caching agents reuse a writeback's txn
   * - R4-1
     - A parked read among a steady stream of reads to its bank. The offer moved every cycle and fell into step with the read place's return, and in 9 of 120 settings of read interval and return delay the read was not sent within 4,000 cycles, once not after 20,000 while 1,431 other reads were sent.
     - high
     - A watch steps through the entries and stays on a parked read. After ``WATCH_LIMIT`` (1,023) cycles it holds the offer on that read until the read leaves the park. The specification bounds the wait (``W_park``), and the plan derives it. A replayed read yields the read place to the held offer (R5-1).
     - bank testbench ``+test=parked``, also run at the end of ``test=credits``, and an assertion of the bound (35,840 cycles) on every entry in every bank run; review bench ``runs/throughput-8/review_starve_tb.sv``, 252 settings, every read sent
   * - R4-2
     - Line data for a writeback whose grant is held. With no send room the writeback was sent again and again (58 ``HOM_WB`` of one tid in 300 cycles) and the grant never left.
     - medium
     - Line data is taken only for a writeback whose waiting and data flags are clear. Otherwise it is an unexpected response, and the grant is later sent once (rule 7).
     - review bench case ``held_grant_data`` (``runs/throughput-8/review_bank_tb.sv``); not in the bank testbench's list
   * - R4-3
     - A cancel for a writeback whose grant is held. The entry retired without an error, and the grant count stayed one low until reset.
     - medium
     - A cancel is taken only for a writeback whose waiting and data flags are clear. Otherwise it is an unexpected response, the entry stays, and its grant is later sent (rule 7).
     - review bench case ``held_grant_cancel``; not in the bank testbench's list
   * - R4-4
     - A DRS for a parked read. The data was delivered, and the read was still sent to the home afterwards.
     - medium
     - A DRS is taken only for a read whose unsent flag is clear. Otherwise it is an unexpected response, nothing is delivered, and the read is sent later (rule 7).
     - review bench case ``parked_read_drs``; not in the bank testbench's list
   * - R4-5
     - A read's HOM place returned among the first four credits after reset. The bank counted the credit as an initial place, ignored its mark, and every HOM message of the bank stopped. Only the top's present round trip rules it out.
     - medium
     - A credit marked by ``hom_read_credit`` always frees a read's place, and only unmarked credits count as the initial places (specification, bank partition).
     - review bench case ``initial_race``; not in the bank testbench's list
   * - R4-6
     - Nine granted, unsent writebacks in one bank. The three-bit grant count wrapped, and two more grants left past the limit.
     - medium
     - The count has ``ENTRY_BITS + 1`` bits and holds every granted, unsent writeback of the bank.
     - review bench case ``counter_wrap``; not in the bank testbench's list
   * - R4-7
     - A snoop to a line whose writeback's grant is held. The order at the home was correct, but the snoop response waited for the grant limit, which the specification said it never did.
     - low
     - The specification states the wait, its bound (``W_grant``) and that the bank bounds the grant limit's part only once it takes no new writeback.
     - review bench case ``snoop_held_grant``; not in the bank testbench's list
   * - R4-8
     - A read parked while a writeback of its line arrives.
     - none
     - None needed: the read is held by rule 4 when it is offered, and the home sees the writeback first.
     - review bench case ``parked_read_wb``; not in the bank testbench's list
   * - R4-9
     - A parked send whose line the same caching agent reads every 3 cycles until the send event.
     - none
     - None needed: the reads are held and follow the send event.
     - review bench case ``parked_send_reads``; not in the bank testbench's list
   * - R4-10
     - A run of home data to one bank while a writeback's data for that bank waits at the inbound crossbar. The wait was bounded, but the 8-cycle count started again for the line's second beat.
     - low
     - The mesh wait is counted over both beats of a line and cleared only when its second beat leaves, so a line loses at most ``MESH_WAIT_LIMIT`` (8) cycles to link beats (plan, inbound data arbitration).
     - crossbar assertions ``mesh_loss_below_limit``, ``mesh_loss_counted`` and ``mesh_wait_kept_for_line``, in every top testbench run, each seen to fail on a broken copy
   * - R4-11
     - Strides of 128 KB or larger powers of two. Every line of a bank agreed in ``line[10:3]``, so the orderer kept every message of the bank in order and reads could no longer pass writebacks.
     - medium
     - The order is compared on an exclusive-OR fold of ``line[39:3]`` into ``ORDER_BITS`` (8) bits, stored in place of ``line[10:3]`` and folded back at the header (plan, link transmit orderer).
     - ``test=stride``, reads and writebacks on lines 128 KB apart: 300, 300, 273, 300 where ``line[10:3]`` gave 300, 484, 261, 483; strides larger than 128 KB not built
   * - R4-12
     - The crossbar granting both streams of a bank in one cycle, or granting before the cycle after a request rises. The crossbar never does it, but the bank relies on that and nothing checked it.
     - low
     - The bank port table states the rules and that a breach is undefined.
     - crossbar assertions ``grant_one_stream`` and ``grant_after_request`` at every bank, in every top testbench run, each seen to fail on a broken copy; the spacing of grants before a line's second beat is not asserted
   * - R4-13
     - The bank's line outputs passed a two-way select after their registers, estimated by synthesis 100 ps over the bank's port budget, against the rule that every bank port is registered at its pin.
     - medium
     - One output register drives the data pins, with a side buffer for a second waiting line. When the side buffer's line is granted first it moves to the output register, and the line it displaces is read again from the SRAM. The beat cycles are unchanged.
     - bank synthesis: worst port path +2.3 ps at ``rdat_data``; bank sign-off +48.3 ps setup (``runs/signoff-4.rst``)
   * - R4-14
     - The bank's standard-cell area. V17's 1,942.0 um2 gives 56.9% of the outline's 3,415 um2 of rows against the floorplan check's 56% at most (1,912 um2).
     - high
     - The area was found in the bank: one read of the match flip-flops, forwarding from three flags, a shared ``held`` and ``holding`` flip-flop, one status clock gate for eight entries, and inverted storage behind the pins. The bank comes to 1,888.3 um2, 55.3%.
     - bank synthesis (1,888.3 um2); the floorplan check, 55.4% at the floorplan (``runs/signoff-4.rst``)
   * - R4-15
     - The changed order and replay rules were not model-checked before their RTL, which the order of work requires.
     - high
     - Both models let the waiting entries leave in any order, and the pipeline model decodes responses from the entry flip-flops as the RTL does and may hold the offer on a parked read as the watch does. The wait bound, R4-5, the per-line mesh wait and the fold are not modelled (``doc/models.rst``). The models found that a read released by rule 4 still takes a stray DRS until its replay, which the RTL does not yet close.
     - message and pipeline models: 8 pass runs with no error, and 34 negative runs each stopping on its check within the time limit, including those for R4-2 to R4-4 and R4-6; run in parts rather than as one ``make model``
   * - R5-1
     - A parked read on a line of its own while chains of replayed reads stay open on 4 to 8 lines of its bank. The offer waited while the replay queue held an event, a replayed read waited there for the read place in almost every cycle, and the watch's held offer never went: in 6 of 180 settings the read was never sent, once still parked after 40,000 cycles while 3,335 other reads were sent.
     - high
     - The offer no longer waits for a replay that cannot go, and a replayed read that needs the read place yields it to an offer that the watch holds.
     - bank testbench ``+test=parked_replays``, also run at the end of ``test=credits`` (fails before the fix, the read sent after about 1,040 cycles with it); the bound assertion on every read in every bank run
   * - R5-2
     - A writeback whose grant is held, under the same stream of replayed reads. The grant stayed held for all 39,607 cycles of one run, and a snoop response held by rule 4 behind it would wait as long.
     - high
     - As R5-1. Held grants and parked sends still have no watch, so the specification gives their wait no bound of the bank's own.
     - bank testbench ``+test=grant_replays``, also run at the end of ``test=credits`` (fails before the fix, the grant sent about 450 cycles after the link lines return with it)
   * - R5-3
     - The specification as first written for the change described a watch taken from the offer register with a limit of about 64, sliced output selects, per-entry status gates and V17's figures.
     - high
     - The specification and the plan describe the design as adopted, with ``WATCH_LIMIT`` of 1,023, the output register and side buffer, a status gate for eight entries and the measured figures.
     - this review of the documents against the RTL
   * - R5-4
     - The changed order and replay rules, the watch and the review's offer fix were to be model-checked before their RTL.
     - high
     - The pipeline model's offer follows the fixed RTL (``doc/models.rst``). The wait bounds are liveness properties, which the model checker cannot prove, and rest on the bank testbench.
     - ``make model``
   * - R5-5
     - Most bank outputs leave through one inverter behind their flop, since the library's flops have only an inverted output, where the plan asks for a register beside the pin.
     - low
     - As in the release, the port budget is timed on that path. The line data, header line, node and transaction outputs are stored inverted and leave from the flop.
     - sign-off timing of the bank's port budget
   * - R5-6
     - The area changes of the bank (one read of the match flops, forwarding from three flags, a shared ``held`` and ``holding`` flop, status gates for eight entries, inverted storage behind the pins) must change no port's behaviour.
     - medium
     - None needed: seven stressing settings of the review bench gave identical port traces before and after them.
     - every log of the top bench and of the workload seeds unchanged; equivalence of the netlists against the RTL at sign-off
   * - R5-7
     - A shared status gate opens for one entry of its group. The other seven must hold, and every gate's enable must include the reset.
     - low
     - None needed: each status write is qualified by its own entry, and every enable includes the reset.
     - bank testbench list
   * - R5-8
     - ``held`` and ``holding`` share one flop, which is right only if each is used for one kind of entry.
     - low
     - None needed: holding is set only on writebacks and held only on reads and snoops.
     - bank and top testbench lists
   * - R5-9
     - Per-line HOM order in the link transmitter with the 8-bit XOR fold.
     - low
     - None needed: two messages of one line always fold equal, and a false match only delays.
     - top testbench ``test=stride`` and ``test=ordering``
   * - R5-10
     - The crossbar's per-line mesh wait would carry over between lines if the mesh stop interleaved the beats of two lines.
     - low
     - None needed: the specification forbids interleaving on the mesh data channel. Nothing checks that rule at the top's port.
     - not built: an assertion at the mesh ingress
   * - R5-11
     - Writeback before read at the home, with a read parked while a writeback of its line arrives, and a parked send whose line the same agent reads.
     - low
     - None needed.
     - review bench cases ``parked_read_wb``, ``parked_send_reads`` and ``snoop_held_grant`` (``runs/throughput-8/review_bank_tb.sv``)
   * - R5-12
     - Reset and credits: ``hom_read_credit`` among the first HOM credits, the grant count's width, and a DRS, data or cancel for a waiting entry.
     - low
     - None needed.
     - review bench cases ``initial_race``, ``counter_wrap``, ``parked_read_drs``, ``held_grant_data`` and ``held_grant_cancel``; bank testbench ``test=reset`` and ``test=credits``
