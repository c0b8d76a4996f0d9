// Agent reset check from unknown state

`timescale 1ns / 1ps

module xcheck_top_tb;

  import cpa_pkg::*;

  localparam int RESET_CYCLES = 8;
  localparam int WATCH_CYCLES = 120;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic mesh_in_req_valid = 1'b0;
  logic [95:0] mesh_in_req_hdr = '0;
  logic [3:0] link_tx_credit = '0;
  logic mesh_out_credit = 1'b0;
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic ahb_hwrite = 1'b0;
  logic [31:0] ahb_hwdata = '0;
  logic mesh_in_req_credit;
  logic mesh_in_rsp_credit;
  logic mesh_in_dat_credit;
  logic mesh_out_snp_valid;
  logic mesh_out_rsp_valid;
  logic mesh_out_dat_valid;
  logic [3:0] link_rx_credit;
  logic link_tx_valid;
  logic ahb_hreadyout;
  logic ahb_hresp;
  int failures;
  bit flit_seen;
  bit request_sent;

  // Every other input is held low; no register is initialised
  cpa_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .mesh_in_req_valid(mesh_in_req_valid),
    .mesh_in_req_hdr(mesh_in_req_hdr),
    .mesh_in_req_credit(mesh_in_req_credit),
    .mesh_in_rsp_valid(1'b0),
    .mesh_in_rsp_hdr(96'd0),
    .mesh_in_rsp_credit(mesh_in_rsp_credit),
    .mesh_in_dat_valid(1'b0),
    .mesh_in_dat_data(256'd0),
    .mesh_in_dat_tag(9'd0),
    .mesh_in_dat_credit(mesh_in_dat_credit),
    .mesh_out_snp_valid(mesh_out_snp_valid),
    .mesh_out_snp_hdr(),
    .mesh_out_snp_credit(mesh_out_credit),
    .mesh_out_rsp_valid(mesh_out_rsp_valid),
    .mesh_out_rsp_hdr(),
    .mesh_out_rsp_credit(mesh_out_credit),
    .mesh_out_dat_valid(mesh_out_dat_valid),
    .mesh_out_dat_data(),
    .mesh_out_dat_tag(),
    .mesh_out_dat_credit(mesh_out_credit),
    .link_rx_valid(1'b0),
    .link_rx_flit(256'd0),
    .link_rx_credit(link_rx_credit),
    .link_tx_valid(link_tx_valid),
    .link_tx_flit(),
    .link_tx_credit(link_tx_credit),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(3'd2),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(1'b1),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(),
    .scan_en(1'b0),
    .scan_in(8'd0),
    .scan_out()
  );

  always #0.5555 clk = ~clk;

  // Report every control output that is unknown
  task automatic check(int cycle);
    string names = "";
    if ($isunknown(mesh_in_req_credit)) names = {names, " mesh_in_req_credit"};
    if ($isunknown(mesh_in_rsp_credit)) names = {names, " mesh_in_rsp_credit"};
    if ($isunknown(mesh_in_dat_credit)) names = {names, " mesh_in_dat_credit"};
    if ($isunknown(mesh_out_snp_valid)) names = {names, " mesh_out_snp_valid"};
    if ($isunknown(mesh_out_rsp_valid)) names = {names, " mesh_out_rsp_valid"};
    if ($isunknown(mesh_out_dat_valid)) names = {names, " mesh_out_dat_valid"};
    if ($isunknown(link_rx_credit)) names = {names, " link_rx_credit"};
    if ($isunknown(link_tx_valid)) names = {names, " link_tx_valid"};
    if ($isunknown(ahb_hreadyout)) names = {names, " ahb_hreadyout"};
    if ($isunknown(ahb_hresp)) names = {names, " ahb_hresp"};
    if (names != "") begin
      failures++;
      if (failures <= 5) $display("xcheck: cycle %0d after reset, unknown:%s", cycle, names);
    end
    if (link_tx_valid === 1'b1) flit_seen = 1;
  endtask

  initial begin
    $display("xcheck: cpa_top from unknown state, reset for %0d cycles", RESET_CYCLES);
    repeat (RESET_CYCLES) @(posedge clk);
    rst_n <= 1'b1;

    // Watch the outputs while software enables the agent and one request goes to its home
    for (int cycle = 0; cycle < WATCH_CYCLES; cycle++) begin
      @(negedge clk);
      check(cycle);
      ahb_hsel = cycle == 0;
      ahb_htrans = cycle == 0 ? 2'b10 : 2'b00;
      ahb_hwrite = cycle == 0;
      ahb_haddr = REG_CTRL;
      ahb_hwdata = cycle == 1 ? 32'd1 : 32'd0;
      link_tx_credit = (cycle >= 2 && cycle <= 5) ? 4'b1111 : 4'b0000;
      mesh_out_credit = cycle >= 2 && cycle <= 9;
      mesh_in_req_valid = 1'b0;
      if (mesh_in_req_credit === 1'b1 && !request_sent) begin
        mesh_in_req_valid = 1'b1;
        mesh_in_req_hdr = '0;
        mesh_in_req_hdr[HDR_OPCODE_LSB +: 4] = REQ_RD_SHARED;
        mesh_in_req_hdr[HDR_NODE_LSB +: 8] = 8'd7;
        mesh_in_req_hdr[HDR_TXN_LSB +: 12] = 12'd1;
        mesh_in_req_hdr[HDR_LINE_LSB +: 40] = 40'h12_3456_789a;
        request_sent = 1;
      end
    end
    if (!flit_seen) begin
      $display("xcheck: the request after reset produced no link flit");
      failures++;
    end
    if (failures == 0) $display("XCHECK PASS");
    else $display("XCHECK FAIL: %0d cycles with unknown control outputs or no flit", failures);
    $finish;
  end

endmodule
