// Tracker bank

module cpa_bank
  import cpa_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  // Chains are stitched in the layout, so the scan inputs have no load here
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]             scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]             scan_out,

  // New local requests
  input  logic                   req_valid,
  input  logic [OPCODE_BITS-1:0] req_opcode,
  input  logic [NODE_BITS-1:0]   req_node,
  input  logic [TXN_BITS-1:0]    req_txn,
  input  logic [MATCH_BITS-1:0]  req_line,
  output logic                   req_credit,

  // New remote snoops
  input  logic                   snp_valid,
  input  logic [OPCODE_BITS-1:0] snp_opcode,
  input  logic [NODE_BITS-1:0]   snp_node,
  input  logic [TXN_BITS-1:0]    snp_txn,
  input  logic [MATCH_BITS-1:0]  snp_line,
  output logic                   snp_credit,

  // Responses by entry
  input  logic                   upd_valid,
  input  logic [1:0]             upd_source,
  input  logic [OPCODE_BITS-1:0] upd_opcode,
  input  logic [ENTRY_BITS-1:0]  upd_entry,
  output logic                   upd_credit,

  // Line data in
  input  logic                   wdat_valid,
  input  logic [ENTRY_BITS-1:0]  wdat_entry,
  input  logic                   wdat_half,
  input  logic [DATA_BITS-1:0]   wdat_data,
  output logic                   wdat_credit,

  // Headers out
  output logic                   msg_valid,
  output logic [1:0]             msg_dest,
  output logic [OPCODE_BITS-1:0] msg_opcode,
  output logic [ENTRY_BITS-1:0]  msg_entry,
  output logic [NODE_BITS-1:0]   msg_node,
  output logic [TXN_BITS-1:0]    msg_txn,
  output logic [MATCH_BITS-1:0]  msg_line,
  input  logic [3:0]             msg_credit,
  input  logic                   hom_read_credit,

  // Line data out
  output logic [1:0]             rdat_request,
  input  logic [1:0]             rdat_grant,
  output logic                   rdat_valid,
  output logic                   rdat_dest,
  output logic                   rdat_half,
  output logic [ENTRY_BITS-1:0]  rdat_entry,
  output logic [NODE_BITS-1:0]   rdat_node,
  output logic [TXN_BITS-1:0]    rdat_txn,
  output logic [DATA_BITS-1:0]   rdat_data,

  // Counters and errors
  output logic [5:0]             csr_occupancy,
  output logic                   csr_request_accepted,
  output logic                   csr_snoop_accepted,
  output logic                   csr_error,
  output logic [1:0]             csr_error_code,
  output logic [ENTRY_BITS-1:0]  csr_error_entry
);

  localparam int REPLAY_DEPTH = 4;
  localparam int LINE_QUEUE_DEPTH = 3;
  localparam int NEW_BITS = OPCODE_BITS + NODE_BITS + TXN_BITS + MATCH_BITS;
  localparam int UPDATE_BITS = 2 + OPCODE_BITS + ENTRY_BITS;

  logic                           reset;
  logic                           request_waiting;
  logic [NEW_BITS-1:0]            request_head;
  logic                           request_pop;
  logic                           snoop_waiting;
  logic [NEW_BITS-1:0]            snoop_head;
  logic                           snoop_pop;
  logic                           update_waiting;
  logic [UPDATE_BITS-1:0]         update_head;
  logic                           update_pop;
  logic                           line_push;
  logic [ENTRY_BITS-1:0]          line_push_entry;
  logic                           line_push_stream;
  logic [NODE_BITS-1:0]           line_push_node;
  logic [TXN_BITS-1:0]            line_push_txn;
  logic [$clog2(LINE_QUEUE_DEPTH + 1)-1:0] mesh_line_count;
  logic [$clog2(LINE_QUEUE_DEPTH + 1)-1:0] link_line_count;
  logic                           read_done;
  logic [ENTRY_BITS-1:0]          read_done_entry;
  logic [(1<<ENTRY_BITS)-1:0]     line_open;

  assign scan_out = 2'b00;

  // Register the reset next to its pin
  always_ff @(posedge clk) begin
    reset <= ~rst_n;
  end

  // Input queues, whose storage is the pin register
  cpa_bank_queue #(
    .WIDTH (NEW_BITS),
    .DEPTH (BANK_QUEUE_DEPTH)
  ) u_request_queue (
    .clk      (clk),
    .reset    (reset),
    .scan_en  (scan_en),
    .in_valid (req_valid),
    .in_data  ({req_opcode, req_node, req_txn, req_line}),
    .pop      (request_pop),
    .waiting  (request_waiting),
    .head     (request_head),
    .credit   (req_credit)
  );

  cpa_bank_queue #(
    .WIDTH (NEW_BITS),
    .DEPTH (BANK_QUEUE_DEPTH)
  ) u_snoop_queue (
    .clk      (clk),
    .reset    (reset),
    .scan_en  (scan_en),
    .in_valid (snp_valid),
    .in_data  ({snp_opcode, snp_node, snp_txn, snp_line}),
    .pop      (snoop_pop),
    .waiting  (snoop_waiting),
    .head     (snoop_head),
    .credit   (snp_credit)
  );

  cpa_bank_queue #(
    .WIDTH (UPDATE_BITS),
    .DEPTH (BANK_QUEUE_DEPTH)
  ) u_update_queue (
    .clk      (clk),
    .reset    (reset),
    .scan_en  (scan_en),
    .in_valid (upd_valid),
    .in_data  ({upd_source, upd_opcode, upd_entry}),
    .pop      (update_pop),
    .waiting  (update_waiting),
    .head     (update_head),
    .credit   (upd_credit)
  );

  // Event pipeline
  cpa_bank_pipeline #(
    .REPLAY_DEPTH     (REPLAY_DEPTH),
    .LINE_QUEUE_DEPTH (LINE_QUEUE_DEPTH)
  ) u_pipeline (
    .clk                  (clk),
    .reset                (reset),
    .scan_en              (scan_en),
    .snoop_waiting        (snoop_waiting),
    .snoop_opcode         (snoop_head[NEW_BITS-1 -: OPCODE_BITS]),
    .snoop_node           (snoop_head[MATCH_BITS+TXN_BITS +: NODE_BITS]),
    .snoop_txn            (snoop_head[MATCH_BITS +: TXN_BITS]),
    .snoop_line           (snoop_head[MATCH_BITS-1:0]),
    .snoop_pop            (snoop_pop),
    .request_waiting      (request_waiting),
    .request_opcode       (request_head[NEW_BITS-1 -: OPCODE_BITS]),
    .request_node         (request_head[MATCH_BITS+TXN_BITS +: NODE_BITS]),
    .request_txn          (request_head[MATCH_BITS +: TXN_BITS]),
    .request_line         (request_head[MATCH_BITS-1:0]),
    .request_pop          (request_pop),
    .update_waiting       (update_waiting),
    .update_source        (update_head[UPDATE_BITS-1 -: 2]),
    .update_opcode        (update_head[ENTRY_BITS +: OPCODE_BITS]),
    .update_entry         (update_head[ENTRY_BITS-1:0]),
    .update_pop           (update_pop),
    .line_push            (line_push),
    .line_push_entry      (line_push_entry),
    .line_push_stream     (line_push_stream),
    .line_push_node       (line_push_node),
    .line_push_txn        (line_push_txn),
    .mesh_line_count      (mesh_line_count),
    .link_line_count      (link_line_count),
    .read_done            (read_done),
    .read_done_entry      (read_done_entry),
    .line_open            (line_open),
    .msg_valid            (msg_valid),
    .msg_dest             (msg_dest),
    .msg_opcode           (msg_opcode),
    .msg_entry            (msg_entry),
    .msg_node             (msg_node),
    .msg_txn              (msg_txn),
    .msg_line             (msg_line),
    .msg_credit           (msg_credit),
    .hom_read_credit      (hom_read_credit),
    .csr_occupancy        (csr_occupancy),
    .csr_request_accepted (csr_request_accepted),
    .csr_snoop_accepted   (csr_snoop_accepted),
    .csr_error            (csr_error),
    .csr_error_code       (csr_error_code),
    .csr_error_entry      (csr_error_entry)
  );

  // Line data memory, buffers and output stream
  cpa_bank_line_data #(
    .LINE_QUEUE_DEPTH (LINE_QUEUE_DEPTH)
  ) u_line_data (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .wdat_valid       (wdat_valid),
    .wdat_entry       (wdat_entry),
    .wdat_half        (wdat_half),
    .wdat_data        (wdat_data),
    .wdat_credit      (wdat_credit),
    .line_push        (line_push),
    .line_push_entry  (line_push_entry),
    .line_push_stream (line_push_stream),
    .line_push_node   (line_push_node),
    .line_push_txn    (line_push_txn),
    .mesh_line_count  (mesh_line_count),
    .link_line_count  (link_line_count),
    .read_done        (read_done),
    .read_done_entry  (read_done_entry),
    .line_open        (line_open),
    .rdat_request     (rdat_request),
    .rdat_grant       (rdat_grant),
    .rdat_valid       (rdat_valid),
    .rdat_dest        (rdat_dest),
    .rdat_half        (rdat_half),
    .rdat_entry       (rdat_entry),
    .rdat_node        (rdat_node),
    .rdat_txn         (rdat_txn),
    .rdat_data        (rdat_data)
  );

endmodule
