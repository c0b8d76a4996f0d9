// Mesh egress

module cpa_mesh_tx
  import cpa_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic port_rst_n,
  input  logic credit_rst_n,
  input  logic scan_en,

  // Headers from the banks
  input  logic [BANKS-1:0] msg_valid,
  input  logic [BANKS-1:0][1:0] msg_dest,
  input  logic [BANKS-1:0][OPCODE_BITS-1:0] msg_opcode,
  input  logic [BANKS-1:0][ENTRY_BITS-1:0] msg_entry,
  input  logic [BANKS-1:0][NODE_BITS-1:0] msg_node,
  input  logic [BANKS-1:0][TXN_BITS-1:0] msg_txn,
  input  logic [BANKS-1:0][LINE_BITS-1:0] msg_line,
  output logic [BANKS-1:0] snp_msg_credit,
  output logic [BANKS-1:0] rsp_msg_credit,

  // Line beats from the crossbar
  input  logic stream_valid,
  input  logic stream_half,
  input  logic [NODE_BITS-1:0] stream_node,
  input  logic [TXN_BITS-1:0] stream_txn,
  input  logic [DATA_BITS-1:0] stream_data,
  output logic dat_room,
  input  logic dat_reserve,

  // Mesh stop
  output logic mesh_out_snp_valid,
  output logic [HDR_BITS-1:0] mesh_out_snp_hdr,
  input  logic mesh_out_snp_credit,
  output logic mesh_out_rsp_valid,
  output logic [HDR_BITS-1:0] mesh_out_rsp_hdr,
  input  logic mesh_out_rsp_credit,
  output logic mesh_out_dat_valid,
  output logic [DATA_BITS-1:0] mesh_out_dat_data,
  output logic [MESH_OUT_TAG_BITS-1:0] mesh_out_dat_tag,
  input  logic mesh_out_dat_credit
);

  // Snoop and response channels
  logic [BANKS-1:0] snp_arrive;
  logic [BANKS-1:0] rsp_arrive;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      snp_arrive[bank] = msg_valid[bank] && msg_dest[bank] == DEST_MESH_SNP;
      rsp_arrive[bank] = msg_valid[bank] && msg_dest[bank] == DEST_MESH_RSP;
    end
  end

  cpa_mesh_channel u_snp_channel (
    .clk(clk),
    .rst_n(rst_n),
    .port_rst_n(port_rst_n),
    .credit_rst_n(credit_rst_n),
    .scan_en(scan_en),
    .arrive_valid(snp_arrive),
    .arrive_opcode(msg_opcode),
    .arrive_entry(msg_entry),
    .arrive_node(msg_node),
    .arrive_txn(msg_txn),
    .arrive_line(msg_line),
    .msg_credit(snp_msg_credit),
    .port_valid(mesh_out_snp_valid),
    .port_hdr(mesh_out_snp_hdr),
    .port_credit(mesh_out_snp_credit)
  );

  cpa_mesh_channel u_rsp_channel (
    .clk(clk),
    .rst_n(rst_n),
    .port_rst_n(port_rst_n),
    .credit_rst_n(credit_rst_n),
    .scan_en(scan_en),
    .arrive_valid(rsp_arrive),
    .arrive_opcode(msg_opcode),
    .arrive_entry(msg_entry),
    .arrive_node(msg_node),
    .arrive_txn(msg_txn),
    .arrive_line(msg_line),
    .msg_credit(rsp_msg_credit),
    .port_valid(mesh_out_rsp_valid),
    .port_hdr(mesh_out_rsp_hdr),
    .port_credit(mesh_out_rsp_credit)
  );

  // Data credits, two taken for each line the crossbar grants
  // With a single credit left and no line on its way, a line is granted on that one credit.
  // Its second beat then waits in the port register until the mesh stop returns a credit, and
  // no other line is granted until it has left, so no beat of another line comes between.
  logic dat_credit_in;
  logic [7:0] dat_credits;
  logic [2:0] lines_coming;
  logic short_line;
  logic parked;
  logic short_reserve;
  logic second_arrives;
  logic second_sent;
  logic beat_sent;

  assign short_reserve = dat_reserve && dat_credits < 8'd2;
  assign second_arrives = stream_valid && stream_half && short_line;
  assign second_sent = (second_arrives || parked) && dat_credits != '0;
  assign beat_sent = stream_valid && !second_arrives || second_sent;

  always_ff @(posedge clk) begin
    if (!credit_rst_n) begin
      dat_credit_in <= 1'b0;
      dat_credits <= '0;
    end else begin
      dat_credit_in <= mesh_out_dat_credit;
      dat_credits <= dat_credits + 8'(dat_credit_in) - (dat_reserve ? (short_reserve ? 8'd1 : 8'd2) : 8'd0)
                     - 8'(second_sent);
    end
  end

  // Count the granted lines whose second beat has not yet arrived
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lines_coming <= '0;
    end else begin
      lines_coming <= lines_coming + 3'(dat_reserve) - 3'(stream_valid && stream_half);
    end
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      short_line <= 1'b0;
      parked <= 1'b0;
    end else begin
      if (dat_reserve && short_reserve) begin
        short_line <= 1'b1;
      end else if (second_sent) begin
        short_line <= 1'b0;
      end
      parked <= (second_arrives || parked) && !second_sent;
    end
  end

  assign dat_room = !short_line && (dat_credits >= 8'd2 || (dat_credits == 8'd1 && lines_coming == '0));

  // Data port register, loaded straight from the stream
  logic dat_clock;

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      mesh_out_dat_valid <= 1'b0;
    end else begin
      mesh_out_dat_valid <= beat_sent;
    end
  end

  cpa_clock_gate u_gate_dat (
    .clk(clk),
    .enable(stream_valid | !rst_n),
    .test_enable(scan_en),
    .clock_out(dat_clock)
  );

  always_ff @(posedge dat_clock) begin
    mesh_out_dat_data <= stream_data;
    mesh_out_dat_tag <= {stream_half, stream_node, stream_txn};
  end

  // Check the parked beat
  // The stream brings nothing while a beat waits in the port register, because no line is
  // granted until the parked beat has left.
  no_beat_while_parked: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    parked |-> !stream_valid);

endmodule
