mutants-1: surviving mutants of the line-rate change
====================================================

The sign-off mutant check ran on the RTL of commit 731f73a at both levels
(``signoff run ... --only bench,mutants``, the sign-off's default draw). Each
survivor was studied at the ports. Where a port can tell it from the design,
the testbench got a stronger check. Where no legal use of the ports can, the
argument stands below, and each was checked by applying the mutant to a scratch
copy of the RTL, running every run of the level's testbench with every output
recorded in every cycle, and comparing against the unmutated design.

.. list-table::
   :header-rows: 1

   * - level
     - draw all, caught
     - draw control, caught
     - survivors
   * - bank
     - 29 of 30 (2 proved equivalent)
     - 17 of 20
     - 8, 98, 103, 106, all argued below
   * - top, before the new check
     - 26 of 30 (1 proved equivalent)
     - 18 of 20 (1 proved equivalent)
     - 4, 9, 14, 19, 93, 101
   * - top, with the new check
     - 27 of 30 (1 proved equivalent)
     - 18 of 20 (1 proved equivalent)
     - 9, 14, 19, 93, 101, all argued below

Top mutant 4 caught
-------------------

Mutant 4 (``rtl/cpa_bank_entry.sv:97``, ``read_start`` stuck at 0 in the
``read_pending`` logic of one entry of ``u_bank5``) let an entry look done with
its line-data read while the read was still waiting. The top run ``reserve``
now ends with a phase in which writebacks arrive while a snoop's line waits
to be read. Twenty held reads fill entries 0 to 19 of one bank with the HOM
credits withheld, ten dirty snoops to another bank fill the link's line buffer,
two dirty snoops then take entries 20 and 21 of the first bank, three
writebacks follow, and every line is read back from its home at the end. On
the mutated RTL the run fails::

    BENCH FAIL cycle 5384: link HOM response carries wrong data for snoop #544 line 5a00000eda node 3f txn f84 tid 181 forwarded 1 response 1 beats 2 holders 0

and the sign-off check reports it caught (``4,all,caught,test=reserve``).

Bank survivors
--------------

Four mutants of the bank survive the bench because no legal use of the bank
ports can tell them from the design. Each was applied to a copy of the RTL and
run through all twelve bench runs with every bank output recorded in every
cycle. The recorded outputs matched the unmutated bank's cycle for cycle in
every run, including header fields in cycles with msg_valid low.

Mutant 8, entry state memory written on the falling edge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The write clock of u_pipeline.u_state.u_macro is inverted, so a row is written
half a cycle early. The write enable, address, data and mask come only from S2
flip-flops, so they hold the same values at that falling edge as at the rising
edge that follows. The only read that can see the difference is one of the
same row at the rising edge that ends the write cycle. That read would return
the new bits instead of the old ones, but S2 merges the forwarded write into
exactly those bits (forward_valid with forward_address equal to s2_entry,
under forward_mask), so row is the same in both cases. The half-cycle write
path that this creates in silicon is a matter for static timing, which the
zero-delay bench does not model.

Mutant 98, line flops of entry 3 not loaded during reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Without reset in the enable of u_line_gate, entry 3 keeps its old line,
writeback and snoop bits through a reset instead of loading the value of
s1_line at that time. Neither value means anything, because valid is 0 after
reset and these bits are loaded by every allocation at the edge that sets valid. Every
use is qualified by valid. line_match is valid ANDed with the compare,
line_open and all the hit vectors are built from entry_valid or entry_match,
and an update reaches entry_is_read and entry_is_writeback only when
live[s1_entry] is set. An update that names entry 3 while it is free is
stale, so it only raises csr_error with the entry number. Its line reaches
msg_line one cycle later in a cycle with msg_valid low, where the port
contract leaves the header fields undefined.

Mutant 103, initial HOM credits counted as freed places
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With hom_returned taken from every link HOM credit, the first BANK_HOM_SLOTS
credits after reset also shift hom_is_read and decrement hom_queued. The
mirror still gives the same hom_reads, which is the only part that reaches
the ports (through read_room). The kind of a header is written at
hom_is_read[hom_queued mod 4], and each initial credit moves both the write
index and the stored kinds down by one place. After all four initial credits
the mutant's hom_queued differs from the design's by 4, which is 0 modulo
BANK_HOM_SLOTS. The bank sends a HOM header only with a credit in hand, so
fewer headers are queued than credits have arrived, and a kind written before
the last initial credit sits high enough that it reaches hom_is_read[0] only
when those credits are done. No read kind is dropped early, and hom_reads
never falls below the number of reads that the top holds.

This holds because BANK_HOM_SLOTS (4) is a power of two and equal to the width
of hom_is_read. An exhaustive model of the mirror over every order of credits
and sends that the port contract allows reached 113 joint states, with
hom_reads equal in all of them. The same model with three places finds a
difference at once. The bench was also run with the top's initial HOM credits
spread out over about 27 cycles, so that reads and writebacks are sent and
freed between them. All ports matched there too.

Mutant 106, state row read for every event in S1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The state memory is read for new snoops and requests as well as for updates
and replays. Only updates and replays use the row. An update or replay stays
in S2 for one cycle, and its row is read at the edge that moves it there, in
the design as in the mutant. S2 holds for a second cycle only behind a chain
join, and then holds a new snoop or request. The actions of new transactions
take node, transaction ID and opcode from S2 flip-flops. line_push_node,
line_push_txn and replay_push_entry are taken only with line_push or
replay_push, which only updates and replays assert. The extra reads therefore
reach no output.

Top survivors
-------------

Each argument below was checked by applying the mutant to a scratch copy of the RTL and running
all twelve top bench runs on it. Every run passed, and the port values were logged at every
rising clock edge and compared with the same runs on the unmutated RTL. These scratch runs used
the bench before the writeback phase was added to the reserve run.

Mutant 9, u_bank2.u_line_data.capture_high loads the inverse of read_high
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``rtl/cpa_bank_line_data.sv:181``

With the mutant, the high-half register (high_half) is reloaded from the line memory output in
every cycle except the one that follows the high-half read, instead of only in that cycle. The
memory output register changes only on a read, and no read is started between a line's
high-half read and the send of that line, because read_low needs the IDLE state. The register
therefore takes the low half once, one cycle after the low-half read, and the high half again
two cycles after the high-half read. It is used only by the shift into rdat_data in the
LINE_SEND state. That state comes at the earliest five cycles after the high-half read,
because the request, the crossbar's copy of it, the crossbar grant and the local grant copy
are each registered, so the register holds the high half whenever it is shifted out. The low half, the header and the timing of
rdat_valid are unchanged.
Scratch runs: all 12 pass, every port equal in every cycle of every run.
The argument rests on the line memory model holding its output between reads, as the model
used for simulation and sign-off does.

Mutant 14, u_xbar.link_first stuck at 0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``rtl/cpa_xbar.sv:98``

link_first decides which inbound stream writes first when a mesh beat and a link beat are
ready for the same bank in one cycle. With the mutant the mesh beat always wins, instead of
the two streams taking turns. Each stream still delivers its beats in order and a line's two
beats stay together, so every line is written to its entry complete and unchanged. Only the
cycle in which a link beat is taken moves, which moves the DRS credit return on link_rx_credit
and the later mesh output by a few cycles. The interface specification states no order between
the two inbound streams and no latency for link data, so no check of the bench can tell the two
orders apart. The link stream cannot be held off without end either. Mesh beats for one bank
come only for writeback and dirty snoop entries of that bank, and those entries are drained by
the link transmit side at one line every three cycles at most, so the mesh stream to one bank
falls idle within a bounded number of cycles and the link beat is then taken.
Scratch runs: all 12 pass. The port values differ in timing in 8 of the 12 runs, and the
workload line rates move by at most 4 cycles per 100 lines
(link_tx 300 to 302, link_rx 303 to 302, mesh_in 304 to 308, mesh_out 299 to 301).
A test would need a stated bound on the inbound arbitration, for example that a link beat
waits behind at most one mesh line for the same bank. If the plan states one, a directed run
can measure the DRS credit return under a mesh writeback burst to one bank.

Mutant 19, clock inverted at the gate of u_link_rx.g_drs_slot[0].g_half[1]
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``rtl/cpa_clock_gate.sv:10``

The gated register holds the second data flit of a DRS message in receive slot 0. With the
clock inverted, the gate latch samples the enable while clk is high and the register loads
port_flit at the falling edge in the middle of the same cycle, instead of at the next rising
edge. The enable and port_flit both come from registers that change only at the rising edge,
so the same value is loaded, half a cycle earlier. The register is read only through
drs_beat_selected when the stream reaches slot 0 half 1, which happens at the earliest in the
cycle after drs_written[0][1] is set, that is after the rising edge at which the unmutated
register is also loaded. A slot is reused only after its beats have been streamed and its
credit returned, so the earlier load never overwrites a beat that is still to be read.
Scratch runs: all 12 pass, every port equal in every cycle of every run.

Mutant 93, u_bank4 entry 27 line gate enabled by allocate alone
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``rtl/cpa_bank_entry.sv:56``

The gate clocks the entry's line, writeback and snoop flops, which have no reset value and
load allocate_line and the kind on every gated edge. The reset term only loads whatever the
S1 line is during reset, which is itself an unreset register. With the mutant these flops keep
their old contents through a reset. Every use of them is qualified by the entry being valid:
line_match, the chain tail and hit vectors and line_open are ANDed with valid, and a replay
names a valid entry. An update for a free entry is reported as STALE, and ERROR_INFO records
its tracker ID and bit but not its line, and no message is sent for it. valid is cleared by
reset, and the flops are loaded by the allocation that sets valid again, so no port can see
their contents before that allocation.
Scratch runs: all 12 pass, every port equal in every cycle of every run. The reserve run's
bursts of dirty snoops above 21 held reads take entry 27 of bank 4 after the reset.

Mutant 101, u_mesh_tx.u_gate_dat enabled by rst_n instead of !rst_n
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``rtl/cpa_mesh_tx.sv:118``

The gate clocks the mesh output data and tag registers (mesh_out_dat_data, mesh_out_dat_tag).
With the mutant they load the stream in every cycle outside reset rather than only with a
stream beat and during reset. In a cycle with a beat both versions load the same beat, and
mesh_out_dat_valid is a separate register that is unchanged. The difference is therefore
confined to data and tag in cycles where mesh_out_dat_valid is low, and the mesh stop takes
data only with valid. The interface specification fixes no value for these ports while valid
is low, so no legal receiver can tell the two apart. If the specification were to state that
data and tag hold their last beat while valid is low (the unmutated RTL does), the bench could
check that and would catch this mutant.
Scratch runs: all 12 pass. With data and tag masked in the cycles where mesh_out_dat_valid is
low in both runs, every port is equal in every cycle of every run.

Open
----

Mutants 14 and 101 of the top would become testable if the specification
stated a bound on the order of the two inbound streams at a bank, or that
mesh output data and tag hold their last beat while valid is low. It states
neither. Bank mutant 103 depends on ``BANK_HOM_SLOTS`` being a power of two
equal to the width of the bank's mirror of its HOM queue. With another value
the counter that it removes becomes necessary.
