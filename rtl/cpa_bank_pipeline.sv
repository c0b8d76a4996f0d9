// Bank event pipeline

module cpa_bank_pipeline
  import cpa_pkg::*;
#(
  parameter int REPLAY_DEPTH = 4,
  parameter int LINE_QUEUE_DEPTH = 4,
  localparam int LINE_COUNT_BITS = $clog2(LINE_QUEUE_DEPTH + 1)
) (
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       scan_en,

  // Queue heads
  input  logic                       snoop_waiting,
  input  logic [OPCODE_BITS-1:0]     snoop_opcode,
  input  logic [NODE_BITS-1:0]       snoop_node,
  input  logic [TXN_BITS-1:0]        snoop_txn,
  input  logic [MATCH_BITS-1:0]      snoop_line,
  output logic                       snoop_pop,
  input  logic                       request_waiting,
  input  logic [OPCODE_BITS-1:0]     request_opcode,
  input  logic [NODE_BITS-1:0]       request_node,
  input  logic [TXN_BITS-1:0]        request_txn,
  input  logic [MATCH_BITS-1:0]      request_line,
  output logic                       request_pop,
  input  logic                       update_waiting,
  input  logic [1:0]                 update_source,
  input  logic [OPCODE_BITS-1:0]     update_opcode,
  input  logic [ENTRY_BITS-1:0]      update_entry,
  output logic                       update_pop,

  // Line data
  output logic                       line_push,
  output logic [ENTRY_BITS-1:0]      line_push_entry,
  output logic                       line_push_stream,
  output logic [NODE_BITS-1:0]       line_push_node,
  output logic [TXN_BITS-1:0]        line_push_txn,
  input  logic [LINE_COUNT_BITS-1:0] mesh_line_count,
  input  logic [LINE_COUNT_BITS-1:0] link_line_count,
  input  logic                       read_done,
  input  logic [ENTRY_BITS-1:0]      read_done_entry,
  output logic [(1<<ENTRY_BITS)-1:0] line_open,

  // Headers out
  output logic                       msg_valid,
  output logic [1:0]                 msg_dest,
  output logic [OPCODE_BITS-1:0]     msg_opcode,
  output logic [ENTRY_BITS-1:0]      msg_entry,
  output logic [NODE_BITS-1:0]       msg_node,
  output logic [TXN_BITS-1:0]        msg_txn,
  output logic [MATCH_BITS-1:0]      msg_line,
  input  logic [3:0]                 msg_credit,
  input  logic                       hom_read_credit,

  // Counters and errors
  output logic [5:0]                 csr_occupancy,
  output logic                       csr_request_accepted,
  output logic                       csr_snoop_accepted,
  output logic                       csr_error,
  output logic [1:0]                 csr_error_code,
  output logic [ENTRY_BITS-1:0]      csr_error_entry
);

  localparam int SLOTS = 1 << ENTRY_BITS;
  localparam int REPLAY_COUNT_BITS = $clog2(REPLAY_DEPTH + 1);
  localparam int CREDIT_BITS = $clog2((BANK_HOM_SLOTS > BANK_MSG_SLOTS ? BANK_HOM_SLOTS : BANK_MSG_SLOTS) + 1);
  localparam int HOM_COUNT_BITS = $clog2(BANK_HOM_SLOTS + 1);
  localparam logic [SLOTS-1:0] PRESENT = SLOTS'((64'd1 << ENTRIES) - 64'd1);
  localparam int GRANT_LIMIT = BANK_HOM_SLOTS - BANK_HOM_READ_SLOTS;
  localparam int WATCH_LIMIT = 1023;
  localparam int WATCH_COUNT_BITS = $clog2(WATCH_LIMIT + 1);
  localparam int STATUS_GROUP = 8;
  localparam int STATUS_GATES = (ENTRIES + STATUS_GROUP - 1) / STATUS_GROUP;

  typedef enum logic [1:0] {
    EVENT_SNOOP,
    EVENT_REQUEST,
    EVENT_UPDATE,
    EVENT_REPLAY
  } event_t;

  typedef enum logic [2:0] {
    REPLAY_READ,
    REPLAY_SNOOP,
    REPLAY_RELEASE,
    REPLAY_SEND,
    REPLAY_GRANT
  } replay_t;

  typedef enum logic [3:0] {
    ACTION_NONE,
    ACTION_NEW_READ,
    ACTION_NEW_WRITEBACK,
    ACTION_NEW_SNOOP,
    ACTION_DELIVER,
    ACTION_ACKNOWLEDGE,
    ACTION_WRITEBACK_SEND,
    ACTION_WRITEBACK_CANCEL,
    ACTION_WRITEBACK_DONE,
    ACTION_RECORD,
    ACTION_RESPOND,
    ACTION_REPLAY_READ,
    ACTION_REPLAY_SNOOP,
    ACTION_PARK_SEND,
    ACTION_GRANT
  } action_t;

  // Resources an event takes, checked in S0 and counted while it is in S1 and S2
  typedef struct packed {
    logic       message;
    logic [1:0] dest;
    logic       read;
    logic [1:0] replay;
    logic       line;
    logic       allocate;
  } need_t;

  // State row
  typedef struct packed {
    logic [OPCODE_BITS-1:0] opcode;
    logic [NODE_BITS-1:0]   node;
    logic [TXN_BITS-1:0]    txn;
    logic [ENTRY_BITS-1:0]  next;
    logic                   next_valid;
    logic [OPCODE_BITS-1:0] response;
    logic [11:0]            spare;
  } row_t;

  // Match flops
  logic [SLOTS-1:0]      entry_valid;
  logic [SLOTS-1:0]      entry_match;
  logic [SLOTS-1:0]      entry_tail;
  logic [SLOTS-1:0]      entry_waiting;
  logic [SLOTS-1:0]      entry_response_seen;
  logic [SLOTS-1:0]      entry_data_seen;
  logic [SLOTS-1:0]      entry_unsent;
  logic [SLOTS-1:0]      entry_holding;
  logic [SLOTS-1:0]      entry_held;
  logic [SLOTS-1:0]      entry_read_pending;
  logic [SLOTS-1:0]      entry_is_read;
  logic [SLOTS-1:0]      entry_is_writeback;
  logic [SLOTS-1:0]      entry_is_snoop;
  logic [MATCH_BITS-1:0] entry_line [SLOTS];

  // Entry writes
  logic [ENTRIES-1:0]    allocate_vector;
  logic [ENTRIES-1:0]    clear_tail_vector;
  logic [ENTRIES-1:0]    clear_waiting_vector;
  logic [ENTRIES-1:0]    set_response_seen_vector;
  logic [ENTRIES-1:0]    set_data_seen_vector;
  logic [ENTRIES-1:0]    clear_unsent_vector;
  logic [ENTRIES-1:0]    set_holding_vector;
  logic [ENTRIES-1:0]    set_held_vector;
  logic [ENTRIES-1:0]    clear_held_vector;
  logic [ENTRIES-1:0]    select_vector;
  logic [SLOTS-1:0]      retire_vector;
  logic [ENTRIES-1:0]    read_start_vector;
  logic [ENTRIES-1:0]    read_done_vector;
  logic                  allocate_writeback;
  logic                  allocate_snoop;

  // S0
  need_t                 snoop_need;
  need_t                 request_need;
  need_t                 update_need;
  need_t                 replay_need;
  logic [3:0]            message_room;
  logic                  read_room;
  logic                  replay_room;
  logic                  mesh_line_room;
  logic                  link_line_room;
  logic                  replay_line_room;
  logic                  update_line_room;
  logic                  snoop_entry_room;
  logic                  request_entry_room;
  logic                  snoop_go;
  logic                  replay_go;
  logic                  update_go;
  logic                  request_go;
  logic                  issue;
  logic                  issue_snoop;
  logic                  issue_replay;
  logic                  issue_update;
  logic                  issue_request;
  logic                  issue_park;
  logic                  other_room;
  logic                  update_send;
  logic                  update_park;
  logic                  send_room;
  logic                  issue_send;
  logic                  send_go;
  logic                  send_waiting;
  logic [ENTRY_BITS:0]   granted_unsent;
  logic [1:0]            grants_in_flight;
  logic                  grant_room;
  logic                  issue_grant;
  logic                  grant_go;
  logic                  read_credit_pulse;
  logic                  park_go;
  logic [SLOTS-1:0]      entry_deferred;
  logic [SLOTS-1:0]      parked_reads;
  logic                  park_new_read;
  logic                  hold_grant;
  logic [SLOTS-1:0]      deferred_pick;
  logic [SLOTS-1:0]      deferred_candidates;
  logic [SLOTS-1:0]      deferred_after;
  logic [SLOTS-1:0]      deferred_next;
  logic [ENTRY_BITS-1:0] deferred_entry;
  logic                  deferred_valid;
  logic                  deferred_read;
  logic                  deferred_send;
  logic                  deferred_ready;
  logic                  deferred_go;
  logic [ENTRY_BITS-1:0] watch_entry;
  logic [WATCH_COUNT_BITS-1:0] watch_count;
  logic                  watch_parked;
  logic                  watch_expired;
  logic                  offer_hold;
  logic                  replay_yields;
  logic [ENTRY_BITS-1:0] line_entry;
  logic [SLOTS-1:0]      line_pick;
  logic [MATCH_BITS-1:0] stored_line;
  logic                  replay_waiting;
  logic [ENTRY_BITS+1:0] replay_head;
  logic [ENTRY_BITS-1:0] replay_entry;
  replay_t               replay_kind;
  logic [REPLAY_COUNT_BITS-1:0] replay_count;
  logic [CREDIT_BITS-1:0] message_credits [4];
  logic [3:0]            credit_pulse;
  logic [HOM_COUNT_BITS-1:0] hom_initial;
  logic [HOM_COUNT_BITS-1:0] hom_queued;
  logic [HOM_COUNT_BITS-1:0] hom_reads;
  logic [HOM_COUNT_BITS-1:0] hom_queued_next;
  logic                  hom_returned;
  logic                  hom_read_sent;
  logic [5:0]            busy_count;
  logic [5:0]            busy_next;

  // S1
  logic                  s1_valid;
  logic                  s1_park;
  event_t                s1_event;
  replay_t               s1_replay_kind;
  logic [OPCODE_BITS-1:0] s1_opcode;
  logic [1:0]            s1_source;
  logic [ENTRY_BITS-1:0] s1_entry;
  logic [NODE_BITS-1:0]  s1_node;
  logic [TXN_BITS-1:0]   s1_txn;
  logic [MATCH_BITS-1:0] s1_line;
  need_t                 s1_need;
  logic                  s1_commit;
  logic [SLOTS-1:0]      live;
  logic [SLOTS-1:0]      hits;
  logic [SLOTS-1:0]      read_tails;
  logic [SLOTS-1:0]      snoop_tails;
  logic [SLOTS-1:0]      unsent_hits;
  logic [SLOTS-1:0]      held_hits;
  logic [SLOTS-1:0]      held_snoop_hits;
  logic [SLOTS-1:0]      held_read_hits;
  logic [SLOTS-1:0]      window_hits;
  logic [SLOTS-1:0]      free;
  logic [SLOTS-1:0]      free_pick;
  logic [SLOTS-1:0]      entry_select;
  logic [SLOTS-1:0]      tail_hits;
  logic [ENTRY_BITS-1:0] free_entry;
  logic                  other_holding;
  logic                  held_found;
  logic                  hold_read;
  logic                  hold_new_read;
  logic                  update_ack;
  logic                  update_clean;
  logic                  update_dirty;
  logic                  update_cancel;
  logic                  update_line_done;
  logic                  update_wb_done;
  logic                  update_drs;
  logic                  response_complete;
  logic                  response_partial;
  logic                  allocate;
  logic                  join_chain;
  action_t               action;
  logic                  retire;
  logic                  release_held;
  logic                  response_from_row;
  logic                  set_response_seen;
  logic                  set_data_seen;
  logic                  clear_unsent;
  logic                  set_held;
  logic                  clear_waiting;
  logic                  error;
  bank_error_t           error_code;
  logic [ENTRY_BITS-1:0] error_entry;

  // S2
  logic                  s2_valid;
  logic                  s2_second;
  action_t               s2_action;
  logic [ENTRY_BITS-1:0] s2_entry;
  logic                  s2_join;
  logic [ENTRY_BITS-1:0] s2_tail_entry;
  logic                  s2_retire;
  logic                  s2_hold;
  logic                  s2_release_snoop;
  logic [ENTRY_BITS-1:0] s2_release_snoop_entry;
  logic                  s2_release_read;
  logic [ENTRY_BITS-1:0] s2_release_read_entry;
  logic                  s2_response_from_row;
  logic [OPCODE_BITS-1:0] s2_opcode;
  logic [NODE_BITS-1:0]  s2_node;
  logic [TXN_BITS-1:0]   s2_txn;
  logic [MATCH_BITS-1:0] s2_line;
  // The entry need is settled in S1, where the entry is taken
  /* verilator lint_off UNUSEDSIGNAL */
  need_t                 s2_need;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                  s2_active;
  logic                  stall;
  logic                  stage_clock;
  row_t                  read_row;
  // The spare bits of the row are never read
  /* verilator lint_off UNUSEDSIGNAL */
  row_t                  row;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                  row_write;
  logic [ENTRY_BITS-1:0] row_write_address;
  row_t                  row_write_data;
  row_t                  row_write_mask;
  logic                  forward_valid;
  logic [ENTRY_BITS-1:0] forward_address;
  row_t                  forward_data;
  logic [MATCH_BITS-1:0] msg_line_inverse;
  logic [NODE_BITS-1:0]  msg_node_inverse;
  logic [TXN_BITS-1:0]   msg_txn_inverse;
  logic                  forward_whole;
  logic                  forward_next;
  logic                  forward_response;
  row_t                  forward_mask;
  logic [OPCODE_BITS-1:0] response;
  logic                  response_dirty;
  logic                  message_send;
  msg_dest_t             message_dest;
  logic [OPCODE_BITS-1:0] message_opcode;
  logic [NODE_BITS-1:0]  message_node;
  logic [TXN_BITS-1:0]   message_txn;
  logic                  replay_push;
  logic [ENTRY_BITS-1:0] replay_push_entry;
  // Only the two low kind bits are queued, since the kinds above them are never replayed
  /* verilator lint_off UNUSEDSIGNAL */
  replay_t               replay_push_kind;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                  replay_push_second;
  logic                  retire_frees;
  logic                  read_frees;
  logic                  retire_freed;
  logic                  read_freed;

  // Index of a one-hot vector
  function automatic logic [ENTRY_BITS-1:0] encode(input logic [SLOTS-1:0] onehot);
    logic [ENTRY_BITS-1:0] index;
    index = '0;
    for (int bit_index = 0; bit_index < SLOTS; bit_index++) begin
      if (onehot[bit_index]) begin
        index = index | ENTRY_BITS'(bit_index);
      end
    end
    return index;
  endfunction

  // Lowest set bit, with a log-depth prefix OR instead of a carry chain
  function automatic logic [SLOTS-1:0] lowest_one(input logic [SLOTS-1:0] bits);
    logic [SLOTS-1:0] below;
    below = bits << 1;
    for (int step = 1; step < SLOTS; step = step * 2) begin
      below = below | (below << step);
    end
    return bits & ~below;
  endfunction

  // Link request opcode for a mesh read
  function automatic logic [OPCODE_BITS-1:0] home_read_opcode(input logic [OPCODE_BITS-1:0] opcode);
    return (opcode == REQ_RD_OWN) ? HOM_RD_OWN : HOM_RD_SHARED;
  endfunction

  // Link response opcode for a mesh snoop response
  function automatic logic [OPCODE_BITS-1:0] home_response_opcode(input logic [OPCODE_BITS-1:0] opcode);
    logic [OPCODE_BITS-1:0] result;
    case (opcode)
      RSP_S: result = HOM_RSP_S;
      RSP_I_WB: result = HOM_RSP_I_WB;
      RSP_S_WB: result = HOM_RSP_S_WB;
      default: result = HOM_RSP_I;
    endcase
    return result;
  endfunction

  // Entries

  assign allocate_snoop = s1_event == EVENT_SNOOP;
  assign allocate_writeback = s1_event == EVENT_REQUEST && s1_opcode == REQ_WB;

  // Status gates
  // One gate serves eight entries, which saves a gate and its enable for each entry. Every
  // status write is qualified by its own entry, so the other entries of the group hold.
  logic [STATUS_GATES-1:0] status_enable;
  logic [STATUS_GATES-1:0] status_clock;

  always_comb begin
    status_enable = '0;
    for (int index = 0; index < ENTRIES; index++) begin
      status_enable[index / STATUS_GROUP] = status_enable[index / STATUS_GROUP]
                                          | select_vector[index] | read_done_vector[index];
    end
  end

  for (genvar group = 0; group < STATUS_GATES; group++) begin : g_status_gate
    cpa_clock_gate u_gate (
      .clk         (clk),
      .enable      (status_enable[group] | reset),
      .test_enable (scan_en),
      .clock_out   (status_clock[group])
    );
  end

  for (genvar index = 0; index < SLOTS; index++) begin : g_entry
    if (index < ENTRIES) begin : g_present
      cpa_bank_entry u_entry (
        .clk                (clk),
        .reset              (reset),
        .scan_en            (scan_en),
        .status_clock       (status_clock[index / STATUS_GROUP]),
        .allocate           (allocate_vector[index]),
        .allocate_writeback (allocate_writeback),
        .allocate_unsent    (allocate_writeback || park_new_read),
        .allocate_snoop     (allocate_snoop),
        .allocate_line      (s1_line),
        .allocate_waiting   (join_chain || hold_grant),
        .allocate_held      (hold_new_read),
        .clear_tail         (clear_tail_vector[index]),
        .clear_waiting      (clear_waiting_vector[index]),
        .set_response_seen  (set_response_seen_vector[index]),
        .set_data_seen      (set_data_seen_vector[index]),
        .clear_unsent       (clear_unsent_vector[index]),
        .set_holding        (set_holding_vector[index]),
        .set_held           (set_held_vector[index]),
        .clear_held         (clear_held_vector[index]),
        .retire             (retire_vector[index]),
        .read_start         (read_start_vector[index]),
        .read_done          (read_done_vector[index]),
        .compare_line       (s1_line),
        .line_match         (entry_match[index]),
        .line               (entry_line[index]),
        .writeback          (entry_is_writeback[index]),
        .snoop              (entry_is_snoop[index]),
        .valid              (entry_valid[index]),
        .tail               (entry_tail[index]),
        .waiting            (entry_waiting[index]),
        .response_seen      (entry_response_seen[index]),
        .data_seen          (entry_data_seen[index]),
        .unsent             (entry_unsent[index]),
        .holding            (entry_holding[index]),
        .held               (entry_held[index]),
        .read_pending       (entry_read_pending[index])
      );

      assign entry_is_read[index] = !entry_is_writeback[index] && !entry_is_snoop[index];
    end else begin : g_absent
      assign entry_match[index] = 1'b0;
      assign entry_line[index] = '0;
      assign entry_valid[index] = 1'b0;
      assign entry_tail[index] = 1'b0;
      assign entry_waiting[index] = 1'b0;
      assign entry_response_seen[index] = 1'b0;
      assign entry_data_seen[index] = 1'b0;
      assign entry_unsent[index] = 1'b0;
      assign entry_holding[index] = 1'b0;
      assign entry_held[index] = 1'b0;
      assign entry_read_pending[index] = 1'b0;
      assign entry_is_read[index] = 1'b0;
      assign entry_is_writeback[index] = 1'b0;
      assign entry_is_snoop[index] = 1'b0;
    end
  end

  // S0 select

  // Replay queue
  cpa_bank_fifo #(
    .WIDTH      (ENTRY_BITS + 2),
    .DEPTH      (REPLAY_DEPTH),
    .TWO_PUSHES (1'b1)
  ) u_replay_queue (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .push             (replay_push),
    .push_data        ({replay_push_entry, replay_push_kind[1:0]}),
    .push_second      (replay_push_second),
    .push_second_data ({s2_release_read_entry, 2'(REPLAY_READ)}),
    .pop              (issue_replay),
    .head             (replay_head),
    .count            (replay_count)
  );

  // Only reads, snoops and releases are queued for replay
  assign replay_entry = replay_head[ENTRY_BITS+1:2];
  assign replay_kind = replay_t'({1'b0, replay_head[1:0]});

  assign replay_waiting = replay_count != '0;

  // Decode what each queue head needs
  assign snoop_need = '{message: 1'b1, dest: DEST_MESH_SNP, read: 1'b0, replay: 2'd0, line: 1'b0, allocate: 1'b1};

  always_comb begin
    request_need = '{message: 1'b1, dest: DEST_LINK_HOM, read: 1'b0, replay: 2'd0, line: 1'b0, allocate: 1'b1};
    if (request_opcode == REQ_WB) begin
      request_need.dest = DEST_MESH_RSP;
      request_need.message = grant_room;
    end else begin
      request_need.read = read_room;
      request_need.message = read_room;
    end
  end

  always_comb begin
    update_need = '0;
    case (update_source)
      SOURCE_MESH_RSP: begin
        if (update_opcode == RSP_ACK) begin
          update_need = '{message: 1'b1, dest: DEST_LINK_ACK, read: 1'b0, replay: 2'd1, line: 1'b0, allocate: 1'b0};
        end else if (update_opcode >= RSP_I && update_opcode <= RSP_S_WB) begin
          update_need = '{message: 1'b1, dest: DEST_LINK_HOM, read: 1'b0, replay: 2'd1, line: 1'b1, allocate: 1'b0};
        end else if (update_opcode == RSP_WB_CANCEL) begin
          update_need.replay = 2'd2;
        end
      end
      SOURCE_MESH_DAT: begin
        if (!update_park) begin
          update_need = '{message: 1'b1, dest: DEST_LINK_HOM, read: 1'b0, replay: 2'd2, line: 1'b1, allocate: 1'b0};
        end
      end
      SOURCE_LINK_NDR: begin
        update_need = '0;
      end
      default: begin
        update_need = '{message: 1'b1, dest: DEST_MESH_RSP, read: 1'b0, replay: 2'd0, line: 1'b1, allocate: 1'b0};
      end
    endcase
  end

  always_comb begin
    case (replay_kind)
      REPLAY_READ: begin
        replay_need = '{message: 1'b1, dest: DEST_LINK_HOM, read: 1'b1, replay: 2'd0, line: 1'b0, allocate: 1'b0};
      end
      REPLAY_SNOOP: begin
        replay_need = '{message: 1'b1, dest: DEST_MESH_SNP, read: 1'b0, replay: 2'd0, line: 1'b0, allocate: 1'b0};
      end
      default: begin
        replay_need = '{message: 1'b1, dest: DEST_LINK_HOM, read: 1'b0, replay: 2'd1, line: 1'b1, allocate: 1'b0};
      end
    endcase
  end

  // Count what the events in S1 and S2 have already claimed
  always_comb begin
    for (int dest = 0; dest < 4; dest++) begin
      message_room[dest] = 32'(message_credits[dest])
                         > 32'(s1_valid && s1_need.message && s1_need.dest == 2'(dest))
                         + 32'(s2_valid && s2_need.message && s2_need.dest == 2'(dest));
    end
  end

  // Reads hold at most BANK_HOM_READ_SLOTS of the bank's HOM places, so that writebacks and
  // snoop responses never wait behind reads for a place
  assign read_room = 32'(hom_reads) + 32'(s1_valid && s1_need.read) + 32'(s2_valid && s2_need.read)
                   < BANK_HOM_READ_SLOTS;

  // A writeback's send event can release a held read and a held snoop response together, so
  // its update claims two replay places
  assign replay_room = 32'(replay_count) + 32'(s1_valid ? s1_need.replay : 2'd0)
                     + 32'(s2_valid ? s2_need.replay : 2'd0) + 32'(update_need.replay) <= REPLAY_DEPTH;
  assign mesh_line_room = 32'(mesh_line_count) + 32'(s1_valid && s1_need.line && s1_need.dest == DEST_MESH_RSP)
                        + 32'(s2_valid && s2_need.line && s2_need.dest == DEST_MESH_RSP) < LINE_QUEUE_DEPTH;
  assign link_line_room = 32'(link_line_count) + 32'(s1_valid && s1_need.line && s1_need.dest != DEST_MESH_RSP)
                        + 32'(s2_valid && s2_need.line && s2_need.dest != DEST_MESH_RSP) < LINE_QUEUE_DEPTH;
  assign replay_line_room = replay_need.dest == DEST_MESH_RSP ? mesh_line_room : link_line_room;
  assign update_line_room = update_need.dest == DEST_MESH_RSP ? mesh_line_room : link_line_room;
  assign snoop_entry_room = 32'(busy_count) + 32'(s1_valid & s1_need.allocate) < ENTRIES;
  assign request_entry_room = 32'(busy_count) + 32'(s1_valid & s1_need.allocate) < ENTRIES - SNOOP_RESERVE;

  // Other HOM messages keep the read places free
  assign other_room = 32'(hom_queued) - 32'(hom_reads)
                    + 32'(s1_valid && s1_need.message && s1_need.dest == DEST_LINK_HOM && !s1_need.read)
                    + 32'(s2_valid && s2_need.message && s2_need.dest == DEST_LINK_HOM && !s2_need.read)
                    < BANK_HOM_SLOTS - BANK_HOM_READ_SLOTS;

  // A writeback's send claims a HOM place, a link line place and two replay places
  assign send_room = message_room[DEST_LINK_HOM] && other_room && link_line_room
                  && 32'(replay_count) + 32'(s1_valid ? s1_need.replay : 2'd0)
                   + 32'(s2_valid ? s2_need.replay : 2'd0) + 2 <= REPLAY_DEPTH;

  // Park a writeback's data event that cannot send now, so that it never blocks the link's
  // completions behind it in the update queue
  assign update_send = update_source == SOURCE_MESH_DAT && entry_is_writeback[update_entry];
  assign update_park = update_send && !send_room;

  // While a send of the bank is parked or a line of the bank waits for the link, grant a
  // writeback only while fewer than GRANT_LIMIT granted writebacks of the bank are unsent, so
  // that writeback data comes in no faster than the link takes it. A writeback held back takes
  // its entry and waits there for its grant. Cancelled writebacks bring no data, so they never
  // hold grants back, and the limit claims no HOM place, so snoop responses never wait for it.
  assign grants_in_flight = 2'(s1_valid && ((s1_event == EVENT_REQUEST && s1_opcode == REQ_WB && s1_need.message)
                                         || (s1_event == EVENT_REPLAY && s1_replay_kind == REPLAY_GRANT)))
                          + 2'(s2_valid && ((s2_action == ACTION_NEW_WRITEBACK && s2_need.message) || s2_action == ACTION_GRANT));
  assign grant_room = (!send_waiting && link_line_count == '0)
                   || 32'(granted_unsent) + 32'(grants_in_flight) < GRANT_LIMIT;

  always_ff @(posedge clk) begin
    if (reset) begin
      granted_unsent <= '0;
    end else begin
      granted_unsent <= granted_unsent + (ENTRY_BITS+1)'(message_send && message_dest == DEST_MESH_RSP && message_opcode == CMP_WB_GRANT)
                      - (ENTRY_BITS+1)'(s2_active && (s2_action == ACTION_WRITEBACK_SEND || s2_action == ACTION_WRITEBACK_CANCEL));
    end
  end

  // Pick one event: new snoop, replay, parked read, parked send, held grant, update, new request
  assign snoop_go = snoop_waiting && snoop_entry_room && message_room[snoop_need.dest];
  assign replay_go = replay_waiting && !replay_yields && message_room[replay_need.dest]
                  && (!replay_need.line || replay_line_room)
                  && (replay_need.dest != DEST_LINK_HOM || replay_need.read || other_room)
                  && (!replay_need.read || read_room);
  assign update_go = update_waiting
                  && (!update_need.message || message_room[update_need.dest])
                  && (!update_need.message || update_need.dest != DEST_LINK_HOM || other_room)
                  && (update_need.replay == 2'd0 || replay_room)
                  && (!update_need.line || update_line_room);
  assign request_go = request_waiting && request_entry_room && (!request_need.message || message_room[request_need.dest]);

  // Deferred entries: reads parked without a read place, writeback sends parked without send
  // room, and writebacks held without a grant. A read is parked with its unsent flag set, which
  // reads do not use otherwise. A writeback waits for its grant with its waiting flag set, which
  // writebacks do not use otherwise, since they never join a chain. A parked send is a
  // writeback still unsent whose data has been seen. Each waits on a different line, so the
  // order between them is free and the pick only has to be fair.
  assign parked_reads = entry_valid & entry_is_read & entry_unsent;
  assign entry_deferred = entry_valid
                        & ((entry_is_read & entry_unsent)
                         | (entry_is_writeback & entry_waiting)
                         | (entry_is_writeback & entry_unsent & entry_data_seen));

  // Offer one deferred entry a cycle, moving round robin whether it went or not, so that an
  // entry that cannot go never holds up the others for long. Only a starved read stops it (see
  // the watch below). The offer is a register, so the search for the next one can run as a
  // plain chain.
  assign deferred_pick = deferred_valid ? SLOTS'(1) << deferred_entry : '0;
  assign deferred_candidates = entry_deferred & ~deferred_pick;

  always_comb begin
    logic found_after;
    logic found;
    logic [SLOTS-1:0] first_after;
    logic [SLOTS-1:0] first;
    found_after = 1'b0;
    found = 1'b0;
    for (int index = 0; index < SLOTS; index++) begin
      deferred_after[index] = deferred_candidates[index] && ENTRY_BITS'(index) > deferred_entry;
      first_after[index] = deferred_after[index] && !found_after;
      first[index] = deferred_candidates[index] && !found;
      found_after = found_after || deferred_after[index];
      found = found || deferred_candidates[index];
    end
    deferred_next = found_after ? first_after : first;
  end

  // Watch the parked reads one at a time, stepping through the entries. A read that stays
  // parked for WATCH_LIMIT cycles holds the offer once the round robin reaches it, so that the
  // offer can no longer fall in step with the return of the read place and pass it for good.
  assign watch_parked = parked_reads[watch_entry];
  assign watch_expired = watch_count == WATCH_COUNT_BITS'(WATCH_LIMIT);
  assign offer_hold = watch_expired && deferred_valid && deferred_entry == watch_entry;

  always_ff @(posedge clk) begin
    if (reset) begin
      watch_entry <= '0;
      watch_count <= '0;
    end else if (!watch_parked) begin
      watch_entry <= watch_entry + 1'b1;
      watch_count <= '0;
    end else if (!watch_expired) begin
      watch_count <= watch_count + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      deferred_valid <= 1'b0;
      deferred_entry <= '0;
    end else if (!offer_hold) begin
      deferred_valid <= deferred_candidates != '0;
      deferred_entry <= encode(deferred_next);
    end
  end

  assign deferred_read = entry_is_read[deferred_entry];
  assign deferred_send = entry_data_seen[deferred_entry];

  assign send_waiting = (entry_valid & entry_is_writeback & entry_unsent & entry_data_seen) != '0;
  // The offer shares the match-flop read with the replay queue and goes only when no replay
  // does, but it does not wait for a replay that cannot go, because a replayed read waiting
  // for its read place would otherwise hold off every waiting entry. A replayed read yields
  // the read place to a held offer. A deferred entry is cleared only when its event commits in
  // S1, so the offer skips the entry in S1.
  assign replay_yields = offer_hold && replay_need.read;
  assign deferred_ready = deferred_valid && entry_deferred[deferred_entry]
                       && !(s1_valid && s1_entry == deferred_entry);
  assign park_go = deferred_ready && deferred_read && read_room && message_room[DEST_LINK_HOM];
  assign send_go = deferred_ready && !deferred_read && deferred_send && send_room;
  assign grant_go = deferred_ready && !deferred_read && !deferred_send && grant_room && message_room[DEST_MESH_RSP];
  assign deferred_go = park_go || send_go || grant_go;

  assign issue_snoop = !stall && snoop_go;
  assign issue_replay = !stall && !snoop_go && replay_go;
  assign issue_park = !stall && !snoop_go && !replay_go && park_go;
  assign issue_send = !stall && !snoop_go && !replay_go && !park_go && send_go;
  assign issue_grant = !stall && !snoop_go && !replay_go && !park_go && !send_go && grant_go;
  assign issue_update = !stall && !snoop_go && !replay_go && !park_go && !send_go && !grant_go && update_go;
  assign issue_request = !stall && !snoop_go && !replay_go && !park_go && !send_go && !grant_go && !update_go
                      && request_go;
  assign issue = issue_snoop | issue_replay | issue_park | issue_send | issue_grant | issue_update | issue_request;

  assign snoop_pop = issue_snoop;
  assign request_pop = issue_request;
  assign update_pop = issue_update;

  // Take the line of an existing entry from its match flops
  // Replays, deferred entries and updates share one read of the match flops, chosen by the go
  // terms. Write it as an AND-OR over a one-hot pick, because synthesis maps the indexed form
  // of this width to 15 to 30 um2 more, varying with unrelated logic.
  assign line_entry = replay_go ? replay_entry : deferred_go ? deferred_entry : update_entry;
  assign line_pick = SLOTS'(1) << line_entry;

  always_comb begin
    stored_line = '0;
    for (int index = 0; index < SLOTS; index++) begin
      stored_line = stored_line | (entry_line[index] & {MATCH_BITS{line_pick[index]}});
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      s1_valid <= 1'b0;
    end else if (!stall) begin
      s1_valid <= issue;
    end
  end

  // Hold the S1 and S2 registers behind a chain join by gating their clock
  cpa_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (!stall || reset),
    .test_enable (scan_en),
    .clock_out   (stage_clock)
  );

  // Steer by the go terms
  always_ff @(posedge stage_clock) begin
    s1_source <= update_source;
    s1_park <= update_park;
    s1_replay_kind <= replay_go ? replay_kind : park_go ? REPLAY_READ : send_go ? REPLAY_SEND : REPLAY_GRANT;
    s1_entry <= line_entry;
    s1_node <= snoop_go ? snoop_node : request_node;
    s1_txn <= snoop_go ? snoop_txn : request_txn;
    if (snoop_go) begin
      s1_event <= EVENT_SNOOP;
      s1_opcode <= snoop_opcode;
      s1_line <= snoop_line;
      s1_need <= snoop_need;
    end else if (replay_go) begin
      s1_event <= EVENT_REPLAY;
      s1_opcode <= update_opcode;
      s1_line <= stored_line;
      s1_need <= replay_need;
    end else if (park_go) begin
      s1_event <= EVENT_REPLAY;
      s1_opcode <= update_opcode;
      s1_line <= stored_line;
      s1_need <= '{message: 1'b1, dest: DEST_LINK_HOM, read: 1'b1, replay: 2'd0, line: 1'b0, allocate: 1'b0};
    end else if (send_go) begin
      s1_event <= EVENT_REPLAY;
      s1_opcode <= update_opcode;
      s1_line <= stored_line;
      s1_need <= '{message: 1'b1, dest: DEST_LINK_HOM, read: 1'b0, replay: 2'd2, line: 1'b1, allocate: 1'b0};
    end else if (grant_go) begin
      s1_event <= EVENT_REPLAY;
      s1_opcode <= update_opcode;
      s1_line <= stored_line;
      s1_need <= '{message: 1'b1, dest: DEST_MESH_RSP, read: 1'b0, replay: 2'd0, line: 1'b0, allocate: 1'b0};
    end else if (update_go) begin
      s1_event <= EVENT_UPDATE;
      s1_opcode <= update_opcode;
      s1_line <= stored_line;
      s1_need <= update_need;
    end else begin
      s1_event <= EVENT_REQUEST;
      s1_opcode <= request_opcode;
      s1_line <= request_line;
      s1_need <= request_need;
    end
  end

  // S1 match and read

  // Mask out the entry that retires in S2 this cycle
  assign live = entry_valid & ~retire_vector;
  assign hits = entry_match & ~retire_vector;

  assign read_tails = hits & entry_is_read & entry_tail;
  assign snoop_tails = hits & entry_is_snoop & entry_tail;
  assign unsent_hits = hits & entry_is_writeback & entry_unsent;
  assign held_snoop_hits = hits & entry_is_snoop & entry_held;
  assign held_read_hits = hits & entry_is_read & entry_held;
  assign held_hits = held_snoop_hits | held_read_hits;
  assign window_hits = hits & entry_is_read & entry_response_seen;

  // Lowest free entry
  assign free = ~entry_valid & ~entry_read_pending & PRESENT;
  assign free_pick = lowest_one(free);
  assign free_entry = encode(free_pick);

  // Classify an update
  assign entry_select = SLOTS'(1) << s1_entry;
  assign update_ack = s1_source == SOURCE_MESH_RSP && s1_opcode == RSP_ACK;
  assign update_clean = s1_source == SOURCE_MESH_RSP && (s1_opcode == RSP_I || s1_opcode == RSP_S);
  assign update_dirty = s1_source == SOURCE_MESH_RSP && (s1_opcode == RSP_I_WB || s1_opcode == RSP_S_WB);
  assign update_cancel = s1_source == SOURCE_MESH_RSP && s1_opcode == RSP_WB_CANCEL;
  assign update_line_done = s1_source == SOURCE_MESH_DAT && s1_opcode == DAT_LINE_DONE;
  assign update_wb_done = s1_source == SOURCE_LINK_NDR && s1_opcode == NDR_WB_DONE;
  assign update_drs = s1_source == SOURCE_LINK_DRS && (s1_opcode == DRS_DATA_S || s1_opcode == DRS_DATA_E);

  // A snoop answer is complete with its header and, when dirty, its data
  assign response_complete = !entry_waiting[s1_entry]
                          && ((update_clean && !entry_response_seen[s1_entry] && !entry_data_seen[s1_entry])
                           || (update_dirty && !entry_response_seen[s1_entry] && entry_data_seen[s1_entry])
                           || (update_line_done && entry_response_seen[s1_entry] && !entry_data_seen[s1_entry]));
  assign response_partial = !entry_waiting[s1_entry]
                         && !entry_response_seen[s1_entry]
                         && !entry_data_seen[s1_entry]
                         && (update_dirty || update_line_done);

  // A held response waits for the writebacks that were unsent when it arrived, marked holding
  assign other_holding = (unsent_hits & entry_holding & ~entry_select) != '0;
  assign held_found = held_hits != '0;

  // Decide the action from the match flops
  always_comb begin
    allocate = 1'b0;
    join_chain = 1'b0;
    tail_hits = '0;
    action = ACTION_NONE;
    retire = 1'b0;
    release_held = 1'b0;
    response_from_row = 1'b0;
    set_response_seen = 1'b0;
    set_data_seen = 1'b0;
    clear_unsent = 1'b0;
    set_held = 1'b0;
    hold_read = 1'b0;
    hold_new_read = 1'b0;
    clear_waiting = 1'b0;
    error = 1'b0;
    error_code = BANK_ERROR_UNEXPECTED;
    error_entry = s1_entry;
    case (s1_event)
      EVENT_SNOOP: begin
        allocate = 1'b1;
        tail_hits = snoop_tails;
        join_chain = snoop_tails != '0;
        action = ACTION_NEW_SNOOP;
        error = window_hits != '0;
        error_code = BANK_ERROR_SNOOP_WINDOW;
        error_entry = free_entry;
      end
      EVENT_REQUEST: begin
        allocate = 1'b1;
        if (s1_opcode == REQ_WB) begin
          action = ACTION_NEW_WRITEBACK;
        end else begin
          tail_hits = read_tails;
          join_chain = read_tails != '0;
          action = ACTION_NEW_READ;
          hold_new_read = read_tails == '0 && unsent_hits != '0;
        end
      end
      EVENT_UPDATE: begin
        if (!live[s1_entry]) begin
          error = 1'b1;
          error_code = BANK_ERROR_STALE;
        end else if (entry_is_read[s1_entry]) begin
          if (update_drs && !entry_waiting[s1_entry] && !entry_held[s1_entry] && !entry_unsent[s1_entry]
              && !entry_response_seen[s1_entry]) begin
            action = ACTION_DELIVER;
            set_response_seen = 1'b1;
          end else if (update_ack && entry_response_seen[s1_entry]) begin
            action = ACTION_ACKNOWLEDGE;
            retire = 1'b1;
          end else begin
            error = 1'b1;
          end
        end else if (entry_is_writeback[s1_entry]) begin
          if (update_line_done && entry_unsent[s1_entry] && !entry_waiting[s1_entry] && !entry_data_seen[s1_entry] && s1_park) begin
            action = ACTION_PARK_SEND;
            set_data_seen = 1'b1;
          end else if (update_line_done && entry_unsent[s1_entry] && !entry_waiting[s1_entry] && !entry_data_seen[s1_entry]) begin
            action = ACTION_WRITEBACK_SEND;
            clear_unsent = 1'b1;
            release_held = held_found && !other_holding;
          end else if (update_cancel && entry_unsent[s1_entry] && !entry_waiting[s1_entry] && !entry_data_seen[s1_entry]) begin
            action = ACTION_WRITEBACK_CANCEL;
            retire = 1'b1;
            clear_unsent = 1'b1;
            release_held = held_found && !other_holding;
          end else if (update_wb_done && !entry_unsent[s1_entry]) begin
            action = ACTION_WRITEBACK_DONE;
            retire = 1'b1;
          end else begin
            error = 1'b1;
          end
        end else begin
          // A parked data event claimed nothing, so it must not complete a snoop answer
          if (s1_park) begin
            error = 1'b1;
          end else if (response_complete && unsent_hits != '0) begin
            action = update_dirty || update_clean ? ACTION_RECORD : ACTION_NONE;
            set_held = 1'b1;
            set_response_seen = 1'b1;
            set_data_seen = 1'b1;
          end else if (response_complete) begin
            action = ACTION_RESPOND;
            retire = 1'b1;
            response_from_row = update_line_done;
          end else if (response_partial) begin
            action = update_dirty ? ACTION_RECORD : ACTION_NONE;
            set_response_seen = update_dirty;
            set_data_seen = update_line_done;
          end else begin
            error = 1'b1;
          end
        end
      end
      default: begin
        case (s1_replay_kind)
          REPLAY_READ: begin
            action = unsent_hits != '0 ? ACTION_NONE : ACTION_REPLAY_READ;
            clear_waiting = 1'b1;
            clear_unsent = 1'b1;
            hold_read = unsent_hits != '0;
          end
          REPLAY_SNOOP: begin
            action = ACTION_REPLAY_SNOOP;
            clear_waiting = 1'b1;
          end
          REPLAY_SEND: begin
            action = ACTION_WRITEBACK_SEND;
            clear_unsent = 1'b1;
            release_held = held_found && !other_holding;
          end
          REPLAY_GRANT: begin
            action = ACTION_GRANT;
            clear_waiting = 1'b1;
          end
          default: begin
            action = ACTION_RESPOND;
            retire = 1'b1;
            response_from_row = 1'b1;
          end
        endcase
      end
    endcase
  end

  // A new read without a read place is parked, and a new writeback without a grant is held
  assign park_new_read = s1_event == EVENT_REQUEST && s1_opcode != REQ_WB && !s1_need.message && !join_chain
                      && !hold_new_read;
  assign hold_grant = allocate_writeback && !s1_need.message;

  // Write the match flops at the end of S1
  assign s1_commit = s1_valid && !stall;
  assign select_vector = (s1_valid ? ENTRIES'(free_pick | entry_match | entry_select) : '0)
                       | (s2_valid ? ENTRIES'(SLOTS'(1) << s2_entry) : '0);
  assign allocate_vector = (s1_commit && allocate) ? ENTRIES'(free_pick) : '0;
  assign clear_tail_vector = (s1_commit && join_chain) ? ENTRIES'(tail_hits) : '0;
  assign clear_held_vector = (s1_commit && release_held) ? ENTRIES'(held_hits) : '0;
  assign clear_waiting_vector = (s1_commit && clear_waiting) ? ENTRIES'(entry_select) : '0;
  assign set_response_seen_vector = (s1_commit && set_response_seen) ? ENTRIES'(entry_select) : '0;
  assign set_data_seen_vector = (s1_commit && set_data_seen) ? ENTRIES'(entry_select) : '0;
  assign clear_unsent_vector = (s1_commit && clear_unsent) ? ENTRIES'(entry_select) : '0;
  assign set_held_vector = (s1_commit && (set_held || hold_read)) ? ENTRIES'(entry_select) : '0;
  assign set_holding_vector = (s1_commit && (set_held || hold_read || hold_new_read)) ? ENTRIES'(unsent_hits) : '0;

  // Read the state row of an existing entry
  cpa_sram_state u_state (
    .clk           (clk),
    .read_enable   (s1_valid && (s1_event == EVENT_UPDATE || s1_event == EVENT_REPLAY)),
    .read_address  (s1_entry),
    .read_data     (read_row),
    .write_enable  (row_write),
    .write_address (row_write_address),
    .write_data    (row_write_data),
    .write_mask    (row_write_mask)
  );

  // Hold S1 for one cycle behind a chain join
  assign stall = s2_valid && s2_join && !s2_second;

  always_ff @(posedge clk) begin
    if (reset) begin
      s2_valid <= 1'b0;
      s2_second <= 1'b0;
    end else if (stall) begin
      s2_second <= 1'b1;
    end else begin
      s2_valid <= s1_valid;
      s2_second <= 1'b0;
    end
  end

  always_ff @(posedge stage_clock) begin
    s2_action <= action;
    s2_entry <= allocate ? free_entry : s1_entry;
    s2_join <= s1_valid && join_chain;
    s2_tail_entry <= encode(tail_hits);
    s2_retire <= retire;
    s2_hold <= hold_new_read;
    s2_release_snoop <= release_held && held_snoop_hits != '0;
    s2_release_snoop_entry <= encode(held_snoop_hits);
    s2_release_read <= release_held && held_read_hits != '0;
    s2_release_read_entry <= encode(held_read_hits);
    s2_response_from_row <= response_from_row;
    s2_opcode <= s1_opcode;
    s2_node <= s1_node;
    s2_txn <= s1_txn;
    s2_line <= s1_line;
    s2_need <= s1_need;
  end

  // Log errors and allocations
  always_ff @(posedge clk) begin
    if (reset) begin
      csr_error <= 1'b0;
      csr_request_accepted <= 1'b0;
      csr_snoop_accepted <= 1'b0;
    end else begin
      csr_error <= s1_commit && error;
      csr_request_accepted <= s1_commit && s1_event == EVENT_REQUEST;
      csr_snoop_accepted <= s1_commit && s1_event == EVENT_SNOOP;
    end
  end

  always_ff @(posedge clk) begin
    csr_error_code <= error_code;
    csr_error_entry <= error_entry;
  end

  // S2 execute and write

  assign s2_active = s2_valid && !s2_second;

  // Merge the row written in the previous cycle
  // A write covers the whole row, the next pointer or the response, so three flags rebuild its mask
  assign forward_mask = '{opcode: {OPCODE_BITS{forward_whole}}, node: {NODE_BITS{forward_whole}},
                          txn: {TXN_BITS{forward_whole}}, next: {ENTRY_BITS{forward_next}},
                          next_valid: forward_next, response: {OPCODE_BITS{forward_response}},
                          spare: {12{forward_whole}}};

  assign row = (forward_valid && forward_address == s2_entry)
             ? (read_row & ~forward_mask) | (forward_data & forward_mask)
             : read_row;

  assign response = s2_response_from_row ? row.response : s2_opcode;
  assign response_dirty = response == RSP_I_WB || response == RSP_S_WB;

  // Header, line read, replay and retirement
  always_comb begin
    message_send = 1'b0;
    message_dest = DEST_LINK_HOM;
    message_opcode = '0;
    message_node = row.node;
    message_txn = row.txn;
    line_push = 1'b0;
    line_push_stream = 1'(STREAM_LINK);
    replay_push = 1'b0;
    replay_push_entry = row.next;
    replay_push_kind = REPLAY_READ;
    replay_push_second = 1'b0;
    case (s2_action)
      ACTION_NEW_READ: begin
        message_send = !s2_join && !s2_hold && s2_need.message;
        message_opcode = home_read_opcode(s2_opcode);
        message_node = s2_node;
        message_txn = s2_txn;
      end
      ACTION_NEW_WRITEBACK: begin
        message_send = s2_need.message;
        message_dest = DEST_MESH_RSP;
        message_opcode = CMP_WB_GRANT;
        message_node = s2_node;
        message_txn = s2_txn;
      end
      ACTION_NEW_SNOOP: begin
        message_send = !s2_join;
        message_dest = DEST_MESH_SNP;
        message_opcode = s2_opcode;
        message_node = s2_node;
        message_txn = s2_txn;
      end
      ACTION_DELIVER: begin
        message_send = 1'b1;
        message_dest = DEST_MESH_RSP;
        message_opcode = (s2_opcode == DRS_DATA_E) ? CMP_DATA_E : CMP_DATA_S;
        line_push = 1'b1;
        line_push_stream = 1'(STREAM_MESH);
      end
      ACTION_ACKNOWLEDGE: begin
        message_send = 1'b1;
        message_dest = DEST_LINK_ACK;
        replay_push = row.next_valid;
      end
      ACTION_WRITEBACK_SEND: begin
        message_send = 1'b1;
        message_opcode = HOM_WB;
        line_push = 1'b1;
        replay_push = s2_release_snoop || s2_release_read;
        replay_push_entry = s2_release_snoop ? s2_release_snoop_entry : s2_release_read_entry;
        replay_push_kind = s2_release_snoop ? REPLAY_RELEASE : REPLAY_READ;
        replay_push_second = s2_release_snoop && s2_release_read;
      end
      ACTION_WRITEBACK_CANCEL: begin
        replay_push = s2_release_snoop || s2_release_read;
        replay_push_entry = s2_release_snoop ? s2_release_snoop_entry : s2_release_read_entry;
        replay_push_kind = s2_release_snoop ? REPLAY_RELEASE : REPLAY_READ;
        replay_push_second = s2_release_snoop && s2_release_read;
      end
      ACTION_RESPOND: begin
        message_send = 1'b1;
        message_opcode = home_response_opcode(response);
        line_push = response_dirty;
        replay_push = row.next_valid;
        replay_push_kind = REPLAY_SNOOP;
      end
      ACTION_REPLAY_READ: begin
        message_send = 1'b1;
        message_opcode = home_read_opcode(row.opcode);
      end
      ACTION_REPLAY_SNOOP: begin
        message_send = 1'b1;
        message_dest = DEST_MESH_SNP;
        message_opcode = row.opcode;
      end
      ACTION_GRANT: begin
        message_send = 1'b1;
        message_dest = DEST_MESH_RSP;
        message_opcode = CMP_WB_GRANT;
      end
      default: begin
      end
    endcase
    message_send = message_send && s2_active;
    line_push = line_push && s2_active;
    replay_push = replay_push && s2_active;
    replay_push_second = replay_push_second && s2_active;
  end

  assign line_push_entry = s2_entry;
  assign line_push_node = row.node;
  assign line_push_txn = row.txn;

  assign retire_vector = (s2_active && s2_retire) ? SLOTS'(1) << s2_entry : '0;
  assign read_start_vector = line_push ? ENTRIES'(SLOTS'(1) << s2_entry) : '0;
  assign read_done_vector = read_done ? ENTRIES'(SLOTS'(1) << read_done_entry) : '0;

  // An entry takes line data until the update that reports its line has been decided
  assign line_open = entry_valid
                   & ((entry_is_read & ~entry_waiting & ~entry_held & ~entry_response_seen)
                    | (entry_is_writeback & entry_unsent & ~entry_data_seen)
                    | (entry_is_snoop & ~entry_waiting & ~entry_data_seen));

  // State row write: a new entry, the old tail's next pointer, or a waiting snoop answer
  always_comb begin
    row_write = 1'b0;
    row_write_address = s2_entry;
    row_write_data = '0;
    row_write_mask = '0;
    if (s2_valid && s2_second) begin
      row_write = 1'b1;
      row_write_address = s2_tail_entry;
      row_write_data.next = s2_entry;
      row_write_data.next_valid = 1'b1;
      row_write_mask.next = '1;
      row_write_mask.next_valid = 1'b1;
    end else if (s2_active && (s2_action == ACTION_NEW_READ || s2_action == ACTION_NEW_WRITEBACK
                               || s2_action == ACTION_NEW_SNOOP)) begin
      row_write = 1'b1;
      row_write_data.opcode = s2_opcode;
      row_write_data.node = s2_node;
      row_write_data.txn = s2_txn;
      row_write_mask = '1;
    end else if (s2_active && s2_action == ACTION_RECORD) begin
      row_write = 1'b1;
      row_write_data.response = s2_opcode;
      row_write_mask.response = '1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      forward_valid <= 1'b0;
    end else begin
      forward_valid <= row_write;
    end
  end

  always_ff @(posedge clk) begin
    forward_address <= row_write_address;
    forward_data <= row_write_data;
    forward_whole <= row_write_mask.txn[0];
    forward_next <= row_write_mask.next_valid;
    forward_response <= row_write_mask.response[0];
  end

  // Header register
  always_ff @(posedge clk) begin
    if (reset) begin
      msg_valid <= 1'b0;
    end else begin
      msg_valid <= message_send;
    end
  end

  // Store line, node and transaction inverted, so that neither these flops nor S2's need an
  // inverter behind them
  always_ff @(posedge clk) begin
    msg_dest <= message_dest;
    msg_opcode <= message_opcode;
    msg_entry <= s2_entry;
    msg_node_inverse <= ~message_node;
    msg_txn_inverse <= ~message_txn;
    msg_line_inverse <= ~s2_line;
  end

  assign msg_line = ~msg_line_inverse;
  assign msg_node = ~msg_node_inverse;
  assign msg_txn = ~msg_txn_inverse;

  // Register credit pulses without the reset, because the reset register lags the pin by a
  // cycle and a credit returned in the first cycle after rst_n rises must still be counted
  always_ff @(posedge clk) begin
    credit_pulse <= msg_credit;
    read_credit_pulse <= hom_read_credit;
  end

  // Header credits, one counter per destination
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int dest = 0; dest < 4; dest++) begin
        message_credits[dest] <= '0;
      end
    end else begin
      for (int dest = 0; dest < 4; dest++) begin
        message_credits[dest] <= message_credits[dest] + CREDIT_BITS'(credit_pulse[dest])
                               - CREDIT_BITS'(message_send && message_dest == 2'(dest));
      end
    end
  end

  // Count the bank's messages in the top HOM queues. A returned place is marked when it was a
  // read's. The first BANK_HOM_SLOTS credits after reset are the initial ones and free nothing.
  assign hom_returned = credit_pulse[DEST_LINK_HOM] && (hom_initial == '0 || read_credit_pulse);
  assign hom_read_sent = message_send && message_dest == DEST_LINK_HOM
                      && (s2_action == ACTION_NEW_READ || s2_action == ACTION_REPLAY_READ);

  assign hom_queued_next = hom_queued - HOM_COUNT_BITS'(hom_returned)
                         + HOM_COUNT_BITS'(message_send && message_dest == DEST_LINK_HOM);

  always_ff @(posedge clk) begin
    if (reset) begin
      hom_initial <= HOM_COUNT_BITS'(BANK_HOM_SLOTS);
      hom_queued <= '0;
      hom_reads <= '0;
    end else begin
      hom_initial <= hom_initial - HOM_COUNT_BITS'(credit_pulse[DEST_LINK_HOM] && hom_initial != '0 && !read_credit_pulse);
      hom_queued <= hom_queued_next;
      hom_reads <= hom_reads + HOM_COUNT_BITS'(hom_read_sent) - HOM_COUNT_BITS'(hom_returned && read_credit_pulse);
    end
  end

  // Occupied entries, released after retirement and their last line read
  assign retire_frees = s2_active && s2_retire && !line_push
                     && (!entry_read_pending[s2_entry] || (read_done && read_done_entry == s2_entry));
  assign read_frees = read_done && !entry_valid[read_done_entry];

  // Count a freed entry one cycle late, which only delays admission
  assign busy_next = busy_count + 6'(s1_commit && allocate) - 6'(retire_freed) - 6'(read_freed);

  always_ff @(posedge clk) begin
    if (reset) begin
      retire_freed <= 1'b0;
      read_freed <= 1'b0;
      busy_count <= '0;
      csr_occupancy <= '0;
    end else begin
      retire_freed <= retire_frees;
      read_freed <= read_frees;
      busy_count <= busy_next;
      csr_occupancy <= busy_next;
    end
  end

endmodule
