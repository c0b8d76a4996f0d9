Seabreeze-CPA interface specification
=====================================

Seabreeze-CPA is the coherence proxy agent between the die's mesh stop and one
inter-socket link. It sends local requests for remotely homed lines to their
home, delivers the remote homes' snoops to the on-die caching agents, and
returns data and completions as ordered link messages. It follows the
home-snooped, three-phase flow of "Intel's Quick Path Evolved", section
"Coherency Protocol": the requester sends its request to the home, the home
snoops the caching agents that may hold the line, and data and completion go
to the requester.

This document gives everything that can be seen at the ports and registers of
``cpa_top``, and the port contract of the ``cpa_bank`` partition. You can
verify the block from it. The parameters and encodings stand in
``rtl/cpa_pkg.sv``, whose names are used below.

Clock, reset and parameters
---------------------------

Every port is synchronous to ``clk`` (900 MHz, 1.111 ns), sampled on its
rising edge. ``rst_n`` is active low and synchronous. There is no other clock
and no asynchronous input.

.. list-table:: Parameters
   :header-rows: 1

   * - name
     - value
     - meaning
   * - ``ENTRIES``
     - 32 (24 to 32 accepted)
     - tracker entries per bank
   * - ``SNOOP_RESERVE``
     - 2
     - free entries per bank that only a snoop may take
   * - ``BANKS``
     - 8
     - tracker banks, interleaved by line address
   * - ``WATCH_LIMIT``
     - 1,023
     - cycles a watched parked read waits before the offer is held on it
   * - ``ORDER_BITS``
     - 8
     - width of the line fold on which the link transmitter keeps each line's order
   * - ``MESH_WAIT_LIMIT``
     - 8
     - cycles a mesh data line may wait at the inbound crossbar before it goes first

``WATCH_LIMIT``, ``ORDER_BITS`` and ``MESH_WAIT_LIMIT`` are local parameters
of the bank pipeline, the link transmitter and the inbound crossbar.

A line is 64 bytes. The physical address has 46 bits, so a line address
(``line``) has 40. A tracker ID (``tid``) is ``{bank[2:0], entry[4:0]}``.
The bank of a line is the exclusive OR of the thirteen 3-bit groups of
``line[38:0]``, with ``line[39]`` added to bit 0::

   bank = line[2:0] ^ line[5:3] ^ ... ^ line[38:36] ^ {2'b00, line[39]}

Page-strided traffic therefore spreads over all banks.

Ports
-----

.. list-table:: Top-level ports
   :header-rows: 1

   * - port
     - direction
     - width
     - edge
     - meaning
   * - ``clk``
     - in
     - 1
     - south
     - fabric clock
   * - ``rst_n``
     - in
     - 1
     - south
     - synchronous reset, active low
   * - ``mesh_in_req_valid``, ``mesh_in_req_hdr``
     - in
     - 1, 96
     - west
     - new local requests from on-die caching agents
   * - ``mesh_in_req_credit``
     - out
     - 1
     - west
     - one request credit returned
   * - ``mesh_in_rsp_valid``, ``mesh_in_rsp_hdr``
     - in
     - 1, 96
     - west
     - acknowledgements, snoop responses and writeback cancels
   * - ``mesh_in_rsp_credit``
     - out
     - 1
     - west
     - one response credit returned
   * - ``mesh_in_dat_valid``, ``mesh_in_dat_data``, ``mesh_in_dat_tag``
     - in
     - 1, 256, 9
     - west
     - data beats of writebacks and dirty snoop responses
   * - ``mesh_in_dat_credit``
     - out
     - 1
     - west
     - one data beat credit returned
   * - ``mesh_out_snp_valid``, ``mesh_out_snp_hdr``
     - out
     - 1, 96
     - west
     - snoops to the on-die caching agents
   * - ``mesh_out_snp_credit``
     - in
     - 1
     - west
     - one snoop credit from the mesh stop
   * - ``mesh_out_rsp_valid``, ``mesh_out_rsp_hdr``
     - out
     - 1, 96
     - west
     - completions and writeback grants
   * - ``mesh_out_rsp_credit``
     - in
     - 1
     - west
     - one response credit from the mesh stop
   * - ``mesh_out_dat_valid``, ``mesh_out_dat_data``, ``mesh_out_dat_tag``
     - out
     - 1, 256, 21
     - west
     - read data beats to requesters
   * - ``mesh_out_dat_credit``
     - in
     - 1
     - west
     - one data beat credit from the mesh stop
   * - ``link_rx_valid``, ``link_rx_flit``
     - in
     - 1, 256
     - east
     - flits from the link layer
   * - ``link_rx_credit``
     - out
     - 4
     - east
     - one message credit returned, one bit per class
   * - ``link_tx_valid``, ``link_tx_flit``
     - out
     - 1, 256
     - east
     - flits to the link layer
   * - ``link_tx_credit``
     - in
     - 4
     - east
     - one message credit from the link layer, one bit per class
   * - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     -
     - south
     - AHB-Lite slave, address and write data
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata[31:0]``
     - out
     -
     - south
     - AHB-Lite slave, response
   * - ``scan_en``, ``scan_in[7:0]``
     - in
     - 1, 8
     - south
     - scan shift enable and chain inputs
   * - ``scan_out[7:0]``
     - out
     - 8
     - south
     - chain outputs

Headers
-------

Every 96-bit header on the mesh and in a link slot has the same fields.
A field that a message does not use is driven low by the agent and ignored on
input. Reserved bits ``[23:0]`` are always driven low and ignored.

.. list-table:: Header fields
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - ``[95:92]``
     - ``opcode``
     - message, by channel (tables below)
   * - ``[91:84]``
     - ``tid``
     - the agent's tracker ID
   * - ``[83:76]``
     - ``node``
     - node ID of the on-die requester, or of the remote home for a snoop
   * - ``[75:64]``
     - ``txn``
     - transaction ID of that requester or home
   * - ``[63:24]``
     - ``line``
     - line address
   * - ``[23:0]``
     - reserved
     - zero

Mesh stop
---------

Each mesh channel carries at most one transfer a cycle, marked by its
``valid``. A transfer needs one credit of its channel (one header or one data
beat). The receiver returns a credit by pulsing its ``credit`` signal for one
cycle for each freed buffer place, at most one a cycle. The mesh stop gives
the agent at most 255 credits of a channel.

.. list-table:: Mesh messages into the agent
   :header-rows: 1

   * - channel
     - opcode
     - name
     - fields used
     - meaning
   * - REQ
     - 1
     - ``REQ_RD_SHARED``
     - node, txn, line
     - read for a shared copy
   * - REQ
     - 2
     - ``REQ_RD_OWN``
     - node, txn, line
     - read for ownership
   * - REQ
     - 3
     - ``REQ_WB``
     - node, txn, line
     - writeback of a modified line; the agent grants it before the data is sent
   * - RSP
     - 1
     - ``RSP_ACK``
     - tid
     - the requester has received a read's completion and both data beats
   * - RSP
     - 2
     - ``RSP_I``
     - tid
     - snoop response, line invalid, no data
   * - RSP
     - 3
     - ``RSP_S``
     - tid
     - snoop response, line kept shared, no data
   * - RSP
     - 4
     - ``RSP_I_WB``
     - tid
     - snoop response with dirty data on two DAT beats, line invalidated
   * - RSP
     - 5
     - ``RSP_S_WB``
     - tid
     - snoop response with dirty data on two DAT beats, line kept shared
   * - RSP
     - 6
     - ``RSP_WB_CANCEL``
     - tid
     - answer to a writeback grant when the line was already given to a snoop

``mesh_in_dat_tag`` is ``{half, tid}``. ``half`` is 0 for bytes 0 to 31 of
the line and 1 for bytes 32 to 63. A caching agent sends the two beats of a
line in that order, and may send them before or after the RSP header that
announces them.

.. list-table:: Mesh messages out of the agent
   :header-rows: 1

   * - channel
     - opcode
     - name
     - fields
     - meaning
   * - SNP
     - 1
     - ``SNP_DATA``
     - tid, node, txn, line
     - snoop for a remote read for a shared copy (node and txn are the home's)
   * - SNP
     - 2
     - ``SNP_INV``
     - tid, node, txn, line
     - snoop for a remote read for ownership
   * - RSP
     - 1
     - ``CMP_DATA_S``
     - tid, node, txn, line
     - read completion, shared; two DAT beats carry the line
   * - RSP
     - 2
     - ``CMP_DATA_E``
     - tid, node, txn, line
     - read completion, exclusive; two DAT beats carry the line
   * - RSP
     - 3
     - ``CMP_WB_GRANT``
     - tid, node, txn, line
     - the writeback may send its two DAT beats, tagged with tid

``mesh_out_dat_tag`` is ``{half, node[7:0], txn[11:0]}`` of the requester. The
agent sends the two beats of a line in order, with no beat of another line
between them. They need not come in consecutive cycles: whenever a single
DAT credit is left and no other line is on its way, however many places the
mesh stop has, the agent sends the first beat on it, and the second once a
credit is returned. The DAT beats and the RSP header of a completion travel on
different channels, so either can arrive first.

Link layer
----------

The link carries one 256-bit flit a cycle in each direction, marked by
``valid``. A flit is either a header flit or a data flit. A header flit holds
two 128-bit slots, slot 0 in ``flit[127:0]`` and slot 1 in
``flit[255:128]``. Slot 0 is earlier in order than slot 1.

.. list-table:: Slot fields
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - ``[127]``
     - ``valid``
     - the slot holds a message
   * - ``[126:125]``
     - ``class``
     - SNP 0, HOM 1, NDR 2, DRS 3
   * - ``[124]``
     - ``data``
     - two data flits follow this header flit
   * - ``[123]``
     - ``ack_valid``
     - the acknowledgement field holds an acknowledgement
   * - ``[122:115]``
     - ``ack_tid``
     - tracker ID being acknowledged
   * - ``[114:96]``
     - reserved
     - zero
   * - ``[95:0]``
     - header
     - as above

At most one slot of a header flit sets ``data``. The two data flits of that
message are the next two flits, low half first, and the agent sends them in
the two cycles right after the header flit. The agent puts a HOM read
(``HOM_RD_SHARED``, ``HOM_RD_OWN``) in either slot and every other HOM message
in slot 0 only, so a header flit it sends carries at most one HOM message that
is not a read. On receive, the agent also accepts idle cycles between them. An acknowledgement field can be used in a
slot whose ``valid`` is 0, and a header flit may carry acknowledgements alone.
The agent ignores the acknowledgement fields of the flits it receives, and
header flits without a valid slot.

Each class is delivered in order and has its own credits, one credit a
message (a data message's two data flits need no credit of their own).
``link_tx_credit[c]`` and ``link_rx_credit[c]`` are pulses for class ``c``.
The link layer gives the agent at most 255 credits of a class.

.. list-table:: Link messages
   :header-rows: 1

   * - direction
     - class
     - opcode
     - name
     - fields
     - data
   * - receive
     - SNP
     - 1, 2
     - ``SNP_DATA``, ``SNP_INV``
     - node, txn (the home's), line
     - no
   * - receive
     - DRS
     - 1
     - ``DRS_DATA_S``
     - tid
     - yes
   * - receive
     - DRS
     - 2
     - ``DRS_DATA_E``
     - tid
     - yes
   * - receive
     - NDR
     - 1
     - ``NDR_WB_DONE``
     - tid
     - no
   * - send
     - HOM
     - 1
     - ``HOM_RD_SHARED``
     - tid, node, txn (the on-die requester's), line
     - no
   * - send
     - HOM
     - 2
     - ``HOM_RD_OWN``
     - tid, node, txn, line
     - no
   * - send
     - HOM
     - 3
     - ``HOM_WB``
     - tid, node, txn, line
     - yes
   * - send
     - HOM
     - 4, 5
     - ``HOM_RSP_I``, ``HOM_RSP_S``
     - tid, node, txn (the home's, from the snoop), line
     - no
   * - send
     - HOM
     - 6, 7
     - ``HOM_RSP_I_WB``, ``HOM_RSP_S_WB``
     - tid, node, txn, line
     - yes

The home answers a read with DRS carrying the read's tid, and a writeback with
``NDR_WB_DONE`` carrying the writeback's tid. A home matches a snoop response
by its own node and txn. The agent never receives HOM messages and sends no
SNP, NDR or DRS.

Transactions
------------

.. list-table:: Flows
   :header-rows: 1

   * - flow
     - in
     - agent
     - out
   * - local read
     - mesh ``REQ_RD_SHARED`` or ``REQ_RD_OWN``
     - allocates an entry and sends the request when it is the head of its line's request chain
     - link ``HOM_RD_SHARED`` or ``HOM_RD_OWN``
   * - its completion
     - link ``DRS_DATA_S`` or ``DRS_DATA_E`` with two data flits
     - stores the line and delivers it
     - mesh ``CMP_DATA_S`` or ``CMP_DATA_E`` and two DAT beats
   * - requester's acknowledgement
     - mesh ``RSP_ACK``
     - forwards it and retires the entry
     - link acknowledgement field with the tid
   * - local writeback
     - mesh ``REQ_WB``
     - allocates an entry and grants it, at once unless its bank's grant limit holds the grant back
     - mesh ``CMP_WB_GRANT``
   * - writeback data
     - two mesh DAT beats tagged with the tid
     - stores the line and sends it, after a wait in its entry while its bank has no room for it
     - link ``HOM_WB`` with two data flits
   * - writeback completion
     - link ``NDR_WB_DONE``
     - retires the entry
     - nothing
   * - writeback cancel
     - mesh ``RSP_WB_CANCEL``
     - retires the entry without sending
     - nothing
   * - remote snoop
     - link ``SNP_DATA`` or ``SNP_INV``
     - allocates an entry and forwards it
     - mesh SNP with the tid
   * - snoop response
     - mesh ``RSP_I`` or ``RSP_S``, or ``RSP_I_WB`` or ``RSP_S_WB`` with two DAT beats
     - forwards it and retires the entry once the data has been read out
     - link ``HOM_RSP_*``, with two data flits when dirty

The on-die caching agents return exactly one response for each snoop. An
on-die requester acknowledges a read completion only after it has received
the RSP header and both DAT beats.

A caching agent's writeback ends at the agent once it has sent its two DAT
beats after the grant, or sent ``RSP_WB_CANCEL``. The agent sends no
completion for a writeback. A caching agent sends no new request for a line
while its writeback of that line has not ended, and may request the line
again, with the same txn if it likes, as soon as it has. Such a read can reach
the agent before the beats do, so the agent holds it until the writeback has
been sent to the home (rule 4), and the home sees the writeback first. The
agent's writeback entry stays open until ``NDR_WB_DONE`` or the cancel. A
node and txn pair is unique only among the requests of that caching agent
that have not ended.

A writeback of a line from this socket can reach the home before the
acknowledgement of the read that delivered the line to the caching agent,
because the acknowledgement and the writeback travel on different mesh
channels. The home must accept it.

Conflicts and ordering
----------------------

The rules below hold for one line within its bank. Entries are of three
kinds: read (``REQ_RD_SHARED`` or ``REQ_RD_OWN``), writeback and snoop.

1. A new read that finds an open read of its line joins that line's request
   chain as its tail. Only the head of a request chain is sent to the home.
   When the head retires, its successor is replayed and sent. Reads of one
   line from this socket therefore reach the home one at a time, in arrival
   order. A read does not wait for snoops of its line. It waits for
   writebacks of its line only as rule 4 says.
2. A writeback never joins a chain and never waits for another transaction
   of its line. It is granted as soon as it has an entry, unless its bank's
   grant limit holds the grant back (see "Tracker bank partition"). It is sent
   to the home once both data beats have arrived and its bank has room for the
   message and its line, and until then its send is parked in its entry. That
   send, or a cancel, is its send event.
3. A new snoop that finds an open snoop of its line that has not yet sent its
   link response waits behind the youngest such snoop. It is forwarded to the
   mesh as soon as the snoop ahead has sent its link response. Any other snoop
   is forwarded at once. A snoop never waits for a read or a writeback.
4. A snoop's link response is held when it arrives while a writeback entry of
   its line is unsent. A read to the home is held when a writeback entry of
   its line is unsent at the moment the read would be sent, that is, when it
   takes its entry as the head of its chain, when it is replayed, or when it
   is sent after it was parked (see "Tracker bank partition"). A held response or
   read marks the unsent writebacks of its line as the ones it waits for. A
   send event releases every held response and read of its line once none of
   the marked writebacks of the line remains unsent. A released response
   leaves at once, the response ahead of a read released with it. A released
   read is checked again as a replayed read, so it can also wait for a
   writeback that arrived after it was held. All of these travel in the HOM
   class, which keeps the order of one line (rule 11), so the home sees the
   writeback first. Seen at the ports: when a ``REQ_WB`` enters the mesh port
   before a read of its line, its ``HOM_WB`` leaves on the link before that
   read's HOM request, unless the writeback is cancelled.
5. A read retires when its completion has reached the requester and the
   requester has acknowledged it. The acknowledgement is forwarded to the home
   in a link acknowledgement field. The home must send no snoop for that line
   to this socket between its DRS and that acknowledgement. A snoop that
   arrives in that window is processed normally and sets ``ERROR.SNOOP_WINDOW``.
   The bank judges the window when it takes the snoop. The bit is set when a
   read of the snoop's line has had its DRS taken and has not yet retired, so
   a snoop that reached ``link_rx`` shortly before the DRS but waited in the
   agent can set it too.
6. A new read or writeback never takes one of the last ``SNOOP_RESERVE`` free
   entries of its bank. It waits in the bank's request queue instead. A snoop
   may take any free entry, so a snoop always finds one once earlier snoops
   have finished, even when every other entry holds a read whose home waits
   for that snoop.
7. A response whose tid names a free entry, or an entry at or above
   ``ENTRIES``, is dropped and sets ``ERROR.STALE``. A response that the
   entry's state does not expect (table below) is dropped, sets
   ``ERROR.UNEXPECTED`` and changes no state. The data of such a response
   may already have been written, so the line of the entry that it names is
   undefined from then on.

   .. list-table:: Responses each entry expects
      :header-rows: 1

      * - entry
        - phase
        - expects
      * - read
        - held, waiting in its chain, or parked
        - nothing
      * - read
        - sent to the home
        - ``DRS_DATA_S`` or ``DRS_DATA_E``
      * - read
        - delivered to the requester
        - ``RSP_ACK``
      * - writeback
        - grant held back
        - nothing
      * - writeback
        - granted, data not yet arrived
        - its two DAT beats, or ``RSP_WB_CANCEL``
      * - writeback
        - data arrived, send parked
        - nothing
      * - writeback
        - sent to the home
        - ``NDR_WB_DONE``
      * - snoop
        - forwarded to the mesh
        - one of ``RSP_I`` to ``RSP_S_WB``, with two DAT beats for the last two

   The phases that wait in the bank expect nothing, and a response for one
   of them leaves the entry waiting as before. A DRS for a read that is
   parked, held or waiting in its chain is not delivered, and the read is
   still sent to the home later. Line data (its ``DAT_LINE_DONE``) or
   ``RSP_WB_CANCEL`` for a writeback whose grant is held back neither sends
   nor retires the writeback, and its grant is still sent later, exactly
   once. Each of these needs a protocol fault of the home or of a caching
   agent. Note one exception. A read released by rule 4 looks like a sent
   read until its replay is taken, so a DRS that arrives for it in that
   window is delivered, and the read is still sent to the home afterwards.

8. A caching agent that has sent ``REQ_WB`` but has not yet received the
   grant still holds the line's data. It answers a snoop of that line with
   ``RSP_I_WB`` or ``RSP_S_WB`` and later answers the grant with
   ``RSP_WB_CANCEL``. Once it has sent its data beats after the grant, it
   answers a snoop with ``RSP_I``. The writeback may still wait in the request
   queue without an entry when the snoop arrives, and the dirty response then
   carries the data to the home. It may also have an entry whose grant is
   held back, and the snoop response is then held (rule 4) until the cancel
   that answers the grant.
9. An entry is freed only after every line it started to read has been
   granted to its stream. The bank reads the line's high half in the cycle
   it takes the grant, and holds the low half already, so a new owner of the
   entry cannot overwrite the rows first.
10. A HOM message leaves only after every acknowledgement that the agent
    queued before it. A receiver applies a header flit's acknowledgement
    fields before its slots. A tracker ID released at the home by an
    acknowledgement is therefore never reused by a request that arrives
    earlier.
11. On the link, the HOM messages of one line leave in the order in which
    its bank sent them. HOM messages of different lines may leave in any
    order, whether they come from one bank or from several. A read can
    therefore overtake an older writeback or snoop response of another line,
    and a writeback can share its header flit with a read of any bank. The
    orderer tells lines apart by an exclusive-OR fold of ``line[39:3]`` into
    ``ORDER_BITS`` bits (see the plan), so two lines of one bank whose folds
    agree also keep their order, which rule 11 allows. Two lines of one bank whose addresses
    differ only within ``ORDER_BITS`` adjacent bits of ``line[39:3]`` never
    fold alike.

.. list-table:: Outcomes where requests meet
   :header-rows: 1

   * - meeting
     - outcome
   * - two reads of one line
     - the second is sent after the first retires (rule 1)
   * - a read and an unsent writeback of one line
     - the read is held until the writeback's send event, so the home sees the writeback first (rule 4)
   * - a read chained behind another read, and a new writeback of its line
     - the read is checked when it is replayed, and held if the writeback is still unsent then
   * - a parked read, and a new writeback of its line
     - the read is checked when it is sent, so a writeback that has its entry by then reaches the home first; otherwise the order at the home is free
   * - a read or a writeback already sent, and a new writeback of its line, or a writeback already sent and a new read of its line
     - both proceed, and the home sees them in the order in which the bank sent them (rule 11)
   * - a held read and a held snoop response of one line, released by one send event
     - the snoop response leaves first, then the read
   * - a read and a snoop of one line
     - the snoop is forwarded at once; the read is unaffected (rule 5 logs a snoop in the window)
   * - two snoops of one line
     - the second is forwarded after the first has sent its link response (rule 3)
   * - a snoop and an unsent writeback of one line
     - the snoop is forwarded at once; its link response follows the writeback's send event (rule 4)
   * - a snoop and a writeback still without an entry
     - the caching agent answers with data and later cancels the writeback (rule 8)
   * - a snoop and a writeback whose grant is held back
     - the snoop is forwarded at once, the caching agent answers with data and cancels at the grant, and the link response follows the cancel (rules 4 and 8); the response waits for the grant limit ("Waits and their bounds")
   * - a new snoop and a new request for one bank in one cycle
     - both are queued; the bank takes the snoop first
   * - events for one bank in one cycle
     - taken in the order new snoop, replay, the one waiting entry on offer (a parked read, a parked send or a held grant), update, new request
   * - messages from different banks for one mesh or link channel
     - the order among banks is free; messages of one bank keep their order, except link HOM messages, which keep it only within a line (rule 11)
   * - lines from different banks for one data stream
     - no beat of another line comes between a line's two beats; the order among banks is free
   * - a request while only ``SNOOP_RESERVE`` entries are free
     - it waits in its bank's request queue, and later requests to that bank wait behind it. Requests for other banks pass it, until every place of the top's request queue (``MESH_REQ_CREDITS``, 8) holds a request for a bank without room.
   * - a new read while its bank's reads hold ``BANK_HOM_READ_SLOTS`` link HOM places
     - it takes its entry and is parked, and the requests behind it are taken; parked reads are sent in any order, since no two of them share a line, each within ``W_park`` ("Waits and their bounds")
   * - a replayed read while its bank's reads hold ``BANK_HOM_READ_SLOTS`` link HOM places
     - it waits at the head of the replay queue, and the replays behind it wait too; writebacks and snoop responses still find a place
   * - a writeback while its bank has a parked send or a line queued for the link stream, and three of its granted writebacks are unsent
     - it takes its entry and its grant is held back; held grants are sent in any order
   * - a writeback's data while its bank has no room to send it
     - the send is parked, and the updates behind it in the update queue are taken; parked sends leave in any order, since no two of them share a line
   * - a mesh data beat and a link data beat for one bank in one cycle
     - the link beat is written first, unless the mesh beat's line has waited ``MESH_WAIT_LIMIT`` (8) cycles, counted over both its beats; the order of the two lines is free
   * - a write of 1 to an ``ERROR`` bit in the cycle that sets that bit
     - the bit stays set
   * - a write that clears every set bit of ``ERROR`` in the cycle in which a new error arrives
     - counts as ``ERROR`` becoming zero, so ``ERROR_INFO`` takes the new error
   * - a counter read in the cycle it counts
     - the value before or after the count; the choice is free

Flow control and reset
----------------------

The agent's transmit credit counters are zero after reset. The mesh stop and
the link layer may return credits to the agent from the first cycle after
``rst_n`` rises. The agent's receivers return their credits one a cycle per
channel after reset, so that no transfer can arrive while the logic behind a
port is in reset. The mesh stop and the link layer must clear their credit
counters for this block in the same cycle in which they see ``rst_n`` low.

.. list-table:: Credits the agent returns after reset
   :header-rows: 1

   * - channel
     - credits
     - returned
   * - mesh REQ
     - ``MESH_REQ_CREDITS`` (8)
     - only while ``CTRL.ENABLE`` is 1
   * - mesh RSP
     - ``MESH_RSP_CREDITS`` (8)
     - at once
   * - mesh DAT
     - ``MESH_DAT_CREDITS`` (8 beats)
     - at once
   * - link SNP
     - ``LINK_SNP_CREDITS`` (8)
     - only while ``CTRL.ENABLE`` is 1
   * - link NDR
     - ``LINK_NDR_CREDITS`` (4)
     - at once
   * - link DRS
     - ``LINK_DRS_CREDITS`` (6, each with its two data flits)
     - at once
   * - link HOM
     - none
     - never

A transfer that arrives without a credit is a protocol violation of the
sender, and its outcome is undefined. The link layer must return every link
HOM credit without waiting for any message from this agent, because the
homes sink HOM messages. Held snoop responses and reads wait for HOM places
(rule 4), so a link layer that ties its HOM credits to this agent's traffic
can stall the agent for good.

A reset drops every transaction in flight and clears every entry, queue,
counter and register. From the first rising edge of ``clk`` at which ``rst_n``
is low, every ``valid`` and ``credit`` output is 0 and ``ahb_hreadyout`` is 1.
What the outputs carry at that edge belongs to the time before the reset. The
mesh stop and the link layer must ignore a credit pulse there as they clear
their counters, and must drop a message whose rest the reset cut off (a header
flit whose data flits, or a first beat whose second beat, had not yet come). A
reset may be a single cycle long. However short it is, the agent holds its
units in reset for a few cycles after ``rst_n`` rises and starts returning
credits in the seventh cycle after it rises (the first cycle with ``rst_n``
high is the first). Until then every ``valid`` and ``credit`` output stays 0,
the counters, ``OCCUPANCY``, ``ERROR`` and ``ERROR_INFO`` read 0, and
``STATUS`` reads an idle agent. The register port is the exception to the
delay: it accepts an address phase in the first cycle after ``rst_n`` rises,
and a write to ``CTRL`` then takes effect.

A reset of this block alone, while the mesh stop, the on-die agents and the
remote homes go on, leaves their transactions without an agent. Responses
that arrive for them afterwards name free entries and are dropped (rule 7).
``CTRL.ENABLE`` is 0 after reset, so no new request or snoop is accepted
until software sets it. Software must set it only once the homes and the
on-die agents hold no transaction of the time before the reset, because a
late response to an old tracker ID would otherwise be taken by a new entry
with the same ID. A writeback whose DAT beats were sent but had not yet been
sent on to the home when the reset came is lost, and the caching agent does
not learn of it, so software must treat the lines of such writebacks as lost.
DAT beats still in the mesh stop count as transactions of the time before the
reset.

Register port
-------------

The register port is an AHB-Lite slave on ``clk`` with a 12-bit byte address
and 32-bit data. Every access is taken as a 32-bit word access at the word
address ``haddr[11:2]``, whatever ``hsize``. A transfer with ``htrans`` IDLE or
BUSY, or with ``hsel`` or ``hready`` low, is ignored. Reads and writes have no
wait state. An access to an address that the table does not list gets an
ERROR response (two cycles, ``hreadyout`` low in the first), and a write to a
read-only register is ignored with an OKAY response. Bits that the table does
not list read as 0 and ignore writes. A read in the data phase right after a
write returns the written value.

.. list-table:: Registers
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - contents
   * - 0x000
     - ``CTRL``
     - read and write
     - 0
     - ``[0]`` ENABLE: return mesh REQ and link SNP credits. Clearing ENABLE stops only the return of REQ and SNP credits, and requests and snoops sent on credits already returned are served. After a write that clears it, a REQ or SNP credit can still come in the cycle after the write's data phase, and none later.
   * - 0x004
     - ``STATUS``
     - read
     - 1
     - ``[0]`` IDLE: no bank has an open entry; ``[16:8]`` open entries in all banks
   * - 0x008
     - ``ERROR``
     - read, write 1 to clear
     - 0
     - ``[0]`` STALE, ``[1]`` UNEXPECTED, ``[2]`` SNOOP_WINDOW, ``[3]`` BAD_OPCODE
   * - 0x00C
     - ``ERROR_INFO``
     - read
     - 0
     - the first error since ``ERROR`` was last zero: ``[31]`` valid, ``[3:0]`` bit number in ``ERROR``, ``[15:8]`` tid where the error names one
   * - 0x010
     - ``REQUESTS``
     - read
     - 0
     - local requests accepted by the banks, counting up and wrapping
   * - 0x014
     - ``SNOOPS``
     - read
     - 0
     - remote snoops accepted by the banks
   * - 0x018
     - ``TX_LINES``
     - read
     - 0
     - data messages sent on the link
   * - 0x01C
     - ``RX_LINES``
     - read
     - 0
     - DRS messages with a listed opcode received on the link, whatever their tid. A slot dropped for ``BAD_OPCODE`` is not counted.
   * - 0x020 + 4b
     - ``OCCUPANCY[b]``
     - read
     - 0
     - ``[5:0]`` open entries of bank ``b`` (b = 0 to 7)
   * - 0x040
     - ``PARAMS``
     - read
     - see contents
     - ``[5:0]`` ENTRIES, ``[11:8]`` SNOOP_RESERVE, ``[19:16]`` BANKS

``ERROR.BAD_OPCODE`` is set by a mesh REQ or RSP header with an opcode that
the tables above do not list, by a link slot of class HOM, and by a link SNP,
NDR or DRS slot with an opcode not listed or a DRS slot without its
``data`` bit. Such a message is dropped. Its credit is returned, except for a
HOM slot, whose sender held no credit because the agent never returns HOM
credits (``link_rx_credit[1]`` is always 0). ``ERROR_INFO.tid`` is 0 for
``BAD_OPCODE``, the responding tid for ``STALE`` and ``UNEXPECTED``, and the
new snoop's own tid for ``SNOOP_WINDOW``. When several errors arrive in one
cycle, ``ERROR_INFO`` keeps the one from the lowest bank, and a bank error
before a bad opcode. A snoop in the rule 5 window is still processed.

Latency and throughput
----------------------

A remote snoop without conflict reaches ``mesh_out_snp`` within 10 cycles of
``link_rx``: if its flit is at ``link_rx`` in cycle ``t``, ``mesh_out_snp_valid``
is high with it no later than cycle ``t + 10``. Without conflict means that its
line has no open entry, that its bank has a free entry, that a mesh SNP
credit is available, and that no other snoop is in the agent except the other
slot of its own flit. Other traffic in the banks does not count as a
conflict.

With reads and writebacks flowing together, the agent carries one line with
its header every three cycles in each of the four data directions (mesh in,
mesh out, link receive, link transmit), when the mesh stop and the link layer
return credits without delay. The figures are mean rates over long runs of
steady traffic. The time at which a single line reaches a port varies by a few
cycles, so a count over 100 lines can read a few cycles over 300.

While no line moves, the banks together accept one new request or snoop a
cycle. This is measured on traffic of half writebacks, each answered with
``RSP_WB_CANCEL``, and half remote ``SNP_DATA`` snoops of lines that no
caching agent holds, each answered with ``RSP_I``. The agent then sends
1,000 writeback grants and snoops to the mesh within 1,000 cycles of the
first request and snoop offered. A caching agent sends ``RSP_WB_CANCEL`` only
for a line already given to a snoop, so in this traffic the cancel without a
snoop stands in for the caching agent. Traffic that moves lines gives fewer
new transactions a cycle. Each read brings a line over link receive and each
writeback sends one over link transmit, at most one line every three cycles
each, so reads and writebacks alone sustain at most two transactions in three
cycles. With reads and clean snoops, each clean snoop response takes a header
flit of its own, so the agent takes about one new transaction a cycle at best.

Scan
----

Full scan replaces every flip-flop with a scan flip-flop. ``scan_en`` high
shifts every chain by one place a cycle, from ``scan_in[k]`` to
``scan_out[k]``. Chain ``k`` runs through the top's own flip-flops and the two
chains of bank ``k``. The scan outputs are low in the RTL, where no chain is
stitched yet, and are driven by the chains in the netlist. ``scan_en`` also
opens every clock gate.

Tracker bank partition
----------------------

``cpa_bank`` holds ``ENTRIES`` transactions of the lines that hash to it. It
does not know its own number. The top strips the bank bits from tracker IDs
and line addresses on the way in and adds them back on the way out. A bank
sees ``line[39:3]``, which with its bank number fixes the line, and the top
restores ``line[2:0]`` from the bank number by the hash above.

Every signal port of the bank is registered inside the bank next to its
pin. An input goes straight into a flip-flop, and an output comes straight
from one, with no logic between the flip-flop and the pin. Some output
registers store their value inverted, and the flip-flop's inverted output
then drives the pin. This holds for the line outputs too (``rdat_*``),
which come from one output register loaded a cycle before each beat. Every credit counter resets to zero, and every
receiver returns its credits one a cycle after reset, inside the block as at
its ports.

.. list-table:: Bank ports
   :header-rows: 1

   * - port
     - direction
     - meaning
   * - ``clk``, ``rst_n``, ``scan_en``, ``scan_in[1:0]``, ``scan_out[1:0]``
     - in, out
     - clock, reset from the top's reset pipeline, scan
   * - ``req_valid``, ``req_opcode[3:0]``, ``req_node[7:0]``, ``req_txn[11:0]``, ``req_line[36:0]``
     - in
     - a new local request, into a queue of ``BANK_QUEUE_DEPTH`` (4)
   * - ``req_credit``
     - out
     - one request queue place freed
   * - ``snp_valid``, ``snp_opcode[3:0]``, ``snp_node[7:0]``, ``snp_txn[11:0]``, ``snp_line[36:0]``
     - in
     - a new remote snoop, into a queue of 4
   * - ``snp_credit``
     - out
     - one snoop queue place freed
   * - ``upd_valid``, ``upd_source[1:0]``, ``upd_opcode[3:0]``, ``upd_entry[4:0]``
     - in
     - a response for an entry, into a queue of 4; the opcode is that of its source channel
   * - ``upd_credit``
     - out
     - one update queue place freed
   * - ``wdat_valid``, ``wdat_entry[4:0]``, ``wdat_half``, ``wdat_data[255:0]``
     - in
     - a line-data beat, into a buffer of ``BANK_WDAT_DEPTH`` (2) beats, written to row ``2*entry + half``
   * - ``wdat_credit``
     - out
     - one data buffer place freed
   * - ``msg_valid``, ``msg_dest[1:0]``, ``msg_opcode[3:0]``, ``msg_entry[4:0]``, ``msg_node[7:0]``, ``msg_txn[11:0]``, ``msg_line[36:0]``
     - out
     - a header for a top queue; the opcode is that of the destination channel
   * - ``msg_credit[3:0]``
     - in
     - one place freed in the bank's top queue of that destination (``BANK_HOM_SLOTS``, 4, for link HOM and ``BANK_MSG_SLOTS``, 2, for each other), a one-cycle pulse
   * - ``hom_read_credit``
     - in
     - high in the cycle of a ``msg_credit[2]`` pulse when the freed link HOM place held a read, low otherwise
   * - ``rdat_request[1:0]``
     - out
     - bit ``s`` (mesh 0, link 1): the bank holds a line for the stream; rises in the cycle after the line's low half is read, stays high if the bank reads that half again, and falls with the line's first beat; both bits can be high at once
   * - ``rdat_grant[1:0]``
     - in
     - stream ``s`` may take its line; a one-cycle pulse with at most one bit set, which must come no earlier than the cycle after ``rdat_request[s]`` rises, and after a grant no further grant may come before the cycle in which the granted line's second beat is on ``rdat_data``; the bank does not check these rules, and a grant that breaks them has an undefined outcome
   * - ``rdat_valid``, ``rdat_dest``, ``rdat_half``, ``rdat_entry[4:0]``, ``rdat_node[7:0]``, ``rdat_txn[11:0]``, ``rdat_data[255:0]``
     - out
     - the granted line's two beats, low half first, in the second and third cycles after the grant pulse; ``rdat_dest`` is its stream, and ``rdat_node`` and ``rdat_txn`` are zero on the link stream
   * - ``csr_occupancy[5:0]``
     - out
     - open entries
   * - ``csr_request_accepted``, ``csr_snoop_accepted``
     - out
     - one-cycle pulses when a new request or snoop is allocated
   * - ``csr_error``, ``csr_error_code[1:0]``, ``csr_error_entry[4:0]``
     - out
     - a bank error: STALE 0, UNEXPECTED 1, SNOOP_WINDOW 2

.. list-table:: Update sources
   :header-rows: 1

   * - ``upd_source``
     - channel
     - opcodes
   * - 0
     - mesh RSP
     - ``RSP_ACK`` to ``RSP_WB_CANCEL``
   * - 1
     - mesh DAT
     - ``DAT_LINE_DONE``: both beats of the entry's line have been passed to ``wdat``
   * - 2
     - link NDR
     - ``NDR_WB_DONE``
   * - 3
     - link DRS
     - ``DRS_DATA_S``, ``DRS_DATA_E``, sent after both data flits have been passed to ``wdat``

.. list-table:: Header destinations
   :header-rows: 1

   * - ``msg_dest``
     - queue
     - opcodes
   * - 0
     - mesh SNP
     - ``SNP_DATA``, ``SNP_INV``
   * - 1
     - mesh RSP
     - ``CMP_DATA_S`` to ``CMP_WB_GRANT``
   * - 2
     - link HOM
     - ``HOM_RD_SHARED`` to ``HOM_RSP_S_WB``
   * - 3
     - link acknowledgement
     - the entry in ``msg_entry``; opcode 0

The top passes a line's data beats to ``wdat`` before it sends the update that
reports them, and the bank writes its data buffer before it starts to read a
line for any later event, so an event never reads rows that are still being
written. A header with data to the link is queued in the top's HOM queue of
the bank before its line is offered on the link stream. The lines of one bank
reach each stream in the order of their headers, and the two streams are not
ordered with each other.

The top keeps the link HOM messages of each bank in two queues,
``BANK_HOM_READ_SLOTS`` (1) places for reads (``HOM_RD_SHARED``,
``HOM_RD_OWN``) and ``BANK_HOM_SLOTS - BANK_HOM_READ_SLOTS`` (3) for every
other HOM message. A bank sends a read only while fewer than
``BANK_HOM_READ_SLOTS`` of its places hold reads, and any other HOM message,
whatever event sends it, only while fewer than three hold other messages.
Neither kind therefore waits for a place behind the other.

The top frees a bank's HOM place when its message leaves on the link, in any
order, and returns at most one place a cycle to each bank, a read's place
first. It raises ``hom_read_credit`` in the cycle of the ``msg_credit[2]``
pulse that returns a read's place. The bank counts the places its reads hold
from these marks, so a missing or misplaced mark leaves that count wrong
until the next reset. The bank ignores ``hom_read_credit`` without a
``msg_credit[2]`` pulse. The ``BANK_HOM_SLOTS`` credits that the top returns
after reset carry no mark, and the bank counts the first ``BANK_HOM_SLOTS``
unmarked credits after reset as empty places, not as freed ones. A marked
credit always frees a read's place, whenever it comes. A read that leaves on
the link before the top has returned all four initial credits is therefore
counted correctly, and the initial count goes on waiting for its unmarked
credits.

An entry can wait in the bank for a resource in three ways. None of them
uses a queue. Each is known from the entry's own flags, so the bank can hold
any number of waiting entries up to ``ENTRIES``.

.. list-table:: Waiting entries
   :header-rows: 1

   * - waiting entry
     - waits for
     - flags
     - leaves when
   * - parked read
     - a read place among the bank's link HOM places
     - read, unsent
     - its read is sent, or held by rule 4
   * - held grant
     - the grant limit to allow it, and a mesh RSP place
     - writeback, waiting
     - its ``CMP_WB_GRANT`` is sent
   * - parked send
     - a HOM place for other messages, a link line place and two replay places
     - writeback, unsent, data seen
     - its ``HOM_WB`` is sent

A new read that finds no read place still takes its entry and is parked, so
the requests behind it are taken. A read that joins a chain or is held by
rule 4 is not parked. A replayed read that finds no read place waits at the
head of the replay queue instead, and the replays behind it wait too, so a
held snoop response released behind such a read waits with it until a read's
place is freed.

A writeback whose data has arrived (``DAT_LINE_DONE``) is sent at once only
if the bank has room for its message and its line. Otherwise its send is
parked, and the updates behind it in the update queue are taken, so the
link's completions are not held up behind writeback data.

A new writeback is granted at once unless the bank has a parked send or a
line queued for the link stream and at least ``BANK_HOM_SLOTS -
BANK_HOM_READ_SLOTS`` (3) of its granted writebacks are unsent, counting the
grants on their way out. The count covers every granted, unsent writeback of
the bank, up to ``ENTRIES``, so the limit holds however many there are. A
writeback held back takes its entry without a grant. The limit keeps
writeback data from arriving faster than the link sends it. A cancel counts
as a send. The limit reserves no HOM place, so no HOM message waits for a
place behind it, but a snoop response can wait for a held grant (see "Waits
and their bounds").

The bank offers one waiting entry a cycle, after the replay queue and ahead
of updates and new requests. The offer moves to the next waiting entry in
entry order, round robin, every cycle, whether the offered entry could go or
not, so an entry that cannot go holds up the others for one cycle only. A
new read or writeback that finds its resource free takes it at once, ahead of
waiting entries that are not on offer in that cycle. A replay that can go goes
ahead of the offer, and one that cannot go holds up nothing. A replayed read
that needs the read place leaves it to an offer that the watch holds
(below).

A watch keeps a parked read from being passed over for good. It looks at
one entry at a time and steps to the next entry in every cycle in which
that entry holds no parked read. On a parked read it stays and counts the
cycles. When the read leaves the park, sent or held by rule 4, the watch
steps on and starts its count again from zero. When the count reaches
``WATCH_LIMIT``, the offer stops on the watched entry as soon as the round
robin reaches it and stays there until the read leaves the park, and no
other waiting entry is offered meanwhile. The held offer takes the first
read place that comes free, because a replayed read yields the place to it
and a parked read on offer goes ahead of updates and new requests. The watch
therefore takes the parked reads in entry order, one at a time.

Waiting entries leave in no fixed order. Two parked reads never share a
line, since a second read of an open line joins its chain, and two waiting
writebacks of one line would need two owners of the line at once, so the
order among them is free. A parked read and a held grant can share a line.
The read is then held by rule 4 when it is offered, because the writeback is
unsent, and it follows the writeback's send event.

Waits and their bounds
~~~~~~~~~~~~~~~~~~~~~~

A parked read is sent, or held by rule 4, within

::

   W_park <= ENTRIES x (WATCH_LIMIT + ENTRIES + H + 1)

cycles of the cycle in which it is parked, which is 35,840 cycles for
``ENTRIES`` of 32 and ``H`` of 64. ``H`` is the longest time from the start
of a held offer to the held read's issue. It covers the bank's read in the
link transmitter leaving and its place's return, and every cycle in which
S0 takes a new snoop or a replayed snoop response, or stalls behind a chain
join. No read takes the place ahead of a held offer: a replayed read yields
it, and new reads come after the offer. The plan
derives the bound under "Parked-read watch".

A snoop of a line whose writeback holds its grant back is forwarded at
once, and the caching agent answers it with its data (rule 8). The answer is
held by rule 4 until the cancel that answers the grant, so the link
response waits for the held grant to be sent, for the caching agent's
``RSP_WB_CANCEL``, and for the cancel's update in the bank. Of these only
the first is the bank's own:

::

   W_grant <= W_limit + ENTRIES + H + 1

``W_limit`` is the time until the grant limit allows a grant, that is,
until fewer than three granted writebacks of the bank are unsent or the
bank has neither a parked send nor a line queued for the link stream. The
other terms are one round of the offer and at most one held offer of the
watch, which holds because ``WATCH_LIMIT`` is larger than ``ENTRIES``. They
assume that a mesh RSP place of the bank is free when the held grant comes
on offer, and each round in which it is not adds another ``ENTRIES``
cycles.

The bank gives no bound on ``W_limit``. Each time the limit opens, a new
writeback, or another held grant that is on offer, can take the opening
first, and held grants and parked sends have no watch of their own. While
the limit holds, no writeback of the bank is granted, so the count only
falls, and the limit opens once the count is below three or the bank's
parked sends and queued link lines have all left on the link, which the
link layer's return of HOM credits ensures. Once the bank takes no new
writeback, the count of granted, unsent writebacks falls as their data is
sent or cancelled, and each time it falls below three a held grant is sent,
so every held grant is sent after at most ``ENTRIES`` such openings.

A mesh data line loses at most ``MESH_WAIT_LIMIT`` (8) cycles at the
inbound crossbar to link beats written to its bank. A cycle is lost when a
beat of the line is at the head of the mesh stream, is not written, and a
link beat is written to the same bank. The line's count runs from its first
beat to its second, and every cycle in which one of its beats waits counts,
whether it waits behind a link beat or for a write credit. Once the count
reaches the limit, every further wait of the line's beats is for its bank's
write credits only. Cycles between the two beats, while the second beat has
not yet reached the head of the mesh stream, are not counted.
