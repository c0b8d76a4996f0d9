// Link transmit orderer

module cpa_link_tx
  import cpa_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic port_rst_n,
  input  logic scan_en,

  // Headers from the banks
  input  logic [BANKS-1:0] msg_valid,
  input  logic [BANKS-1:0][1:0] msg_dest,
  input  logic [BANKS-1:0][OPCODE_BITS-1:0] msg_opcode,
  input  logic [BANKS-1:0][ENTRY_BITS-1:0] msg_entry,
  input  logic [BANKS-1:0][NODE_BITS-1:0] msg_node,
  input  logic [BANKS-1:0][TXN_BITS-1:0] msg_txn,
  input  logic [BANKS-1:0][LINE_BITS-1:0] msg_line,
  output logic [BANKS-1:0] hom_msg_credit,
  output logic [BANKS-1:0] ack_msg_credit,

  // Lines from the crossbar
  input  logic stream_valid,
  input  logic [BANK_BITS-1:0] stream_bank,
  input  logic [ENTRY_BITS-1:0] stream_entry,
  input  logic stream_half,
  input  logic [DATA_BITS-1:0] stream_data,
  output logic line_room,
  input  logic line_reserve,

  // Link layer
  output logic link_tx_valid,
  output logic [FLIT_BITS-1:0] link_tx_flit,
  input  logic [3:0] link_tx_credit,

  output logic tx_line
);

  localparam int ACK_DEPTH = BANKS * BANK_MSG_SLOTS;
  localparam int ACK_INDEX_BITS = $clog2(ACK_DEPTH);
  localparam int ACK_COUNT_BITS = $clog2(ACK_DEPTH + 1);
  localparam int HOM_WIDTH = OPCODE_BITS + ENTRY_BITS + NODE_BITS + TXN_BITS + LINE_BITS;
  localparam int SLOT_COUNT_BITS = $clog2(BANK_MSG_SLOTS + 1);
  localparam int HOM_COUNT_BITS = $clog2(BANK_HOM_SLOTS + 1);
  localparam int LINE_SLOTS = 2;

  // Split the bank headers by destination
  logic [BANKS-1:0] hom_push;
  logic [BANKS-1:0] ack_push;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      hom_push[bank] = msg_valid[bank] && msg_dest[bank] == DEST_LINK_HOM;
      ack_push[bank] = msg_valid[bank] && msg_dest[bank] == DEST_LINK_ACK;
    end
  end

  // Acknowledgement queue, shared by all banks and kept in arrival order
  logic [ACK_DEPTH-1:0][TID_BITS-1:0] ack_first_selected;
  logic [ACK_DEPTH-1:0][TID_BITS-1:0] ack_second_selected;
  logic [ACK_INDEX_BITS-1:0] ack_write_index;
  logic [ACK_INDEX_BITS-1:0] ack_read_index;
  logic [ACK_COUNT_BITS-1:0] ack_count;
  logic [ACK_COUNT_BITS-1:0] ack_count_next;
  logic [BANKS-1:0][3:0] ack_rank;
  logic [3:0] ack_arrivals;
  logic [1:0] ack_send_count;

  // Rank the arriving acknowledgements by bank number
  always_comb begin
    ack_arrivals = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      ack_rank[bank] = ack_arrivals;
      ack_arrivals = ack_arrivals + 4'(ack_push[bank]);
    end
  end

  for (genvar index = 0; index < ACK_DEPTH; index++) begin : g_ack
    logic [ACK_INDEX_BITS-1:0] offset;
    logic [BANKS-1:0] writer;
    logic [TID_BITS-1:0] write_tid;
    logic entry_clock;
    logic [TID_BITS-1:0] stored_tid;

    assign offset = ACK_INDEX_BITS'(index) - ack_write_index;

    always_comb begin
      write_tid = '0;
      for (int bank = 0; bank < BANKS; bank++) begin
        writer[bank] = ack_push[bank] && ACK_INDEX_BITS'(ack_rank[bank]) == offset;
        write_tid = write_tid | ({BANK_BITS'(bank), msg_entry[bank]} & {TID_BITS{writer[bank]}});
      end
    end

    cpa_clock_gate u_gate (
      .clk(clk),
      .enable(writer != '0 || !rst_n),
      .test_enable(scan_en),
      .clock_out(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored_tid <= write_tid;
    end

    assign ack_first_selected[index] = stored_tid & {TID_BITS{ack_read_index == ACK_INDEX_BITS'(index)}};
    assign ack_second_selected[index] = stored_tid & {TID_BITS{ack_read_index + ACK_INDEX_BITS'(1) == ACK_INDEX_BITS'(index)}};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_write_index <= '0;
      ack_read_index <= '0;
      ack_count <= '0;
    end else begin
      ack_write_index <= ack_write_index + ACK_INDEX_BITS'(ack_arrivals);
      ack_read_index <= ack_read_index + ACK_INDEX_BITS'(ack_send_count);
      ack_count <= ack_count_next;
    end
  end

  assign ack_count_next = ack_count + ACK_COUNT_BITS'(ack_arrivals) - ACK_COUNT_BITS'(ack_send_count);

  // Queue HOM messages per bank, oldest at place 0, so that the two oldest can leave together
  logic [BANKS-1:0][1:0] hom_pops;
  logic [BANKS-1:0] hom_valid;
  logic [BANKS-1:0] hom_next_valid;
  logic [BANKS-1:0][HOM_WIDTH-1:0] hom_head;
  logic [BANKS-1:0][HOM_WIDTH-1:0] hom_next;
  logic [BANKS-1:0][HOM_COUNT_BITS-1:0] hom_count;
  logic [BANKS-1:0][HOM_COUNT_BITS-1:0] hom_position;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_hom
    logic [BANK_HOM_SLOTS-1:0][HOM_WIDTH-1:0] message;
    logic [HOM_WIDTH-1:0] arriving;

    assign arriving = {msg_opcode[bank], msg_entry[bank], msg_node[bank], msg_txn[bank], msg_line[bank]};
    assign hom_position[bank] = hom_count[bank] - HOM_COUNT_BITS'(hom_pops[bank]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        hom_count[bank] <= '0;
      end else begin
        hom_count[bank] <= hom_position[bank] + HOM_COUNT_BITS'(hom_push[bank]);
      end
    end

    for (genvar place = 0; place < BANK_HOM_SLOTS; place++) begin : g_place
      logic written;
      logic moved;
      logic place_clock;
      logic [HOM_WIDTH-1:0] next_message;

      assign written = hom_push[bank] && hom_position[bank] == HOM_COUNT_BITS'(place);
      assign moved = hom_pops[bank] != 2'd0;

      always_comb begin
        next_message = arriving;
        if (!written) begin
          if (place + 1 < BANK_HOM_SLOTS && hom_pops[bank] == 2'd1) begin
            next_message = message[(place + 1) % BANK_HOM_SLOTS];
          end
          if (place + 2 < BANK_HOM_SLOTS && hom_pops[bank] == 2'd2) begin
            next_message = message[(place + 2) % BANK_HOM_SLOTS];
          end
        end
      end

      cpa_clock_gate u_gate (
        .clk(clk),
        .enable(written || moved || !rst_n),
        .test_enable(scan_en),
        .clock_out(place_clock)
      );

      always_ff @(posedge place_clock) begin
        message[place] <= next_message;
      end
    end

    assign hom_valid[bank] = hom_count[bank] != '0;
    assign hom_next_valid[bank] = hom_count[bank] > HOM_COUNT_BITS'(1);
    assign hom_head[bank] = message[0];
    assign hom_next[bank] = message[1];
  end

  // Count, beside each queued HOM message, the acknowledgements still queued ahead of it
  logic [BANKS-1:0][BANK_HOM_SLOTS-1:0][ACK_COUNT_BITS-1:0] acks_ahead;
  logic [BANKS-1:0][BANK_HOM_SLOTS-1:0][ACK_COUNT_BITS-1:0] acks_ahead_next;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      logic [BANK_HOM_SLOTS-1:0][ACK_COUNT_BITS-1:0] counted;

      for (int place = 0; place < BANK_HOM_SLOTS; place++) begin
        if (acks_ahead[bank][place] > ACK_COUNT_BITS'(ack_send_count)) begin
          counted[place] = acks_ahead[bank][place] - ACK_COUNT_BITS'(ack_send_count);
        end else begin
          counted[place] = '0;
        end
      end
      for (int place = 0; place < BANK_HOM_SLOTS; place++) begin
        acks_ahead_next[bank][place] = counted[place];
        if (place + 1 < BANK_HOM_SLOTS && hom_pops[bank] == 2'd1) begin
          acks_ahead_next[bank][place] = counted[(place + 1) % BANK_HOM_SLOTS];
        end
        if (place + 2 < BANK_HOM_SLOTS && hom_pops[bank] == 2'd2) begin
          acks_ahead_next[bank][place] = counted[(place + 2) % BANK_HOM_SLOTS];
        end
        if (hom_push[bank] && hom_position[bank] == HOM_COUNT_BITS'(place)) begin
          acks_ahead_next[bank][place] = ack_count_next;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acks_ahead <= '0;
    end else begin
      acks_ahead <= acks_ahead_next;
    end
  end

  // Line buffer, filled in grant order
  logic [1:0] data_flits_left;
  logic data_slot;
  logic [LINE_SLOTS-1:0] line_ready;
  logic [LINE_SLOTS-1:0][BANK_BITS-1:0] line_bank;
  logic [LINE_SLOTS-1:0][ENTRY_BITS-1:0] line_entry;
  logic [2*LINE_SLOTS-1:0][DATA_BITS-1:0] line_beat_selected;
  logic [DATA_BITS-1:0] data_beat;
  logic [1:0] lines_held;
  logic line_fill;
  logic line_head;
  logic line_taken;

  assign line_room = lines_held != 2'(LINE_SLOTS);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_ready <= '0;
      lines_held <= '0;
      line_fill <= 1'b0;
      line_head <= 1'b0;
    end else begin
      lines_held <= lines_held + 2'(line_reserve) - 2'(line_taken);
      if (stream_valid && !stream_half) begin
        line_ready[line_fill] <= 1'b1;
      end
      if (stream_valid && stream_half) begin
        line_fill <= !line_fill;
      end
      if (line_taken) begin
        line_ready[line_head] <= 1'b0;
        line_head <= !line_head;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stream_valid && !stream_half) begin
      line_bank[line_fill] <= stream_bank;
      line_entry[line_fill] <= stream_entry;
    end
  end

  for (genvar slot = 0; slot < LINE_SLOTS; slot++) begin : g_line
    for (genvar half = 0; half < 2; half++) begin : g_half
      logic beat_clock;
      logic [DATA_BITS-1:0] beat;
      logic beat_select;

      cpa_clock_gate u_gate (
        .clk(clk),
        .enable((stream_valid && line_fill == 1'(slot) && stream_half == 1'(half)) || !rst_n),
        .test_enable(scan_en),
        .clock_out(beat_clock)
      );

      always_ff @(posedge beat_clock) begin
        beat <= stream_data;
      end

      assign beat_select = data_slot == 1'(slot) && (data_flits_left == 2'd1) == 1'(half);
      assign line_beat_selected[2*slot + half] = beat & {DATA_BITS{beat_select}};
    end
  end

  // Count HOM credits from the first cycle after the port reset
  logic hom_credit_in;
  logic [7:0] hom_credits;
  logic [1:0] hom_sent;

  // Only HOM is sent, so the other classes' credits are not counted
  // verilator lint_off UNUSEDSIGNAL
  logic [3:0] credit_pulses;
  // verilator lint_on UNUSEDSIGNAL

  assign credit_pulses = link_tx_credit;

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      hom_credit_in <= 1'b0;
      hom_credits <= '0;
    end else begin
      hom_credit_in <= credit_pulses[CLASS_HOM];
      hom_credits <= hom_credits + 8'(hom_credit_in) - 8'(hom_sent);
    end
  end

  // Decide which HOM heads may leave in this header flit
  logic header_turn;
  logic line_coming;
  logic header_open;
  logic [1:0] ack_offer;
  logic [BANKS-1:0] eligible;
  logic [BANKS-1:0] carries_data;

  assign header_turn = data_flits_left == 2'd0;

  // While a granted line is on its way, hold the header flit for it, so that the waiting
  // messages ride in its spare slot instead of taking a flit of their own
  assign line_coming = lines_held != '0 && !line_ready[line_head];
  assign header_open = header_turn & !line_coming;
  assign ack_offer = ack_count >= ACK_COUNT_BITS'(2) ? 2'd2 : 2'(ack_count);

  logic [BANKS-1:0] next_data;
  logic [BANKS-1:0] follows;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      logic [OPCODE_BITS-1:0] opcode;
      logic [ENTRY_BITS-1:0] entry;
      logic [OPCODE_BITS-1:0] next_opcode;
      logic [ENTRY_BITS-1:0] next_entry;
      logic line_here;
      logic line_there;
      logic next_line_there;

      opcode = hom_head[bank][HOM_WIDTH-1 -: OPCODE_BITS];
      entry = hom_head[bank][HOM_WIDTH-OPCODE_BITS-1 -: ENTRY_BITS];
      next_opcode = hom_next[bank][HOM_WIDTH-1 -: OPCODE_BITS];
      next_entry = hom_next[bank][HOM_WIDTH-OPCODE_BITS-1 -: ENTRY_BITS];
      carries_data[bank] = opcode == HOM_WB || opcode == HOM_RSP_I_WB || opcode == HOM_RSP_S_WB;
      next_data[bank] = next_opcode == HOM_WB || next_opcode == HOM_RSP_I_WB || next_opcode == HOM_RSP_S_WB;
      line_here = line_ready[line_head] && line_bank[line_head] == BANK_BITS'(bank);
      line_there = line_here && line_entry[line_head] == entry;
      next_line_there = line_here && line_entry[line_head] == next_entry;
      eligible[bank] = header_open & hom_valid[bank] & acks_ahead[bank][0] <= ACK_COUNT_BITS'(ack_offer)
                     & (!carries_data[bank] | line_there);
      follows[bank] = eligible[bank] & hom_next_valid[bank] & acks_ahead[bank][1] <= ACK_COUNT_BITS'(ack_offer)
                    & (!next_data[bank] | (!carries_data[bank] & next_line_there));
    end
  end

  // Pick up to two messages, one a slot, the buffered line's header first. The second slot may
  // take the next message of the same bank, so that a read queued just ahead of a writeback
  // rides in the writeback's header flit instead of taking a flit of its own.
  logic [BANKS-1:0] turn_mask;
  logic [BANKS-1:0] line_first;
  logic [BANKS-1:0] line_second;
  logic [BANKS-1:0] first_pick;
  logic [BANKS-1:0] second_pick;
  logic [BANKS-1:0] second_request;
  logic same_bank;

  function automatic logic [BANKS-1:0] lowest(input logic [BANKS-1:0] request);
    return request & (~request + BANKS'(1));
  endfunction

  function automatic logic [BANKS-1:0] next_in_turn(input logic [BANKS-1:0] request, input logic [BANKS-1:0] mask);
    return (request & mask) != '0 ? lowest(request & mask) : lowest(request);
  endfunction

  assign line_first = eligible & carries_data;
  assign line_second = follows & next_data;

  always_comb begin
    first_pick = '0;
    if (hom_credits != '0) begin
      if (line_second != '0) begin
        first_pick = line_second;
      end else if (line_first != '0) begin
        first_pick = line_first;
      end else begin
        first_pick = next_in_turn(eligible, turn_mask);
      end
    end
  end

  assign second_request = line_second != '0 ? '0 : eligible & ~first_pick;
  assign second_pick = first_pick != '0 && hom_credits >= 8'd2 ? next_in_turn(second_request, turn_mask) : '0;
  assign same_bank = (first_pick & follows) != '0 && second_request == '0 && hom_credits >= 8'd2;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      hom_pops[bank] = 2'(first_pick[bank]) + 2'(second_pick[bank]) + 2'(first_pick[bank] & same_bank);
    end
  end

  assign hom_sent = 2'(first_pick != '0) + 2'(second_pick != '0 || same_bank);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn_mask <= '1;
    end else if (second_pick != '0) begin
      turn_mask <= ~((second_pick << 1) - BANKS'(1));
    end else if (first_pick != '0) begin
      turn_mask <= ~((first_pick << 1) - BANKS'(1));
    end
  end

  // Build the two slots
  logic [1:0][HOM_WIDTH-1:0] slot_message;
  logic [1:0][BANK_BITS-1:0] slot_bank;
  logic [1:0] slot_valid;
  logic [1:0] slot_data;
  logic [1:0] slot_ack_valid;
  logic [1:0][TID_BITS-1:0] slot_ack_tid;
  logic [FLIT_BITS-1:0] header_flit;
  logic send_header;
  logic send_data;

  always_comb begin
    slot_message = '0;
    slot_bank = '0;
    slot_data = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      slot_message[0] = slot_message[0] | (hom_head[bank] & {HOM_WIDTH{first_pick[bank]}});
      slot_message[1] = slot_message[1] | (hom_head[bank] & {HOM_WIDTH{second_pick[bank]}})
                      | (hom_next[bank] & {HOM_WIDTH{first_pick[bank] & same_bank}});
      slot_bank[0] = slot_bank[0] | (BANK_BITS'(bank) & {BANK_BITS{first_pick[bank]}});
      slot_bank[1] = slot_bank[1] | (BANK_BITS'(bank) & {BANK_BITS{second_pick[bank] | (first_pick[bank] & same_bank)}});
      slot_data[0] = slot_data[0] | (carries_data[bank] & first_pick[bank]);
      slot_data[1] = slot_data[1] | (carries_data[bank] & second_pick[bank]) | (next_data[bank] & first_pick[bank] & same_bank);
    end
  end

  assign slot_valid[0] = first_pick != '0;
  assign slot_valid[1] = second_pick != '0 || same_bank;
  assign slot_ack_valid[0] = header_open & ack_offer != 2'd0;
  assign slot_ack_valid[1] = header_open & ack_offer == 2'd2;

  always_comb begin
    slot_ack_tid = '0;
    for (int index = 0; index < ACK_DEPTH; index++) begin
      slot_ack_tid[0] = slot_ack_tid[0] | ack_first_selected[index];
      slot_ack_tid[1] = slot_ack_tid[1] | ack_second_selected[index];
    end
  end
  assign ack_send_count = 2'(slot_ack_valid[0]) + 2'(slot_ack_valid[1]);
  assign send_header = slot_valid[0] | slot_ack_valid[0];
  assign line_taken = slot_data[0] | slot_data[1];

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      logic [OPCODE_BITS-1:0] opcode;
      logic [ENTRY_BITS-1:0] entry;
      logic [NODE_BITS-1:0] node;
      logic [TXN_BITS-1:0] txn;
      logic [LINE_BITS-1:0] line;
      logic [HDR_BITS-1:0] header;
      logic [SLOT_BITS-1:0] bits;

      {opcode, entry, node, txn, line} = slot_message[slot];
      header = {opcode, slot_bank[slot], entry, node, txn, line, 24'd0};
      bits = '0;
      bits[SLOT_VALID_BIT] = slot_valid[slot];
      bits[SLOT_CLASS_LSB +: 2] = slot_valid[slot] ? CLASS_HOM : CLASS_SNP;
      bits[SLOT_DATA_BIT] = slot_data[slot];
      bits[SLOT_ACK_VALID_BIT] = slot_ack_valid[slot];
      bits[SLOT_ACK_TID_LSB +: TID_BITS] = slot_ack_valid[slot] ? slot_ack_tid[slot] : TID_BITS'(0);
      bits[HDR_BITS-1:0] = header;
      header_flit[SLOT_BITS*slot +: SLOT_BITS] = bits;
    end
  end

  // Data flits follow in the two cycles right after their header flit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_flits_left <= 2'd0;
      data_slot <= 1'b0;
      tx_line <= 1'b0;
    end else begin
      tx_line <= line_taken;
      if (line_taken) begin
        data_flits_left <= 2'd2;
        data_slot <= line_head;
      end else if (!header_turn) begin
        data_flits_left <= data_flits_left - 2'd1;
      end
    end
  end

  assign send_data = !header_turn;

  always_comb begin
    data_beat = '0;
    for (int index = 0; index < 2 * LINE_SLOTS; index++) begin
      data_beat = data_beat | line_beat_selected[index];
    end
  end

  // Load the port register
  logic flit_clock;

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      link_tx_valid <= 1'b0;
    end else begin
      link_tx_valid <= send_header | send_data;
    end
  end

  cpa_clock_gate u_gate_flit (
    .clk(clk),
    .enable(send_header || send_data || !rst_n),
    .test_enable(scan_en),
    .clock_out(flit_clock)
  );

  always_ff @(posedge flit_clock) begin
    link_tx_flit <= send_data ? data_beat : header_flit;
  end

  // Give the banks their places back one a cycle, a place in the cycle it frees
  logic [BANKS-1:0][HOM_COUNT_BITS-1:0] hom_owed;
  logic [BANKS-1:0][SLOT_COUNT_BITS-1:0] ack_owed;
  logic [BANKS-1:0][1:0] acks_freed;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      acks_freed[bank] = 2'(slot_ack_valid[0] && slot_ack_tid[0][TID_BITS-1 -: BANK_BITS] == BANK_BITS'(bank))
                         + 2'(slot_ack_valid[1] && slot_ack_tid[1][TID_BITS-1 -: BANK_BITS] == BANK_BITS'(bank));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hom_owed <= {BANKS{HOM_COUNT_BITS'(BANK_HOM_SLOTS)}};
      ack_owed <= {BANKS{SLOT_COUNT_BITS'(BANK_MSG_SLOTS)}};
      hom_msg_credit <= '0;
      ack_msg_credit <= '0;
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        hom_msg_credit[bank] <= hom_owed[bank] != '0 || hom_pops[bank] != 2'd0;
        ack_msg_credit[bank] <= ack_owed[bank] != '0 || acks_freed[bank] != '0;
        hom_owed[bank] <= hom_owed[bank] + HOM_COUNT_BITS'(hom_pops[bank])
                          - HOM_COUNT_BITS'(hom_owed[bank] != '0 || hom_pops[bank] != 2'd0);
        ack_owed[bank] <= ack_owed[bank] + SLOT_COUNT_BITS'(acks_freed[bank])
                          - SLOT_COUNT_BITS'(ack_owed[bank] != '0 || acks_freed[bank] != '0);
      end
    end
  end

endmodule
