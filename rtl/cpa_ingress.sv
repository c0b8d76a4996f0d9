// Mesh ingress and bank steering

module cpa_ingress
  import cpa_pkg::*;
#(
  parameter int LINK_UPDATE_DEPTH = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic port_rst_n,
  input  logic scan_en,
  input  logic enable,

  // Mesh stop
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

  // Bank request queues
  output logic [BANKS-1:0] req_valid,
  output logic [OPCODE_BITS-1:0] req_opcode,
  output logic [NODE_BITS-1:0] req_node,
  output logic [TXN_BITS-1:0] req_txn,
  output logic [MATCH_BITS-1:0] req_line,
  input  logic [BANKS-1:0] req_credit,

  // Bank update queues
  output logic [BANKS-1:0] upd_valid,
  output logic [BANKS-1:0][1:0] upd_source,
  output logic [BANKS-1:0][OPCODE_BITS-1:0] upd_opcode,
  output logic [BANKS-1:0][ENTRY_BITS-1:0] upd_entry,
  input  logic [BANKS-1:0] upd_credit,

  // Link updates from link receive
  input  logic link_update_valid,
  input  logic [TID_BITS-1:0] link_update_tid,
  input  logic [1:0] link_update_source,
  input  logic [OPCODE_BITS-1:0] link_update_opcode,
  output logic link_update_credit,

  // Bank headers, which tell the entries that wait for mesh data
  input  logic [BANKS-1:0] msg_valid,
  input  logic [BANKS-1:0][1:0] msg_dest,
  input  logic [BANKS-1:0][OPCODE_BITS-1:0] msg_opcode,
  input  logic [BANKS-1:0][ENTRY_BITS-1:0] msg_entry,

  // Mesh data beats to the crossbar
  output logic beat_valid,
  output logic beat_drop,
  output logic [TID_BITS-1:0] beat_tid,
  output logic beat_half,
  output logic [DATA_BITS-1:0] beat_data,
  input  logic beat_pop,

  output logic bad_opcode
);

  localparam int REQ_WIDTH = OPCODE_BITS + NODE_BITS + TXN_BITS + MATCH_BITS;
  localparam int BEAT_WIDTH = 1 + MESH_IN_TAG_BITS + DATA_BITS;
  localparam int SLOTS = 1 << ENTRY_BITS;
  localparam int LINE_DONE_DEPTH = 4;
  localparam int LINE_DONE_COUNT_BITS = $clog2(LINE_DONE_DEPTH + 1);

  // Load the port registers
  logic req_port_valid;
  logic [OPCODE_BITS-1:0] req_port_opcode;
  logic [NODE_BITS-1:0] req_port_node;
  logic [TXN_BITS-1:0] req_port_txn;
  logic [LINE_BITS-1:0] req_port_line;
  logic rsp_port_valid;
  logic [OPCODE_BITS-1:0] rsp_port_opcode;
  logic [TID_BITS-1:0] rsp_port_tid;
  logic dat_port_valid;
  logic [MESH_IN_TAG_BITS-1:0] dat_port_tag;
  logic [DATA_BITS-1:0] dat_port_data;
  logic req_port_clock;
  logic rsp_port_clock;
  logic dat_port_clock;

  // The header fields that a request or response does not use are ignored on input
  // verilator lint_off UNUSEDSIGNAL
  logic [HDR_BITS-1:0] req_header_in;
  logic [HDR_BITS-1:0] rsp_header_in;
  // verilator lint_on UNUSEDSIGNAL

  assign req_header_in = mesh_in_req_hdr;
  assign rsp_header_in = mesh_in_rsp_hdr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_port_valid <= 1'b0;
      rsp_port_valid <= 1'b0;
      dat_port_valid <= 1'b0;
    end else begin
      req_port_valid <= mesh_in_req_valid;
      rsp_port_valid <= mesh_in_rsp_valid;
      dat_port_valid <= mesh_in_dat_valid;
    end
  end

  cpa_clock_gate u_gate_req_port (
    .clk(clk),
    .enable(mesh_in_req_valid | !rst_n),
    .test_enable(scan_en),
    .clock_out(req_port_clock)
  );

  always_ff @(posedge req_port_clock) begin
    req_port_opcode <= req_header_in[HDR_OPCODE_LSB +: OPCODE_BITS];
    req_port_node <= req_header_in[HDR_NODE_LSB +: NODE_BITS];
    req_port_txn <= req_header_in[HDR_TXN_LSB +: TXN_BITS];
    req_port_line <= req_header_in[HDR_LINE_LSB +: LINE_BITS];
  end

  cpa_clock_gate u_gate_rsp_port (
    .clk(clk),
    .enable(mesh_in_rsp_valid | !rst_n),
    .test_enable(scan_en),
    .clock_out(rsp_port_clock)
  );

  always_ff @(posedge rsp_port_clock) begin
    rsp_port_opcode <= rsp_header_in[HDR_OPCODE_LSB +: OPCODE_BITS];
    rsp_port_tid <= rsp_header_in[HDR_TID_LSB +: TID_BITS];
  end

  cpa_clock_gate u_gate_dat_port (
    .clk(clk),
    .enable(mesh_in_dat_valid | !rst_n),
    .test_enable(scan_en),
    .clock_out(dat_port_clock)
  );

  always_ff @(posedge dat_port_clock) begin
    dat_port_tag <= mesh_in_dat_tag;
    dat_port_data <= mesh_in_dat_data;
  end

  // Decode opcodes
  logic req_good;
  logic rsp_good;
  logic req_bad;
  logic rsp_bad;

  assign req_good = req_port_opcode == REQ_RD_SHARED || req_port_opcode == REQ_RD_OWN || req_port_opcode == REQ_WB;
  assign rsp_good = rsp_port_opcode >= RSP_ACK && rsp_port_opcode <= RSP_WB_CANCEL;
  assign req_bad = req_port_valid & !req_good;
  assign rsp_bad = rsp_port_valid & !rsp_good;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bad_opcode <= 1'b0;
    end else begin
      bad_opcode <= req_bad | rsp_bad;
    end
  end

  // Request queue, with the bank hashed on the way in
  logic req_push;
  logic req_pop;
  logic [REQ_WIDTH-1:0] req_head;
  logic [BANKS-1:0] req_head_bank;
  logic [BANKS-1:0][2:0] req_bank_credits;
  logic [BANKS-1:0] req_bank_ready;
  logic [BANKS-1:0] req_waiting_unused;
  logic [$clog2(MESH_REQ_CREDITS+1)-1:0] req_count_unused;

  assign req_push = req_port_valid & req_good;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      req_bank_ready[bank] = req_bank_credits[bank] != '0;
    end
  end

  cpa_request_queue #(
    .WIDTH(REQ_WIDTH),
    .DEPTH(MESH_REQ_CREDITS),
    .TARGETS(BANKS)
  ) u_req_queue (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(req_push),
    .push_data({req_port_opcode, req_port_node, req_port_txn, req_port_line[LINE_BITS-1:3]}),
    .push_target(BANKS'(1) << bank_of(req_port_line)),
    .target_ready(req_bank_ready),
    .take(req_pop),
    .take_data(req_head),
    .take_target(req_head_bank),
    .waiting_targets(req_waiting_unused),
    .count(req_count_unused)
  );

  // Send the chosen request to its bank
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= '0;
      req_bank_credits <= '0;
    end else begin
      req_valid <= req_head_bank & {BANKS{req_pop}};
      for (int bank = 0; bank < BANKS; bank++) begin
        req_bank_credits[bank] <= req_bank_credits[bank] + 3'(req_credit[bank]) - 3'(req_pop & req_head_bank[bank]);
      end
    end
  end

  always_ff @(posedge clk) begin
    {req_opcode, req_node, req_txn, req_line} <= req_head;
  end

  // Update sources, each taking its oldest entry whose bank has room. Where two sources hold
  // entries for one bank, link updates go first, then line-done updates, then mesh responses.
  logic [BANKS-1:0][2:0] upd_bank_credits;
  logic [BANKS-1:0] upd_room;
  logic [BANKS-1:0] link_ready;
  logic [BANKS-1:0] line_done_ready;
  logic [BANKS-1:0] rsp_ready;
  logic [BANKS-1:0] link_waiting;
  logic [BANKS-1:0] line_done_waiting;
  logic [BANKS-1:0] rsp_waiting_unused;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      upd_room[bank] = upd_bank_credits[bank] != '0;
    end
  end

  assign link_ready = upd_room;
  assign line_done_ready = upd_room & ~link_waiting;
  assign rsp_ready = upd_room & ~link_waiting & ~line_done_waiting;

  // Queue mesh responses
  logic rsp_push;
  logic rsp_pop;
  logic [OPCODE_BITS+ENTRY_BITS-1:0] rsp_head;
  logic [BANKS-1:0] rsp_bank;
  logic [$clog2(MESH_RSP_CREDITS+1)-1:0] rsp_count_unused;

  assign rsp_push = rsp_port_valid & rsp_good;

  cpa_request_queue #(
    .WIDTH(OPCODE_BITS + ENTRY_BITS),
    .DEPTH(MESH_RSP_CREDITS),
    .TARGETS(BANKS)
  ) u_rsp_queue (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(rsp_push),
    .push_data({rsp_port_opcode, rsp_port_tid[ENTRY_BITS-1:0]}),
    .push_target(BANKS'(1) << rsp_port_tid[TID_BITS-1 -: BANK_BITS]),
    .target_ready(rsp_ready),
    .take(rsp_pop),
    .take_data(rsp_head),
    .take_target(rsp_bank),
    .waiting_targets(rsp_waiting_unused),
    .count(rsp_count_unused)
  );

  // Mark a beat to be dropped unless its entry waits for a mesh line, because the bank writes
  // beats into the entry's rows before the update that reports them. A writeback waits from its
  // grant and a snoop from its forward until a line's second beat arrives. A dropped line still
  // sends its line-done update, so the bank reports the error.
  logic [BANKS-1:0][SLOTS-1:0] mesh_expected;
  logic [BANK_BITS-1:0] dat_port_bank;
  logic [ENTRY_BITS-1:0] dat_port_entry;
  logic dat_port_half;
  logic dat_expected;

  assign {dat_port_half, dat_port_bank, dat_port_entry} = dat_port_tag;
  assign dat_expected = mesh_expected[dat_port_bank][dat_port_entry];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mesh_expected <= '0;
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        for (int entry = 0; entry < SLOTS; entry++) begin
          logic header;
          logic line_done;

          header = msg_valid[bank] && msg_entry[bank] == ENTRY_BITS'(entry);
          line_done = dat_port_valid && dat_port_half && dat_expected
                      && dat_port_bank == BANK_BITS'(bank) && dat_port_entry == ENTRY_BITS'(entry);
          if (header && (msg_dest[bank] == DEST_MESH_SNP
                         || (msg_dest[bank] == DEST_MESH_RSP && msg_opcode[bank] == CMP_WB_GRANT))) begin
            mesh_expected[bank][entry] <= 1'b1;
          end else if (line_done || (header && msg_dest[bank] == DEST_LINK_HOM
                                     && (msg_opcode[bank] == HOM_RD_SHARED || msg_opcode[bank] == HOM_RD_OWN))) begin
            mesh_expected[bank][entry] <= 1'b0;
          end
        end
      end
    end
  end

  // Buffer data beats
  logic beat_head_valid;
  logic [BEAT_WIDTH-1:0] beat_head;
  logic [$clog2(MESH_DAT_CREDITS+1)-1:0] beat_count_unused;
  logic line_done_room;

  cpa_fifo #(
    .WIDTH(BEAT_WIDTH),
    .DEPTH(MESH_DAT_CREDITS)
  ) u_beat_buffer (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(dat_port_valid),
    .push_data({!dat_expected, dat_port_tag, dat_port_data}),
    .pop(beat_pop),
    .head_valid(beat_head_valid),
    .head_data(beat_head),
    .count(beat_count_unused)
  );

  assign {beat_drop, beat_half, beat_tid, beat_data} = beat_head;

  // A second beat waits until its line-done update has a place
  assign beat_valid = beat_head_valid & (!beat_half | line_done_room);

  // Line-done updates, queued once the second beat has gone to the bank
  logic line_done_push;
  logic line_done_pop;
  logic [ENTRY_BITS-1:0] line_done_entry;
  logic [BANKS-1:0] line_done_bank;
  logic [LINE_DONE_COUNT_BITS-1:0] line_done_count;

  assign line_done_push = beat_pop & beat_half;
  assign line_done_room = line_done_count != LINE_DONE_COUNT_BITS'(LINE_DONE_DEPTH);

  cpa_request_queue #(
    .WIDTH(ENTRY_BITS),
    .DEPTH(LINE_DONE_DEPTH),
    .TARGETS(BANKS)
  ) u_line_done_queue (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(line_done_push),
    .push_data(beat_tid[ENTRY_BITS-1:0]),
    .push_target(BANKS'(1) << beat_tid[TID_BITS-1 -: BANK_BITS]),
    .target_ready(line_done_ready),
    .take(line_done_pop),
    .take_data(line_done_entry),
    .take_target(line_done_bank),
    .waiting_targets(line_done_waiting),
    .count(line_done_count)
  );

  // Updates from link receive, with credits back to it
  logic link_pop;
  logic [1:0] link_head_source;
  logic [OPCODE_BITS-1:0] link_head_opcode;
  logic [ENTRY_BITS-1:0] link_head_entry;
  logic [BANKS-1:0] link_bank;
  logic [$clog2(LINK_UPDATE_DEPTH+1)-1:0] link_count_unused;

  cpa_request_queue #(
    .WIDTH(2 + OPCODE_BITS + ENTRY_BITS),
    .DEPTH(LINK_UPDATE_DEPTH),
    .TARGETS(BANKS)
  ) u_link_update_queue (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(link_update_valid),
    .push_data({link_update_source, link_update_opcode, link_update_tid[ENTRY_BITS-1:0]}),
    .push_target(BANKS'(1) << link_update_tid[TID_BITS-1 -: BANK_BITS]),
    .target_ready(link_ready),
    .take(link_pop),
    .take_data({link_head_source, link_head_opcode, link_head_entry}),
    .take_target(link_bank),
    .waiting_targets(link_waiting),
    .count(link_count_unused)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_update_credit <= 1'b0;
    end else begin
      link_update_credit <= link_pop;
    end
  end

  // Register the chosen update for each bank
  logic [BANKS-1:0] take_link;
  logic [BANKS-1:0] take_line_done;
  logic [BANKS-1:0] take_rsp;
  logic [BANKS-1:0] upd_send;

  assign take_link = link_bank & {BANKS{link_pop}};
  assign take_line_done = line_done_bank & {BANKS{line_done_pop}};
  assign take_rsp = rsp_bank & {BANKS{rsp_pop}};
  assign upd_send = take_link | take_line_done | take_rsp;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upd_valid <= '0;
      upd_bank_credits <= '0;
    end else begin
      upd_valid <= upd_send;
      for (int bank = 0; bank < BANKS; bank++) begin
        upd_bank_credits[bank] <= upd_bank_credits[bank] + 3'(upd_credit[bank]) - 3'(upd_send[bank]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      if (take_link[bank]) begin
        upd_source[bank] <= link_head_source;
        upd_opcode[bank] <= link_head_opcode;
        upd_entry[bank] <= link_head_entry;
      end else if (take_line_done[bank]) begin
        upd_source[bank] <= SOURCE_MESH_DAT;
        upd_opcode[bank] <= DAT_LINE_DONE;
        upd_entry[bank] <= line_done_entry;
      end else begin
        upd_source[bank] <= SOURCE_MESH_RSP;
        {upd_opcode[bank], upd_entry[bank]} <= rsp_head;
      end
    end
  end

  // Return mesh credits one a cycle, request credits only while enabled
  logic [3:0] req_owed;
  logic [3:0] rsp_owed;
  logic [3:0] dat_owed;
  logic req_return;
  logic rsp_return;
  logic dat_return;

  assign req_return = rst_n & enable & req_owed != '0;
  assign rsp_return = rst_n & rsp_owed != '0;
  assign dat_return = rst_n & dat_owed != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_owed <= 4'(MESH_REQ_CREDITS);
      rsp_owed <= 4'(MESH_RSP_CREDITS);
      dat_owed <= 4'(MESH_DAT_CREDITS);
    end else begin
      req_owed <= req_owed + 4'(req_pop) + 4'(req_bad) - 4'(req_return);
      rsp_owed <= rsp_owed + 4'(rsp_pop) + 4'(rsp_bad) - 4'(rsp_return);
      dat_owed <= dat_owed + 4'(beat_pop) - 4'(dat_return);
    end
  end

  // Reset the credit outputs with the port, so they stay low for the whole reset
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      mesh_in_req_credit <= 1'b0;
      mesh_in_rsp_credit <= 1'b0;
      mesh_in_dat_credit <= 1'b0;
    end else begin
      mesh_in_req_credit <= req_return;
      mesh_in_rsp_credit <= rsp_return;
      mesh_in_dat_credit <= dat_return;
    end
  end

endmodule
