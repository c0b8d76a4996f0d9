// Mesh egress header channel

module cpa_mesh_channel
  import cpa_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic port_rst_n,
  input  logic credit_rst_n,
  input  logic scan_en,

  // Headers from the banks
  input  logic [BANKS-1:0] arrive_valid,
  input  logic [BANKS-1:0][OPCODE_BITS-1:0] arrive_opcode,
  input  logic [BANKS-1:0][ENTRY_BITS-1:0] arrive_entry,
  input  logic [BANKS-1:0][NODE_BITS-1:0] arrive_node,
  input  logic [BANKS-1:0][TXN_BITS-1:0] arrive_txn,
  input  logic [BANKS-1:0][LINE_BITS-1:0] arrive_line,
  output logic [BANKS-1:0] msg_credit,

  // Mesh stop
  output logic port_valid,
  output logic [HDR_BITS-1:0] port_hdr,
  input  logic port_credit
);

  localparam int ENTRY_WIDTH = OPCODE_BITS + ENTRY_BITS + NODE_BITS + TXN_BITS + LINE_BITS;
  localparam int SLOT_COUNT_BITS = $clog2(BANK_MSG_SLOTS + 1);

  // Queue headers per bank
  logic [BANKS-1:0] queue_push;
  logic [BANKS-1:0] queue_pop;
  logic [BANKS-1:0] queue_valid;
  logic [BANKS-1:0][ENTRY_WIDTH-1:0] queue_head;
  logic [BANKS-1:0][ENTRY_WIDTH-1:0] arriving;
  logic [BANKS-1:0][ENTRY_WIDTH-1:0] candidate;
  logic [BANKS-1:0] candidate_valid;
  logic [BANKS-1:0] pick;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_queue
    logic [SLOT_COUNT_BITS-1:0] count_unused;

    assign arriving[bank] = {arrive_opcode[bank], arrive_entry[bank], arrive_node[bank], arrive_txn[bank], arrive_line[bank]};

    cpa_fifo #(
      .WIDTH(ENTRY_WIDTH),
      .DEPTH(BANK_MSG_SLOTS)
    ) u_queue (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .push(queue_push[bank]),
      .push_data(arriving[bank]),
      .pop(queue_pop[bank]),
      .head_valid(queue_valid[bank]),
      .head_data(queue_head[bank]),
      .count(count_unused)
    );

    // An arriving header bypasses an empty queue
    assign candidate_valid[bank] = queue_valid[bank] | arrive_valid[bank];
    assign candidate[bank] = queue_valid[bank] ? queue_head[bank] : arriving[bank];
    assign queue_pop[bank] = pick[bank] & queue_valid[bank];
    assign queue_push[bank] = arrive_valid[bank] & !(pick[bank] & !queue_valid[bank]);
  end

  // Count mesh credits from the first cycle after the pin reset
  logic credit_in;
  logic [7:0] credits;
  logic send;

  always_ff @(posedge clk) begin
    if (!credit_rst_n) begin
      credit_in <= 1'b0;
      credits <= '0;
    end else begin
      credit_in <= port_credit;
      credits <= credits + 8'(credit_in) - 8'(send);
    end
  end

  // Pick a bank in turn
  logic [BANKS-1:0] turn_grant;

  cpa_round_robin #(
    .WIDTH(BANKS)
  ) u_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .request(candidate_valid),
    .advance(send),
    .grant(turn_grant)
  );

  // Send nothing while in reset, so that a header a bank sent before the reset cannot take a
  // credit counted after it
  assign pick = rst_n && credits != '0 ? turn_grant : '0;
  assign send = pick != '0;

  // Build the header, restoring the tracker ID's bank
  logic [ENTRY_WIDTH-1:0] chosen;
  logic [BANK_BITS-1:0] chosen_bank;
  logic [OPCODE_BITS-1:0] chosen_opcode;
  logic [ENTRY_BITS-1:0] chosen_entry;
  logic [NODE_BITS-1:0] chosen_node;
  logic [TXN_BITS-1:0] chosen_txn;
  logic [LINE_BITS-1:0] chosen_line;
  logic [HDR_BITS-1:0] header;

  always_comb begin
    chosen = '0;
    chosen_bank = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      chosen = chosen | (candidate[bank] & {ENTRY_WIDTH{pick[bank]}});
      chosen_bank = chosen_bank | (BANK_BITS'(bank) & {BANK_BITS{pick[bank]}});
    end
  end

  assign {chosen_opcode, chosen_entry, chosen_node, chosen_txn, chosen_line} = chosen;
  assign header = {chosen_opcode, chosen_bank, chosen_entry, chosen_node, chosen_txn, chosen_line, 24'd0};

  // Load the port register
  logic header_clock;

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= send;
    end
  end

  cpa_clock_gate u_gate_header (
    .clk(clk),
    .enable(send | !rst_n),
    .test_enable(scan_en),
    .clock_out(header_clock)
  );

  always_ff @(posedge header_clock) begin
    port_hdr <= header;
  end

  // Give each bank its places back one a cycle, a place in the cycle it frees
  logic [BANKS-1:0][SLOT_COUNT_BITS-1:0] owed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed <= {BANKS{SLOT_COUNT_BITS'(BANK_MSG_SLOTS)}};
      msg_credit <= '0;
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        msg_credit[bank] <= owed[bank] != '0 || pick[bank];
        owed[bank] <= owed[bank] + SLOT_COUNT_BITS'(pick[bank]) - SLOT_COUNT_BITS'(owed[bank] != '0 || pick[bank]);
      end
    end
  end

endmodule
