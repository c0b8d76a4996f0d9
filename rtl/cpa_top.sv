// Coherence proxy agent top level

module cpa_top
  import cpa_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // Mesh stop, inbound
  input  logic mesh_in_req_valid,
  input  logic [HDR_BITS-1:0] mesh_in_req_hdr,
  output logic mesh_in_req_credit,
  input  logic mesh_in_rsp_valid,
  input  logic [HDR_BITS-1:0] mesh_in_rsp_hdr,
  output logic mesh_in_rsp_credit,
  input  logic mesh_in_dat_valid,
  input  logic [DATA_BITS-1:0] mesh_in_dat_data,
  input  logic [MESH_IN_TAG_BITS-1:0] mesh_in_dat_tag,
  output logic mesh_in_dat_credit,

  // Mesh stop, outbound
  output logic mesh_out_snp_valid,
  output logic [HDR_BITS-1:0] mesh_out_snp_hdr,
  input  logic mesh_out_snp_credit,
  output logic mesh_out_rsp_valid,
  output logic [HDR_BITS-1:0] mesh_out_rsp_hdr,
  input  logic mesh_out_rsp_credit,
  output logic mesh_out_dat_valid,
  output logic [DATA_BITS-1:0] mesh_out_dat_data,
  output logic [MESH_OUT_TAG_BITS-1:0] mesh_out_dat_tag,
  input  logic mesh_out_dat_credit,

  // Link layer
  input  logic link_rx_valid,
  input  logic [FLIT_BITS-1:0] link_rx_flit,
  output logic [3:0] link_rx_credit,
  output logic link_tx_valid,
  output logic [FLIT_BITS-1:0] link_tx_flit,
  input  logic [3:0] link_tx_credit,

  // Register port
  input  logic ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0] ahb_htrans,
  input  logic ahb_hwrite,
  input  logic [2:0] ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic ahb_hready,
  output logic ahb_hreadyout,
  output logic ahb_hresp,
  output logic [31:0] ahb_hrdata,

  // Scan
  input  logic scan_en,
  input  logic [7:0] scan_in,
  output logic [7:0] scan_out
);

  localparam int LINK_UPDATE_DEPTH = 4;

  // Resets
  logic port_rst_n;
  logic [BANKS-1:0] bank_rst_n;
  logic ingress_rst_n;
  logic link_rx_rst_n;
  logic link_tx_rst_n;
  logic mesh_tx_rst_n;
  logic xbar_rst_n;

  cpa_reset u_reset (
    .clk(clk),
    .rst_n(rst_n),
    .port_rst_n(port_rst_n),
    .bank_rst_n(bank_rst_n),
    .ingress_rst_n(ingress_rst_n),
    .link_rx_rst_n(link_rx_rst_n),
    .link_tx_rst_n(link_tx_rst_n),
    .mesh_tx_rst_n(mesh_tx_rst_n),
    .xbar_rst_n(xbar_rst_n)
  );

  // Bank ports
  logic [BANKS-1:0] req_valid;
  logic [OPCODE_BITS-1:0] req_opcode;
  logic [NODE_BITS-1:0] req_node;
  logic [TXN_BITS-1:0] req_txn;
  logic [MATCH_BITS-1:0] req_line;
  logic [BANKS-1:0] req_credit;
  logic [BANKS-1:0] snp_valid;
  logic [OPCODE_BITS-1:0] snp_opcode;
  logic [NODE_BITS-1:0] snp_node;
  logic [TXN_BITS-1:0] snp_txn;
  logic [MATCH_BITS-1:0] snp_line;
  logic [BANKS-1:0] snp_credit;
  logic [BANKS-1:0] upd_valid;
  logic [BANKS-1:0][1:0] upd_source;
  logic [BANKS-1:0][OPCODE_BITS-1:0] upd_opcode;
  logic [BANKS-1:0][ENTRY_BITS-1:0] upd_entry;
  logic [BANKS-1:0] upd_credit;
  logic [BANKS-1:0] wdat_valid;
  logic [BANKS-1:0][ENTRY_BITS-1:0] wdat_entry;
  logic [BANKS-1:0] wdat_half;
  logic [BANKS-1:0][DATA_BITS-1:0] wdat_data;
  logic [BANKS-1:0] wdat_credit;
  logic [BANKS-1:0] msg_valid;
  logic [BANKS-1:0][1:0] msg_dest;
  logic [BANKS-1:0][OPCODE_BITS-1:0] msg_opcode;
  logic [BANKS-1:0][ENTRY_BITS-1:0] msg_entry;
  logic [BANKS-1:0][NODE_BITS-1:0] msg_node;
  logic [BANKS-1:0][TXN_BITS-1:0] msg_txn;
  logic [BANKS-1:0][MATCH_BITS-1:0] msg_line;
  logic [BANKS-1:0][LINE_BITS-1:0] msg_full_line;
  logic [BANKS-1:0] snp_msg_credit;
  logic [BANKS-1:0] rsp_msg_credit;
  logic [BANKS-1:0] hom_msg_credit;
  logic [BANKS-1:0] hom_read_credit;
  logic [BANKS-1:0] ack_msg_credit;
  logic [BANKS-1:0][1:0] rdat_request;
  logic [BANKS-1:0][1:0] rdat_grant;
  logic [BANKS-1:0] rdat_valid;
  logic [BANKS-1:0] rdat_dest;
  logic [BANKS-1:0] rdat_half;
  logic [BANKS-1:0][ENTRY_BITS-1:0] rdat_entry;
  logic [BANKS-1:0][NODE_BITS-1:0] rdat_node;
  logic [BANKS-1:0][TXN_BITS-1:0] rdat_txn;
  logic [BANKS-1:0][DATA_BITS-1:0] rdat_data;
  logic [BANKS-1:0][5:0] csr_occupancy;
  logic [BANKS-1:0] csr_request_accepted;
  logic [BANKS-1:0] csr_snoop_accepted;
  logic [BANKS-1:0] csr_error;
  logic [BANKS-1:0][1:0] csr_error_code;
  logic [BANKS-1:0][ENTRY_BITS-1:0] csr_error_entry;

  // Unit connections
  logic enable;
  logic link_update_valid;
  logic [TID_BITS-1:0] link_update_tid;
  logic [1:0] link_update_source;
  logic [OPCODE_BITS-1:0] link_update_opcode;
  logic link_update_credit;
  logic mesh_beat_valid;
  logic mesh_beat_drop;
  logic [TID_BITS-1:0] mesh_beat_tid;
  logic mesh_beat_half;
  logic [DATA_BITS-1:0] mesh_beat_data;
  logic mesh_beat_pop;
  logic link_beat_valid;
  logic [TID_BITS-1:0] link_beat_tid;
  logic link_beat_half;
  logic [DATA_BITS-1:0] link_beat_data;
  logic link_beat_pop;
  logic mesh_line_valid;
  logic mesh_line_half;
  logic [NODE_BITS-1:0] mesh_line_node;
  logic [TXN_BITS-1:0] mesh_line_txn;
  logic [DATA_BITS-1:0] mesh_line_data;
  logic mesh_room;
  logic mesh_reserve;
  logic link_line_valid;
  logic [BANK_BITS-1:0] link_line_bank;
  logic [ENTRY_BITS-1:0] link_line_entry;
  logic link_line_half;
  logic [DATA_BITS-1:0] link_line_data;
  logic link_room;
  logic link_reserve;
  logic ingress_bad_opcode;
  logic link_bad_opcode;
  logic tx_line;
  logic rx_line;

  // Restore the low line bits of every bank header from the bank number
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_line
    assign msg_full_line[bank] = {msg_line[bank], line_low_bits(BANK_BITS'(bank), msg_line[bank])};
  end

  // Mesh ingress
  cpa_ingress #(
    .LINK_UPDATE_DEPTH(LINK_UPDATE_DEPTH)
  ) u_ingress (
    .clk(clk),
    .rst_n(ingress_rst_n),
    .port_rst_n(port_rst_n),
    .scan_en(scan_en),
    .enable(enable),
    .mesh_in_req_valid(mesh_in_req_valid),
    .mesh_in_req_hdr(mesh_in_req_hdr),
    .mesh_in_req_credit(mesh_in_req_credit),
    .mesh_in_rsp_valid(mesh_in_rsp_valid),
    .mesh_in_rsp_hdr(mesh_in_rsp_hdr),
    .mesh_in_rsp_credit(mesh_in_rsp_credit),
    .mesh_in_dat_valid(mesh_in_dat_valid),
    .mesh_in_dat_data(mesh_in_dat_data),
    .mesh_in_dat_tag(mesh_in_dat_tag),
    .mesh_in_dat_credit(mesh_in_dat_credit),
    .req_valid(req_valid),
    .req_opcode(req_opcode),
    .req_node(req_node),
    .req_txn(req_txn),
    .req_line(req_line),
    .req_credit(req_credit),
    .upd_valid(upd_valid),
    .upd_source(upd_source),
    .upd_opcode(upd_opcode),
    .upd_entry(upd_entry),
    .upd_credit(upd_credit),
    .link_update_valid(link_update_valid),
    .link_update_tid(link_update_tid),
    .link_update_source(link_update_source),
    .link_update_opcode(link_update_opcode),
    .link_update_credit(link_update_credit),
    .msg_valid(msg_valid),
    .msg_dest(msg_dest),
    .msg_opcode(msg_opcode),
    .msg_entry(msg_entry),
    .beat_valid(mesh_beat_valid),
    .beat_drop(mesh_beat_drop),
    .beat_tid(mesh_beat_tid),
    .beat_half(mesh_beat_half),
    .beat_data(mesh_beat_data),
    .beat_pop(mesh_beat_pop),
    .bad_opcode(ingress_bad_opcode)
  );

  // Link receive
  cpa_link_rx #(
    .UPDATE_QUEUE_DEPTH(LINK_UPDATE_DEPTH)
  ) u_link_rx (
    .clk(clk),
    .rst_n(link_rx_rst_n),
    .port_rst_n(port_rst_n),
    .scan_en(scan_en),
    .enable(enable),
    .link_rx_valid(link_rx_valid),
    .link_rx_flit(link_rx_flit),
    .link_rx_credit(link_rx_credit),
    .snp_valid(snp_valid),
    .snp_opcode(snp_opcode),
    .snp_node(snp_node),
    .snp_txn(snp_txn),
    .snp_line(snp_line),
    .snp_credit(snp_credit),
    .msg_valid(msg_valid),
    .msg_dest(msg_dest),
    .msg_opcode(msg_opcode),
    .msg_entry(msg_entry),
    .link_update_valid(link_update_valid),
    .link_update_tid(link_update_tid),
    .link_update_source(link_update_source),
    .link_update_opcode(link_update_opcode),
    .link_update_credit(link_update_credit),
    .beat_valid(link_beat_valid),
    .beat_tid(link_beat_tid),
    .beat_half(link_beat_half),
    .beat_data(link_beat_data),
    .beat_pop(link_beat_pop),
    .bad_opcode(link_bad_opcode),
    .rx_line(rx_line)
  );

  // Data crossbar
  cpa_xbar u_xbar (
    .clk(clk),
    .rst_n(xbar_rst_n),
    .scan_en(scan_en),
    .mesh_beat_valid(mesh_beat_valid),
    .mesh_beat_drop(mesh_beat_drop),
    .mesh_beat_tid(mesh_beat_tid),
    .mesh_beat_half(mesh_beat_half),
    .mesh_beat_data(mesh_beat_data),
    .mesh_beat_pop(mesh_beat_pop),
    .link_beat_valid(link_beat_valid),
    .link_beat_tid(link_beat_tid),
    .link_beat_half(link_beat_half),
    .link_beat_data(link_beat_data),
    .link_beat_pop(link_beat_pop),
    .wdat_valid(wdat_valid),
    .wdat_entry(wdat_entry),
    .wdat_half(wdat_half),
    .wdat_data(wdat_data),
    .wdat_credit(wdat_credit),
    .rdat_request(rdat_request),
    .rdat_grant(rdat_grant),
    .rdat_valid(rdat_valid),
    .rdat_dest(rdat_dest),
    .rdat_half(rdat_half),
    .rdat_entry(rdat_entry),
    .rdat_node(rdat_node),
    .rdat_txn(rdat_txn),
    .rdat_data(rdat_data),
    .mesh_line_valid(mesh_line_valid),
    .mesh_line_half(mesh_line_half),
    .mesh_line_node(mesh_line_node),
    .mesh_line_txn(mesh_line_txn),
    .mesh_line_data(mesh_line_data),
    .mesh_room(mesh_room),
    .mesh_reserve(mesh_reserve),
    .link_line_valid(link_line_valid),
    .link_line_bank(link_line_bank),
    .link_line_entry(link_line_entry),
    .link_line_half(link_line_half),
    .link_line_data(link_line_data),
    .link_room(link_room),
    .link_reserve(link_reserve)
  );

  // Mesh egress
  cpa_mesh_tx u_mesh_tx (
    .clk(clk),
    .rst_n(mesh_tx_rst_n),
    .port_rst_n(port_rst_n),
    .credit_rst_n(rst_n),
    .scan_en(scan_en),
    .msg_valid(msg_valid),
    .msg_dest(msg_dest),
    .msg_opcode(msg_opcode),
    .msg_entry(msg_entry),
    .msg_node(msg_node),
    .msg_txn(msg_txn),
    .msg_line(msg_full_line),
    .snp_msg_credit(snp_msg_credit),
    .rsp_msg_credit(rsp_msg_credit),
    .stream_valid(mesh_line_valid),
    .stream_half(mesh_line_half),
    .stream_node(mesh_line_node),
    .stream_txn(mesh_line_txn),
    .stream_data(mesh_line_data),
    .dat_room(mesh_room),
    .dat_reserve(mesh_reserve),
    .mesh_out_snp_valid(mesh_out_snp_valid),
    .mesh_out_snp_hdr(mesh_out_snp_hdr),
    .mesh_out_snp_credit(mesh_out_snp_credit),
    .mesh_out_rsp_valid(mesh_out_rsp_valid),
    .mesh_out_rsp_hdr(mesh_out_rsp_hdr),
    .mesh_out_rsp_credit(mesh_out_rsp_credit),
    .mesh_out_dat_valid(mesh_out_dat_valid),
    .mesh_out_dat_data(mesh_out_dat_data),
    .mesh_out_dat_tag(mesh_out_dat_tag),
    .mesh_out_dat_credit(mesh_out_dat_credit)
  );

  // Link transmit
  cpa_link_tx u_link_tx (
    .clk(clk),
    .rst_n(link_tx_rst_n),
    .port_rst_n(port_rst_n),
    .credit_rst_n(rst_n),
    .scan_en(scan_en),
    .msg_valid(msg_valid),
    .msg_dest(msg_dest),
    .msg_opcode(msg_opcode),
    .msg_entry(msg_entry),
    .msg_node(msg_node),
    .msg_txn(msg_txn),
    .msg_line(msg_full_line),
    .hom_msg_credit(hom_msg_credit),
    .hom_read_credit(hom_read_credit),
    .ack_msg_credit(ack_msg_credit),
    .stream_valid(link_line_valid),
    .stream_bank(link_line_bank),
    .stream_entry(link_line_entry),
    .stream_half(link_line_half),
    .stream_data(link_line_data),
    .line_room(link_room),
    .line_reserve(link_reserve),
    .link_tx_valid(link_tx_valid),
    .link_tx_flit(link_tx_flit),
    .link_tx_credit(link_tx_credit),
    .tx_line(tx_line)
  );

  // Register port, on the pin so that it takes an access in the first cycle after reset
  cpa_regs u_regs (
    .clk(clk),
    .rst_n(rst_n),
    .status_rst_n(port_rst_n),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .enable(enable),
    .bank_occupancy(csr_occupancy),
    .bank_request_accepted(csr_request_accepted),
    .bank_snoop_accepted(csr_snoop_accepted),
    .bank_error(csr_error),
    .bank_error_code(csr_error_code),
    .bank_error_entry(csr_error_entry),
    .ingress_bad_opcode(ingress_bad_opcode),
    .link_bad_opcode(link_bad_opcode),
    .tx_line(tx_line),
    .rx_line(rx_line)
  );

  // Tracker banks
  logic [BANKS-1:0] scan_link;
  logic [BANKS-1:0] scan_tail_unused;

  cpa_bank u_bank0 (
    .clk(clk),
    .rst_n(bank_rst_n[0]),
    .scan_en(scan_en),
    .scan_in({scan_link[0], scan_in[0]}),
    .scan_out({scan_tail_unused[0], scan_link[0]}),
    .req_valid(req_valid[0]),
    .req_opcode(req_opcode),
    .req_node(req_node),
    .req_txn(req_txn),
    .req_line(req_line),
    .req_credit(req_credit[0]),
    .snp_valid(snp_valid[0]),
    .snp_opcode(snp_opcode),
    .snp_node(snp_node),
    .snp_txn(snp_txn),
    .snp_line(snp_line),
    .snp_credit(snp_credit[0]),
    .upd_valid(upd_valid[0]),
    .upd_source(upd_source[0]),
    .upd_opcode(upd_opcode[0]),
    .upd_entry(upd_entry[0]),
    .upd_credit(upd_credit[0]),
    .wdat_valid(wdat_valid[0]),
    .wdat_entry(wdat_entry[0]),
    .wdat_half(wdat_half[0]),
    .wdat_data(wdat_data[0]),
    .wdat_credit(wdat_credit[0]),
    .msg_valid(msg_valid[0]),
    .msg_dest(msg_dest[0]),
    .msg_opcode(msg_opcode[0]),
    .msg_entry(msg_entry[0]),
    .msg_node(msg_node[0]),
    .msg_txn(msg_txn[0]),
    .msg_line(msg_line[0]),
    .msg_credit({ack_msg_credit[0], hom_msg_credit[0], rsp_msg_credit[0], snp_msg_credit[0]}),
    .hom_read_credit(hom_read_credit[0]),
    .rdat_request(rdat_request[0]),
    .rdat_grant(rdat_grant[0]),
    .rdat_valid(rdat_valid[0]),
    .rdat_dest(rdat_dest[0]),
    .rdat_half(rdat_half[0]),
    .rdat_entry(rdat_entry[0]),
    .rdat_node(rdat_node[0]),
    .rdat_txn(rdat_txn[0]),
    .rdat_data(rdat_data[0]),
    .csr_occupancy(csr_occupancy[0]),
    .csr_request_accepted(csr_request_accepted[0]),
    .csr_snoop_accepted(csr_snoop_accepted[0]),
    .csr_error(csr_error[0]),
    .csr_error_code(csr_error_code[0]),
    .csr_error_entry(csr_error_entry[0])
  );

  cpa_bank u_bank1 (
    .clk(clk),
    .rst_n(bank_rst_n[1]),
    .scan_en(scan_en),
    .scan_in({scan_link[1], scan_in[1]}),
    .scan_out({scan_tail_unused[1], scan_link[1]}),
    .req_valid(req_valid[1]),
    .req_opcode(req_opcode),
    .req_node(req_node),
    .req_txn(req_txn),
    .req_line(req_line),
    .req_credit(req_credit[1]),
    .snp_valid(snp_valid[1]),
    .snp_opcode(snp_opcode),
    .snp_node(snp_node),
    .snp_txn(snp_txn),
    .snp_line(snp_line),
    .snp_credit(snp_credit[1]),
    .upd_valid(upd_valid[1]),
    .upd_source(upd_source[1]),
    .upd_opcode(upd_opcode[1]),
    .upd_entry(upd_entry[1]),
    .upd_credit(upd_credit[1]),
    .wdat_valid(wdat_valid[1]),
    .wdat_entry(wdat_entry[1]),
    .wdat_half(wdat_half[1]),
    .wdat_data(wdat_data[1]),
    .wdat_credit(wdat_credit[1]),
    .msg_valid(msg_valid[1]),
    .msg_dest(msg_dest[1]),
    .msg_opcode(msg_opcode[1]),
    .msg_entry(msg_entry[1]),
    .msg_node(msg_node[1]),
    .msg_txn(msg_txn[1]),
    .msg_line(msg_line[1]),
    .msg_credit({ack_msg_credit[1], hom_msg_credit[1], rsp_msg_credit[1], snp_msg_credit[1]}),
    .hom_read_credit(hom_read_credit[1]),
    .rdat_request(rdat_request[1]),
    .rdat_grant(rdat_grant[1]),
    .rdat_valid(rdat_valid[1]),
    .rdat_dest(rdat_dest[1]),
    .rdat_half(rdat_half[1]),
    .rdat_entry(rdat_entry[1]),
    .rdat_node(rdat_node[1]),
    .rdat_txn(rdat_txn[1]),
    .rdat_data(rdat_data[1]),
    .csr_occupancy(csr_occupancy[1]),
    .csr_request_accepted(csr_request_accepted[1]),
    .csr_snoop_accepted(csr_snoop_accepted[1]),
    .csr_error(csr_error[1]),
    .csr_error_code(csr_error_code[1]),
    .csr_error_entry(csr_error_entry[1])
  );

  cpa_bank u_bank2 (
    .clk(clk),
    .rst_n(bank_rst_n[2]),
    .scan_en(scan_en),
    .scan_in({scan_link[2], scan_in[2]}),
    .scan_out({scan_tail_unused[2], scan_link[2]}),
    .req_valid(req_valid[2]),
    .req_opcode(req_opcode),
    .req_node(req_node),
    .req_txn(req_txn),
    .req_line(req_line),
    .req_credit(req_credit[2]),
    .snp_valid(snp_valid[2]),
    .snp_opcode(snp_opcode),
    .snp_node(snp_node),
    .snp_txn(snp_txn),
    .snp_line(snp_line),
    .snp_credit(snp_credit[2]),
    .upd_valid(upd_valid[2]),
    .upd_source(upd_source[2]),
    .upd_opcode(upd_opcode[2]),
    .upd_entry(upd_entry[2]),
    .upd_credit(upd_credit[2]),
    .wdat_valid(wdat_valid[2]),
    .wdat_entry(wdat_entry[2]),
    .wdat_half(wdat_half[2]),
    .wdat_data(wdat_data[2]),
    .wdat_credit(wdat_credit[2]),
    .msg_valid(msg_valid[2]),
    .msg_dest(msg_dest[2]),
    .msg_opcode(msg_opcode[2]),
    .msg_entry(msg_entry[2]),
    .msg_node(msg_node[2]),
    .msg_txn(msg_txn[2]),
    .msg_line(msg_line[2]),
    .msg_credit({ack_msg_credit[2], hom_msg_credit[2], rsp_msg_credit[2], snp_msg_credit[2]}),
    .hom_read_credit(hom_read_credit[2]),
    .rdat_request(rdat_request[2]),
    .rdat_grant(rdat_grant[2]),
    .rdat_valid(rdat_valid[2]),
    .rdat_dest(rdat_dest[2]),
    .rdat_half(rdat_half[2]),
    .rdat_entry(rdat_entry[2]),
    .rdat_node(rdat_node[2]),
    .rdat_txn(rdat_txn[2]),
    .rdat_data(rdat_data[2]),
    .csr_occupancy(csr_occupancy[2]),
    .csr_request_accepted(csr_request_accepted[2]),
    .csr_snoop_accepted(csr_snoop_accepted[2]),
    .csr_error(csr_error[2]),
    .csr_error_code(csr_error_code[2]),
    .csr_error_entry(csr_error_entry[2])
  );

  cpa_bank u_bank3 (
    .clk(clk),
    .rst_n(bank_rst_n[3]),
    .scan_en(scan_en),
    .scan_in({scan_link[3], scan_in[3]}),
    .scan_out({scan_tail_unused[3], scan_link[3]}),
    .req_valid(req_valid[3]),
    .req_opcode(req_opcode),
    .req_node(req_node),
    .req_txn(req_txn),
    .req_line(req_line),
    .req_credit(req_credit[3]),
    .snp_valid(snp_valid[3]),
    .snp_opcode(snp_opcode),
    .snp_node(snp_node),
    .snp_txn(snp_txn),
    .snp_line(snp_line),
    .snp_credit(snp_credit[3]),
    .upd_valid(upd_valid[3]),
    .upd_source(upd_source[3]),
    .upd_opcode(upd_opcode[3]),
    .upd_entry(upd_entry[3]),
    .upd_credit(upd_credit[3]),
    .wdat_valid(wdat_valid[3]),
    .wdat_entry(wdat_entry[3]),
    .wdat_half(wdat_half[3]),
    .wdat_data(wdat_data[3]),
    .wdat_credit(wdat_credit[3]),
    .msg_valid(msg_valid[3]),
    .msg_dest(msg_dest[3]),
    .msg_opcode(msg_opcode[3]),
    .msg_entry(msg_entry[3]),
    .msg_node(msg_node[3]),
    .msg_txn(msg_txn[3]),
    .msg_line(msg_line[3]),
    .msg_credit({ack_msg_credit[3], hom_msg_credit[3], rsp_msg_credit[3], snp_msg_credit[3]}),
    .hom_read_credit(hom_read_credit[3]),
    .rdat_request(rdat_request[3]),
    .rdat_grant(rdat_grant[3]),
    .rdat_valid(rdat_valid[3]),
    .rdat_dest(rdat_dest[3]),
    .rdat_half(rdat_half[3]),
    .rdat_entry(rdat_entry[3]),
    .rdat_node(rdat_node[3]),
    .rdat_txn(rdat_txn[3]),
    .rdat_data(rdat_data[3]),
    .csr_occupancy(csr_occupancy[3]),
    .csr_request_accepted(csr_request_accepted[3]),
    .csr_snoop_accepted(csr_snoop_accepted[3]),
    .csr_error(csr_error[3]),
    .csr_error_code(csr_error_code[3]),
    .csr_error_entry(csr_error_entry[3])
  );

  cpa_bank u_bank4 (
    .clk(clk),
    .rst_n(bank_rst_n[4]),
    .scan_en(scan_en),
    .scan_in({scan_link[4], scan_in[4]}),
    .scan_out({scan_tail_unused[4], scan_link[4]}),
    .req_valid(req_valid[4]),
    .req_opcode(req_opcode),
    .req_node(req_node),
    .req_txn(req_txn),
    .req_line(req_line),
    .req_credit(req_credit[4]),
    .snp_valid(snp_valid[4]),
    .snp_opcode(snp_opcode),
    .snp_node(snp_node),
    .snp_txn(snp_txn),
    .snp_line(snp_line),
    .snp_credit(snp_credit[4]),
    .upd_valid(upd_valid[4]),
    .upd_source(upd_source[4]),
    .upd_opcode(upd_opcode[4]),
    .upd_entry(upd_entry[4]),
    .upd_credit(upd_credit[4]),
    .wdat_valid(wdat_valid[4]),
    .wdat_entry(wdat_entry[4]),
    .wdat_half(wdat_half[4]),
    .wdat_data(wdat_data[4]),
    .wdat_credit(wdat_credit[4]),
    .msg_valid(msg_valid[4]),
    .msg_dest(msg_dest[4]),
    .msg_opcode(msg_opcode[4]),
    .msg_entry(msg_entry[4]),
    .msg_node(msg_node[4]),
    .msg_txn(msg_txn[4]),
    .msg_line(msg_line[4]),
    .msg_credit({ack_msg_credit[4], hom_msg_credit[4], rsp_msg_credit[4], snp_msg_credit[4]}),
    .hom_read_credit(hom_read_credit[4]),
    .rdat_request(rdat_request[4]),
    .rdat_grant(rdat_grant[4]),
    .rdat_valid(rdat_valid[4]),
    .rdat_dest(rdat_dest[4]),
    .rdat_half(rdat_half[4]),
    .rdat_entry(rdat_entry[4]),
    .rdat_node(rdat_node[4]),
    .rdat_txn(rdat_txn[4]),
    .rdat_data(rdat_data[4]),
    .csr_occupancy(csr_occupancy[4]),
    .csr_request_accepted(csr_request_accepted[4]),
    .csr_snoop_accepted(csr_snoop_accepted[4]),
    .csr_error(csr_error[4]),
    .csr_error_code(csr_error_code[4]),
    .csr_error_entry(csr_error_entry[4])
  );

  cpa_bank u_bank5 (
    .clk(clk),
    .rst_n(bank_rst_n[5]),
    .scan_en(scan_en),
    .scan_in({scan_link[5], scan_in[5]}),
    .scan_out({scan_tail_unused[5], scan_link[5]}),
    .req_valid(req_valid[5]),
    .req_opcode(req_opcode),
    .req_node(req_node),
    .req_txn(req_txn),
    .req_line(req_line),
    .req_credit(req_credit[5]),
    .snp_valid(snp_valid[5]),
    .snp_opcode(snp_opcode),
    .snp_node(snp_node),
    .snp_txn(snp_txn),
    .snp_line(snp_line),
    .snp_credit(snp_credit[5]),
    .upd_valid(upd_valid[5]),
    .upd_source(upd_source[5]),
    .upd_opcode(upd_opcode[5]),
    .upd_entry(upd_entry[5]),
    .upd_credit(upd_credit[5]),
    .wdat_valid(wdat_valid[5]),
    .wdat_entry(wdat_entry[5]),
    .wdat_half(wdat_half[5]),
    .wdat_data(wdat_data[5]),
    .wdat_credit(wdat_credit[5]),
    .msg_valid(msg_valid[5]),
    .msg_dest(msg_dest[5]),
    .msg_opcode(msg_opcode[5]),
    .msg_entry(msg_entry[5]),
    .msg_node(msg_node[5]),
    .msg_txn(msg_txn[5]),
    .msg_line(msg_line[5]),
    .msg_credit({ack_msg_credit[5], hom_msg_credit[5], rsp_msg_credit[5], snp_msg_credit[5]}),
    .hom_read_credit(hom_read_credit[5]),
    .rdat_request(rdat_request[5]),
    .rdat_grant(rdat_grant[5]),
    .rdat_valid(rdat_valid[5]),
    .rdat_dest(rdat_dest[5]),
    .rdat_half(rdat_half[5]),
    .rdat_entry(rdat_entry[5]),
    .rdat_node(rdat_node[5]),
    .rdat_txn(rdat_txn[5]),
    .rdat_data(rdat_data[5]),
    .csr_occupancy(csr_occupancy[5]),
    .csr_request_accepted(csr_request_accepted[5]),
    .csr_snoop_accepted(csr_snoop_accepted[5]),
    .csr_error(csr_error[5]),
    .csr_error_code(csr_error_code[5]),
    .csr_error_entry(csr_error_entry[5])
  );

  cpa_bank u_bank6 (
    .clk(clk),
    .rst_n(bank_rst_n[6]),
    .scan_en(scan_en),
    .scan_in({scan_link[6], scan_in[6]}),
    .scan_out({scan_tail_unused[6], scan_link[6]}),
    .req_valid(req_valid[6]),
    .req_opcode(req_opcode),
    .req_node(req_node),
    .req_txn(req_txn),
    .req_line(req_line),
    .req_credit(req_credit[6]),
    .snp_valid(snp_valid[6]),
    .snp_opcode(snp_opcode),
    .snp_node(snp_node),
    .snp_txn(snp_txn),
    .snp_line(snp_line),
    .snp_credit(snp_credit[6]),
    .upd_valid(upd_valid[6]),
    .upd_source(upd_source[6]),
    .upd_opcode(upd_opcode[6]),
    .upd_entry(upd_entry[6]),
    .upd_credit(upd_credit[6]),
    .wdat_valid(wdat_valid[6]),
    .wdat_entry(wdat_entry[6]),
    .wdat_half(wdat_half[6]),
    .wdat_data(wdat_data[6]),
    .wdat_credit(wdat_credit[6]),
    .msg_valid(msg_valid[6]),
    .msg_dest(msg_dest[6]),
    .msg_opcode(msg_opcode[6]),
    .msg_entry(msg_entry[6]),
    .msg_node(msg_node[6]),
    .msg_txn(msg_txn[6]),
    .msg_line(msg_line[6]),
    .msg_credit({ack_msg_credit[6], hom_msg_credit[6], rsp_msg_credit[6], snp_msg_credit[6]}),
    .hom_read_credit(hom_read_credit[6]),
    .rdat_request(rdat_request[6]),
    .rdat_grant(rdat_grant[6]),
    .rdat_valid(rdat_valid[6]),
    .rdat_dest(rdat_dest[6]),
    .rdat_half(rdat_half[6]),
    .rdat_entry(rdat_entry[6]),
    .rdat_node(rdat_node[6]),
    .rdat_txn(rdat_txn[6]),
    .rdat_data(rdat_data[6]),
    .csr_occupancy(csr_occupancy[6]),
    .csr_request_accepted(csr_request_accepted[6]),
    .csr_snoop_accepted(csr_snoop_accepted[6]),
    .csr_error(csr_error[6]),
    .csr_error_code(csr_error_code[6]),
    .csr_error_entry(csr_error_entry[6])
  );

  cpa_bank u_bank7 (
    .clk(clk),
    .rst_n(bank_rst_n[7]),
    .scan_en(scan_en),
    .scan_in({scan_link[7], scan_in[7]}),
    .scan_out({scan_tail_unused[7], scan_link[7]}),
    .req_valid(req_valid[7]),
    .req_opcode(req_opcode),
    .req_node(req_node),
    .req_txn(req_txn),
    .req_line(req_line),
    .req_credit(req_credit[7]),
    .snp_valid(snp_valid[7]),
    .snp_opcode(snp_opcode),
    .snp_node(snp_node),
    .snp_txn(snp_txn),
    .snp_line(snp_line),
    .snp_credit(snp_credit[7]),
    .upd_valid(upd_valid[7]),
    .upd_source(upd_source[7]),
    .upd_opcode(upd_opcode[7]),
    .upd_entry(upd_entry[7]),
    .upd_credit(upd_credit[7]),
    .wdat_valid(wdat_valid[7]),
    .wdat_entry(wdat_entry[7]),
    .wdat_half(wdat_half[7]),
    .wdat_data(wdat_data[7]),
    .wdat_credit(wdat_credit[7]),
    .msg_valid(msg_valid[7]),
    .msg_dest(msg_dest[7]),
    .msg_opcode(msg_opcode[7]),
    .msg_entry(msg_entry[7]),
    .msg_node(msg_node[7]),
    .msg_txn(msg_txn[7]),
    .msg_line(msg_line[7]),
    .msg_credit({ack_msg_credit[7], hom_msg_credit[7], rsp_msg_credit[7], snp_msg_credit[7]}),
    .hom_read_credit(hom_read_credit[7]),
    .rdat_request(rdat_request[7]),
    .rdat_grant(rdat_grant[7]),
    .rdat_valid(rdat_valid[7]),
    .rdat_dest(rdat_dest[7]),
    .rdat_half(rdat_half[7]),
    .rdat_entry(rdat_entry[7]),
    .rdat_node(rdat_node[7]),
    .rdat_txn(rdat_txn[7]),
    .rdat_data(rdat_data[7]),
    .csr_occupancy(csr_occupancy[7]),
    .csr_request_accepted(csr_request_accepted[7]),
    .csr_snoop_accepted(csr_snoop_accepted[7]),
    .csr_error(csr_error[7]),
    .csr_error_code(csr_error_code[7]),
    .csr_error_entry(csr_error_entry[7])
  );

  assign scan_out = '0;

endmodule
