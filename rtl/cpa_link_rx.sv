// Link receive decode

module cpa_link_rx
  import cpa_pkg::*;
#(
  parameter int UPDATE_QUEUE_DEPTH = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic port_rst_n,
  input  logic scan_en,
  input  logic enable,

  // Link layer
  input  logic link_rx_valid,
  input  logic [FLIT_BITS-1:0] link_rx_flit,
  output logic [3:0] link_rx_credit,

  // Snoops to the banks
  output logic [BANKS-1:0] snp_valid,
  output logic [OPCODE_BITS-1:0] snp_opcode,
  output logic [NODE_BITS-1:0] snp_node,
  output logic [TXN_BITS-1:0] snp_txn,
  output logic [MATCH_BITS-1:0] snp_line,
  input  logic [BANKS-1:0] snp_credit,

  // Bank headers, which tell the reads that wait for a DRS
  input  logic [BANKS-1:0] msg_valid,
  input  logic [BANKS-1:0][1:0] msg_dest,
  input  logic [BANKS-1:0][OPCODE_BITS-1:0] msg_opcode,
  input  logic [BANKS-1:0][ENTRY_BITS-1:0] msg_entry,

  // Updates to mesh ingress
  output logic link_update_valid,
  output logic [TID_BITS-1:0] link_update_tid,
  output logic [1:0] link_update_source,
  output logic [OPCODE_BITS-1:0] link_update_opcode,
  input  logic link_update_credit,

  // DRS beats to the crossbar
  output logic beat_valid,
  output logic [TID_BITS-1:0] beat_tid,
  output logic beat_half,
  output logic [DATA_BITS-1:0] beat_data,
  input  logic beat_pop,

  output logic bad_opcode,
  output logic rx_line
);

  localparam int SNOOP_WIDTH = OPCODE_BITS + NODE_BITS + TXN_BITS + MATCH_BITS + BANKS;
  localparam int DRS_SLOTS = LINK_DRS_CREDITS;
  localparam int DRS_SLOT_BITS = $clog2(DRS_SLOTS);
  localparam int UPDATE_CREDIT_BITS = $clog2(UPDATE_QUEUE_DEPTH + 1);
  localparam int SLOTS = 1 << ENTRY_BITS;

  // Step a DRS slot pointer, which wraps at DRS_SLOTS rather than at a power of two
  function automatic logic [DRS_SLOT_BITS-1:0] slot_after(input logic [DRS_SLOT_BITS-1:0] slot);
    return slot == DRS_SLOT_BITS'(DRS_SLOTS - 1) ? '0 : slot + DRS_SLOT_BITS'(1);
  endfunction

  // Load the port register
  logic port_valid;
  logic [FLIT_BITS-1:0] port_flit;
  logic port_clock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= link_rx_valid;
    end
  end

  cpa_clock_gate u_gate_port (
    .clk(clk),
    .enable(link_rx_valid | !rst_n),
    .test_enable(scan_en),
    .clock_out(port_clock)
  );

  always_ff @(posedge port_clock) begin
    port_flit <= link_rx_flit;
  end

  // Tell header flits from data flits
  logic [1:0] flits_left;
  logic keep_data;
  logic [DRS_SLOT_BITS-1:0] data_slot;
  logic header_flit;
  logic data_flit;

  assign header_flit = port_valid & flits_left == 2'd0;
  assign data_flit = port_valid & flits_left != 2'd0;

  // Unpack and classify both slots
  logic [1:0] slot_valid;
  logic [1:0] carries_data;
  logic [1:0][1:0] slot_class;
  logic [1:0][OPCODE_BITS-1:0] slot_opcode;
  logic [1:0][TID_BITS-1:0] slot_tid;
  logic [1:0][NODE_BITS-1:0] slot_node;
  logic [1:0][TXN_BITS-1:0] slot_txn;
  logic [1:0][LINE_BITS-1:0] slot_line;
  logic [1:0] is_snoop;
  logic [1:0] is_ndr;
  logic [1:0] is_drs;
  logic [1:0] is_bad;
  logic data_owner;

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      logic [SLOT_BITS-1:0] bits;

      bits = port_flit[SLOT_BITS*slot +: SLOT_BITS];
      slot_valid[slot] = header_flit & bits[SLOT_VALID_BIT];
      carries_data[slot] = slot_valid[slot] & bits[SLOT_DATA_BIT];
      slot_class[slot] = bits[SLOT_CLASS_LSB +: 2];
      slot_opcode[slot] = bits[HDR_OPCODE_LSB +: OPCODE_BITS];
      slot_tid[slot] = bits[HDR_TID_LSB +: TID_BITS];
      slot_node[slot] = bits[HDR_NODE_LSB +: NODE_BITS];
      slot_txn[slot] = bits[HDR_TXN_LSB +: TXN_BITS];
      slot_line[slot] = bits[HDR_LINE_LSB +: LINE_BITS];
    end
  end

  // The data flits after a header flit belong to its first slot that announces data
  assign data_owner = !carries_data[0];

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      is_snoop[slot] = slot_valid[slot] && slot_class[slot] == CLASS_SNP
                       && (slot_opcode[slot] == SNP_DATA || slot_opcode[slot] == SNP_INV);
      is_ndr[slot] = slot_valid[slot] && slot_class[slot] == CLASS_NDR && slot_opcode[slot] == NDR_WB_DONE;
      is_drs[slot] = carries_data[slot] && data_owner == 1'(slot) && slot_class[slot] == CLASS_DRS
                     && (slot_opcode[slot] == DRS_DATA_S || slot_opcode[slot] == DRS_DATA_E);
      is_bad[slot] = slot_valid[slot] & !is_snoop[slot] & !is_ndr[slot] & !is_drs[slot];
    end
  end

  // Count dropped slots by class for their credits
  logic [1:0] bad_snoops;
  logic [1:0] bad_ndrs;
  logic [1:0] bad_drss;

  always_comb begin
    bad_snoops = '0;
    bad_ndrs = '0;
    bad_drss = '0;
    for (int slot = 0; slot < 2; slot++) begin
      bad_snoops = bad_snoops + 2'(is_bad[slot] && slot_class[slot] == CLASS_SNP);
      bad_ndrs = bad_ndrs + 2'(is_bad[slot] && slot_class[slot] == CLASS_NDR);
      bad_drss = bad_drss + 2'(is_bad[slot] && slot_class[slot] == CLASS_DRS);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bad_opcode <= 1'b0;
      rx_line <= 1'b0;
    end else begin
      bad_opcode <= |is_bad;
      rx_line <= |is_drs;
    end
  end

  // Snoop queue, written for both slots in the decode cycle
  logic [1:0][SNOOP_WIDTH-1:0] snoop_entry;
  logic snoop_pop;
  logic snoop_head_valid;
  logic [SNOOP_WIDTH-1:0] snoop_head;
  logic [BANKS-1:0] snoop_head_bank;
  logic [$clog2(LINK_SNP_CREDITS+1)-1:0] snoop_count_unused;

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      logic [BANKS-1:0] bank_select;

      bank_select = BANKS'(1) << bank_of(slot_line[slot]);
      snoop_entry[slot] = {slot_opcode[slot], slot_node[slot], slot_txn[slot], slot_line[slot][LINE_BITS-1:3], bank_select};
    end
  end

  cpa_fifo_dual #(
    .WIDTH(SNOOP_WIDTH),
    .DEPTH(LINK_SNP_CREDITS)
  ) u_snoop_queue (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push_first(is_snoop[0]),
    .first_data(snoop_entry[0]),
    .push_second(is_snoop[1]),
    .second_data(snoop_entry[1]),
    .pop(snoop_pop),
    .head_valid(snoop_head_valid),
    .head_data(snoop_head),
    .count(snoop_count_unused)
  );

  assign {snp_opcode, snp_node, snp_txn, snp_line, snoop_head_bank} = snoop_head;

  // Steer the head snoop to its bank in the cycle after decode, with no register between
  logic [BANKS-1:0][2:0] snp_bank_credits;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      snp_valid[bank] = snoop_head_valid & snoop_head_bank[bank] & snp_bank_credits[bank] != '0;
    end
  end

  assign snoop_pop = |snp_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snp_bank_credits <= '0;
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        snp_bank_credits[bank] <= snp_bank_credits[bank] + 3'(snp_credit[bank]) - 3'(snp_valid[bank]);
      end
    end
  end

  // Queue completions
  logic ndr_pop;
  logic ndr_head_valid;
  logic [TID_BITS-1:0] ndr_head_tid;
  logic [$clog2(LINK_NDR_CREDITS+1)-1:0] ndr_count_unused;

  cpa_fifo_dual #(
    .WIDTH(TID_BITS),
    .DEPTH(LINK_NDR_CREDITS)
  ) u_ndr_queue (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push_first(is_ndr[0]),
    .first_data(slot_tid[0]),
    .push_second(is_ndr[1]),
    .second_data(slot_tid[1]),
    .pop(ndr_pop),
    .head_valid(ndr_head_valid),
    .head_data(ndr_head_tid),
    .count(ndr_count_unused)
  );

  // DRS slots: header, two beats, and progress flags
  logic drs_arrives;
  logic [OPCODE_BITS-1:0] drs_arriving_opcode;
  logic [TID_BITS-1:0] drs_arriving_tid;
  logic [DRS_SLOT_BITS-1:0] drs_write_slot;
  logic [DRS_SLOT_BITS-1:0] drs_stream_slot;
  logic drs_stream_half;
  logic [DRS_SLOT_BITS-1:0] drs_update_slot;
  logic [DRS_SLOTS-1:0] drs_streamed;
  logic [DRS_SLOTS-1:0][1:0] drs_written;
  logic [DRS_SLOTS-1:0][OPCODE_BITS-1:0] drs_opcode;
  logic [DRS_SLOTS-1:0][TID_BITS-1:0] drs_tid;
  logic [2*DRS_SLOTS-1:0][DATA_BITS-1:0] drs_beat_selected;
  logic [DRS_SLOTS-1:0] drs_used;
  logic [DRS_SLOTS-1:0] drs_dataless;
  logic drs_free;
  logic drs_skip;
  logic data_half;

  assign drs_arrives = |is_drs;
  assign drs_arriving_opcode = is_drs[0] ? slot_opcode[0] : slot_opcode[1];
  assign drs_arriving_tid = is_drs[0] ? slot_tid[0] : slot_tid[1];
  assign data_half = flits_left == 2'd1;

  // Drop the data of a DRS unless its entry is a read that waits for one, because the bank
  // writes beats into the entry's rows before the update that reports them. A read waits from
  // its HOM request until its DRS arrives. A dropped DRS still takes a slot, so that its update
  // reaches the bank in order.
  logic [BANKS-1:0][SLOTS-1:0] link_expected;
  logic drs_keep;

  assign drs_keep = drs_arrives & link_expected[drs_arriving_tid[TID_BITS-1 -: BANK_BITS]][drs_arriving_tid[ENTRY_BITS-1:0]];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_expected <= '0;
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        for (int entry = 0; entry < SLOTS; entry++) begin
          logic header;
          logic arrived;

          header = msg_valid[bank] && msg_entry[bank] == ENTRY_BITS'(entry);
          arrived = drs_keep && drs_arriving_tid == {BANK_BITS'(bank), ENTRY_BITS'(entry)};
          if (header && msg_dest[bank] == DEST_LINK_HOM
              && (msg_opcode[bank] == HOM_RD_SHARED || msg_opcode[bank] == HOM_RD_OWN)) begin
            link_expected[bank][entry] <= 1'b1;
          end else if (arrived || (header && (msg_dest[bank] == DEST_MESH_SNP
                                              || (msg_dest[bank] == DEST_MESH_RSP && msg_opcode[bank] == CMP_WB_GRANT)))) begin
            link_expected[bank][entry] <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flits_left <= 2'd0;
      keep_data <= 1'b0;
      data_slot <= '0;
    end else if (data_flit) begin
      flits_left <= flits_left - 2'd1;
    end else if (header_flit && carries_data != 2'b00) begin
      flits_left <= 2'd2;
      keep_data <= drs_keep;
      data_slot <= drs_write_slot;
    end
  end

  // Write each beat through its own clock gate
  for (genvar slot = 0; slot < DRS_SLOTS; slot++) begin : g_drs_slot
    for (genvar half = 0; half < 2; half++) begin : g_half
      logic beat_clock;
      logic [DATA_BITS-1:0] beat;
      logic beat_select;

      cpa_clock_gate u_gate (
        .clk(clk),
        .enable((data_flit && keep_data && data_slot == DRS_SLOT_BITS'(slot) && data_half == 1'(half)) || !rst_n),
        .test_enable(scan_en),
        .clock_out(beat_clock)
      );

      always_ff @(posedge beat_clock) begin
        beat <= port_flit;
      end

      assign beat_select = drs_stream_slot == DRS_SLOT_BITS'(slot) && drs_stream_half == 1'(half);
      assign drs_beat_selected[2*slot + half] = beat & {DATA_BITS{beat_select}};
    end
  end

  // Track the slots
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drs_write_slot <= '0;
      drs_stream_slot <= '0;
      drs_stream_half <= 1'b0;
      drs_update_slot <= '0;
      drs_streamed <= '0;
      drs_written <= '0;
      drs_used <= '0;
      drs_dataless <= '0;
    end else begin
      if (drs_arrives) begin
        drs_write_slot <= slot_after(drs_write_slot);
        drs_used[drs_write_slot] <= 1'b1;
        drs_dataless[drs_write_slot] <= !drs_keep;
      end
      if (drs_skip) begin
        drs_streamed[drs_stream_slot] <= 1'b1;
        drs_stream_slot <= slot_after(drs_stream_slot);
      end
      if (data_flit && keep_data) begin
        drs_written[data_slot][data_half] <= 1'b1;
      end
      if (beat_pop) begin
        drs_stream_half <= !drs_stream_half;
        if (drs_stream_half) begin
          drs_streamed[drs_stream_slot] <= 1'b1;
          drs_stream_slot <= slot_after(drs_stream_slot);
        end
      end
      if (drs_free) begin
        drs_streamed[drs_update_slot] <= 1'b0;
        drs_written[drs_update_slot] <= 2'b00;
        drs_used[drs_update_slot] <= 1'b0;
        drs_dataless[drs_update_slot] <= 1'b0;
        drs_update_slot <= slot_after(drs_update_slot);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (drs_arrives) begin
      drs_opcode[drs_write_slot] <= drs_arriving_opcode;
      drs_tid[drs_write_slot] <= drs_arriving_tid;
    end
  end

  // Pass over a DRS without data, and offer the next beat to the crossbar
  assign drs_skip = drs_used[drs_stream_slot] & drs_dataless[drs_stream_slot] & !drs_streamed[drs_stream_slot];

  assign beat_valid = drs_written[drs_stream_slot][drs_stream_half] & !drs_streamed[drs_stream_slot];
  assign beat_tid = drs_tid[drs_stream_slot];
  assign beat_half = drs_stream_half;

  always_comb begin
    beat_data = '0;
    for (int index = 0; index < 2 * DRS_SLOTS; index++) begin
      beat_data = beat_data | drs_beat_selected[index];
    end
  end

  // Move a streamed DRS to the completion queue, which frees its slot and credit at once
  logic drs_ready;
  logic done_valid;
  logic done_pop;
  logic [OPCODE_BITS+TID_BITS-1:0] done_head;
  logic [$clog2(DRS_SLOTS+1)-1:0] done_count;

  assign drs_ready = drs_streamed[drs_update_slot];
  assign drs_free = drs_ready && done_count != ($clog2(DRS_SLOTS+1))'(DRS_SLOTS);

  cpa_fifo #(
    .WIDTH(OPCODE_BITS + TID_BITS),
    .DEPTH(DRS_SLOTS)
  ) u_drs_done_queue (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(drs_free),
    .push_data({drs_opcode[drs_update_slot], drs_tid[drs_update_slot]}),
    .pop(done_pop),
    .head_valid(done_valid),
    .head_data(done_head),
    .count(done_count)
  );

  // Send one update a cycle to mesh ingress, alternating when both kinds wait
  logic [UPDATE_CREDIT_BITS-1:0] update_credits;
  logic update_room;
  logic prefer_ndr;
  logic send_drs;
  logic send_ndr;

  assign update_room = update_credits != '0;
  assign send_drs = update_room & done_valid & (!ndr_head_valid | !prefer_ndr);
  assign send_ndr = update_room & ndr_head_valid & !send_drs;
  assign done_pop = send_drs;
  assign ndr_pop = send_ndr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_credits <= UPDATE_CREDIT_BITS'(UPDATE_QUEUE_DEPTH);
      prefer_ndr <= 1'b0;
      link_update_valid <= 1'b0;
    end else begin
      update_credits <= update_credits + UPDATE_CREDIT_BITS'(link_update_credit) - UPDATE_CREDIT_BITS'(send_drs | send_ndr);
      if (done_valid && ndr_head_valid && update_room) begin
        prefer_ndr <= !prefer_ndr;
      end
      link_update_valid <= send_drs | send_ndr;
    end
  end

  always_ff @(posedge clk) begin
    if (send_drs) begin
      {link_update_opcode, link_update_tid} <= done_head;
      link_update_source <= SOURCE_LINK_DRS;
    end else begin
      link_update_tid <= ndr_head_tid;
      link_update_source <= SOURCE_LINK_NDR;
      link_update_opcode <= NDR_WB_DONE;
    end
  end

  // Return credits one a cycle per class, a freed place in the cycle it frees,
  // snoop credits only while enabled
  logic [3:0] snp_owed;
  logic [3:0] ndr_owed;
  logic [3:0] drs_owed;
  logic [1:0] snp_freed;
  logic [1:0] ndr_freed;
  logic [1:0] drs_freed;
  logic snp_return;
  logic ndr_return;
  logic drs_return;

  assign snp_freed = 2'(snoop_pop) + bad_snoops;
  assign ndr_freed = 2'(ndr_pop) + bad_ndrs;
  assign drs_freed = 2'(drs_free) + bad_drss;
  assign snp_return = rst_n & enable & (snp_owed != '0 || snp_freed != '0);
  assign ndr_return = rst_n & (ndr_owed != '0 || ndr_freed != '0);
  assign drs_return = rst_n & (drs_owed != '0 || drs_freed != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snp_owed <= 4'(LINK_SNP_CREDITS);
      ndr_owed <= 4'(LINK_NDR_CREDITS);
      drs_owed <= 4'(LINK_DRS_CREDITS);
    end else begin
      snp_owed <= snp_owed + 4'(snp_freed) - 4'(snp_return);
      ndr_owed <= ndr_owed + 4'(ndr_freed) - 4'(ndr_return);
      drs_owed <= drs_owed + 4'(drs_freed) - 4'(drs_return);
    end
  end

  // Reset the credit outputs with the port, so they stay low for the whole reset.
  // HOM credits are never given.
  logic snp_credit_out;
  logic ndr_credit_out;
  logic drs_credit_out;

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      snp_credit_out <= 1'b0;
      ndr_credit_out <= 1'b0;
      drs_credit_out <= 1'b0;
    end else begin
      snp_credit_out <= snp_return;
      ndr_credit_out <= ndr_return;
      drs_credit_out <= drs_return;
    end
  end

  assign link_rx_credit = {drs_credit_out, ndr_credit_out, 1'b0, snp_credit_out};

endmodule
