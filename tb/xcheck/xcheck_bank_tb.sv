// Tracker bank reset check from unknown state

`timescale 1ns / 1ps

module xcheck_bank_tb;

  import cpa_pkg::*;

  localparam int RESET_CYCLES = 4;
  localparam int WATCH_CYCLES = 60;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic req_valid = 1'b0;
  logic [3:0] req_opcode = '0;
  logic [7:0] req_node = '0;
  logic [11:0] req_txn = '0;
  logic [36:0] req_line = '0;
  logic [3:0] msg_credit = '0;
  logic req_credit;
  logic snp_credit;
  logic upd_credit;
  logic wdat_credit;
  logic msg_valid;
  logic [1:0] rdat_request;
  logic rdat_valid;
  logic csr_request_accepted;
  logic csr_snoop_accepted;
  logic csr_error;
  logic [5:0] csr_occupancy;
  int failures;
  bit header_seen;

  // Every other input is held low; no register is initialised
  cpa_bank dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .scan_in(2'b00),
    .scan_out(),
    .req_valid(req_valid),
    .req_opcode(req_opcode),
    .req_node(req_node),
    .req_txn(req_txn),
    .req_line(req_line),
    .req_credit(req_credit),
    .snp_valid(1'b0),
    .snp_opcode(4'd0),
    .snp_node(8'd0),
    .snp_txn(12'd0),
    .snp_line(37'd0),
    .snp_credit(snp_credit),
    .upd_valid(1'b0),
    .upd_source(2'd0),
    .upd_opcode(4'd0),
    .upd_entry(5'd0),
    .upd_credit(upd_credit),
    .wdat_valid(1'b0),
    .wdat_entry(5'd0),
    .wdat_half(1'b0),
    .wdat_data(256'd0),
    .wdat_credit(wdat_credit),
    .msg_valid(msg_valid),
    .msg_dest(),
    .msg_opcode(),
    .msg_entry(),
    .msg_node(),
    .msg_txn(),
    .msg_line(),
    .msg_credit(msg_credit),
    .hom_read_credit(1'b0),
    .rdat_request(rdat_request),
    .rdat_grant(2'b00),
    .rdat_valid(rdat_valid),
    .rdat_dest(),
    .rdat_half(),
    .rdat_entry(),
    .rdat_node(),
    .rdat_txn(),
    .rdat_data(),
    .csr_occupancy(csr_occupancy),
    .csr_request_accepted(csr_request_accepted),
    .csr_snoop_accepted(csr_snoop_accepted),
    .csr_error(csr_error),
    .csr_error_code(),
    .csr_error_entry()
  );

  always #0.5555 clk = ~clk;

  // Report every control output that is unknown
  task automatic check(int cycle);
    string names = "";
    if ($isunknown(req_credit)) names = {names, " req_credit"};
    if ($isunknown(snp_credit)) names = {names, " snp_credit"};
    if ($isunknown(upd_credit)) names = {names, " upd_credit"};
    if ($isunknown(wdat_credit)) names = {names, " wdat_credit"};
    if ($isunknown(msg_valid)) names = {names, " msg_valid"};
    if ($isunknown(rdat_request)) names = {names, " rdat_request"};
    if ($isunknown(rdat_valid)) names = {names, " rdat_valid"};
    if ($isunknown(csr_request_accepted)) names = {names, " csr_request_accepted"};
    if ($isunknown(csr_snoop_accepted)) names = {names, " csr_snoop_accepted"};
    if ($isunknown(csr_error)) names = {names, " csr_error"};
    if ($isunknown(csr_occupancy)) names = {names, " csr_occupancy"};
    if (names != "") begin
      failures++;
      if (failures <= 5) $display("xcheck: cycle %0d after reset, unknown:%s", cycle, names);
    end
    if (msg_valid === 1'b1) header_seen = 1;
  endtask

  initial begin
    $display("xcheck: cpa_bank from unknown state, reset for %0d cycles", RESET_CYCLES);
    repeat (RESET_CYCLES) @(posedge clk);
    rst_n <= 1'b1;

    // Watch the outputs, return header credits and send one request once a credit is back
    for (int cycle = 0; cycle < WATCH_CYCLES; cycle++) begin
      @(negedge clk);
      check(cycle);
      msg_credit = (cycle >= 1 && cycle <= 2) ? 4'b1111 : 4'b0000;
      req_valid = 1'b0;
      if (req_credit === 1'b1 && req_txn == 0) begin
        req_valid = 1'b1;
        req_opcode = REQ_RD_SHARED;
        req_node = 8'd7;
        req_txn = 12'd1;
        req_line = 37'h12_3456_789a;
      end
    end
    if (!header_seen) begin
      $display("xcheck: the request after reset produced no header");
      failures++;
    end
    if (failures == 0) $display("XCHECK PASS");
    else $display("XCHECK FAIL: %0d cycles with unknown control outputs or no header", failures);
    $finish;
  end

endmodule
