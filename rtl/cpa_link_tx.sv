// Link transmit orderer

module cpa_link_tx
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
  output logic [BANKS-1:0] hom_msg_credit,
  output logic [BANKS-1:0] hom_read_credit,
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
  localparam int LOW_BITS = LINE_BITS - MATCH_BITS;
  localparam int HOM_WIDTH = OPCODE_BITS + ENTRY_BITS + NODE_BITS + TXN_BITS + MATCH_BITS;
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

  // Queue each bank's reads and its other HOM messages apart, oldest at place 0
  localparam int READ_PLACES = BANK_HOM_READ_SLOTS;
  localparam int OTHER_PLACES = BANK_HOM_SLOTS - BANK_HOM_READ_SLOTS;
  localparam int QUEUES = 2 * BANKS;
  localparam int MAX_PLACES = OTHER_PLACES > READ_PLACES ? OTHER_PLACES : READ_PLACES;

  // Messages of one line keep their order across a bank's two queues. The check compares an
  // XOR fold of the line address above the bank hash into ORDER_BITS bits, so that lines a power
  // of two apart seldom match. A false match only holds a message back until the older one has
  // left. A queued message keeps the fold in place of the low ORDER_BITS line bits, which are
  // restored when it is sent.
  localparam int ORDER_BITS = 8;
  localparam int FOLDS = (MATCH_BITS + ORDER_BITS - 1) / ORDER_BITS;
  localparam int FOLD_WIDTH = FOLDS * ORDER_BITS;

  function automatic logic [ORDER_BITS-1:0] order_fold(input logic [MATCH_BITS-1:0] match_line);
    logic [FOLD_WIDTH-1:0] padded;
    logic [ORDER_BITS-1:0] fold;
    padded = FOLD_WIDTH'(match_line);
    fold = '0;
    for (int part = 0; part < FOLDS; part++) begin
      fold = fold ^ padded[ORDER_BITS*part +: ORDER_BITS];
    end
    return fold;
  endfunction

  // Fold each bank's arriving line
  logic [BANKS-1:0][ORDER_BITS-1:0] arriving_order;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      arriving_order[bank] = order_fold(msg_line[bank][LINE_BITS-1:LOW_BITS]);
    end
  end

  logic [QUEUES-1:0] queue_push;
  logic [QUEUES-1:0] queue_pop;
  logic [QUEUES-1:0] queue_valid;
  logic [QUEUES-1:0][HOM_WIDTH-1:0] queue_head;
  logic [QUEUES-1:0][ACK_COUNT_BITS-1:0] queue_acks;
  logic [QUEUES-1:0] queue_data;
  logic [BANKS-1:0] hom_data_queued;
  logic [BANKS-1:0] hom_is_read;
  logic [QUEUES-1:0][MAX_PLACES-1:0][ORDER_BITS-1:0] queue_order;
  logic [QUEUES-1:0][MAX_PLACES-1:0] queue_live;
  logic [QUEUES-1:0] queue_free_to_go;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      hom_is_read[bank] = msg_opcode[bank] == HOM_RD_SHARED || msg_opcode[bank] == HOM_RD_OWN;
      queue_push[bank] = hom_push[bank] && !hom_is_read[bank];
      queue_push[BANKS + bank] = hom_push[bank] && hom_is_read[bank];
    end
  end

  for (genvar queue = 0; queue < QUEUES; queue++) begin : g_queue
    localparam int PLACES = queue < BANKS ? OTHER_PLACES : READ_PLACES;
    localparam int COUNT_BITS = $clog2(PLACES + 1);
    localparam int BANK = queue % BANKS;
    localparam int PARTNER = queue < BANKS ? queue + BANKS : queue - BANKS;
    localparam int PARTNER_PLACES = queue < BANKS ? READ_PLACES : OTHER_PLACES;
    logic [PLACES-1:0][HOM_WIDTH-1:0] message;
    logic [PLACES-1:0][ACK_COUNT_BITS-1:0] acks;
    logic [PLACES-1:0][PARTNER_PLACES-1:0] ahead;
    logic [COUNT_BITS-1:0] count;
    logic [COUNT_BITS-1:0] position;
    logic [HOM_WIDTH-1:0] arriving;
    logic [PARTNER_PLACES-1:0] arriving_ahead;
    logic [PLACES-1:0] is_data;

    // Mark the places of the other queue that hold an older message of the same line. The marks
    // move down with that queue's places as it pops.
    always_comb begin
      for (int other = 0; other < PARTNER_PLACES; other++) begin
        arriving_ahead[other] = queue_live[PARTNER][other]
                             && queue_order[PARTNER][other] == arriving_order[BANK];
      end
    end

    function automatic logic [PARTNER_PLACES-1:0] follow(input logic [PARTNER_PLACES-1:0] marks, input logic partner_pop);
      return partner_pop ? marks >> 1 : marks;
    endfunction

    // Queue the line without its low bits, which follow from the bank and the rest of the line
    assign arriving = {msg_opcode[BANK], msg_entry[BANK], msg_node[BANK], msg_txn[BANK],
                       msg_line[BANK][LINE_BITS-1:LOW_BITS+ORDER_BITS], arriving_order[BANK]};
    assign position = count - COUNT_BITS'(queue_pop[queue]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count <= '0;
      end else begin
        count <= position + COUNT_BITS'(queue_push[queue]);
      end
    end

    for (genvar place = 0; place < PLACES; place++) begin : g_place
      logic written;
      logic moved;
      logic place_clock;
      logic [HOM_WIDTH-1:0] stored;
      logic [ACK_COUNT_BITS-1:0] counted;

      assign written = queue_push[queue] && position == COUNT_BITS'(place);
      assign moved = queue_pop[queue] && place + 1 < PLACES;

      cpa_clock_gate u_gate (
        .clk(clk),
        .enable(written || moved || !rst_n),
        .test_enable(scan_en),
        .clock_out(place_clock)
      );

      always_ff @(posedge place_clock) begin
        stored <= written ? arriving : message[(place + 1) % PLACES];
      end

      assign message[place] = stored;

      always_comb begin
        counted = acks[place] > ACK_COUNT_BITS'(ack_send_count) ? acks[place] - ACK_COUNT_BITS'(ack_send_count) : '0;
      end

      always_ff @(posedge clk) begin
        if (written) begin
          acks[place] <= ack_count_next;
          ahead[place] <= follow(arriving_ahead, queue_pop[PARTNER]);
        end else if (queue_pop[queue]) begin
          if (place + 1 < PLACES) begin
            acks[place] <= acks[(place + 1) % PLACES] > ACK_COUNT_BITS'(ack_send_count)
                         ? acks[(place + 1) % PLACES] - ACK_COUNT_BITS'(ack_send_count) : '0;
            ahead[place] <= follow(ahead[(place + 1) % PLACES], queue_pop[PARTNER]);
          end
        end else begin
          acks[place] <= counted;
          ahead[place] <= follow(ahead[place], queue_pop[PARTNER]);
        end
      end

      assign is_data[place] = COUNT_BITS'(place) < count
                            && (message[place][HOM_WIDTH-1 -: OPCODE_BITS] == HOM_WB
                             || message[place][HOM_WIDTH-1 -: OPCODE_BITS] == HOM_RSP_I_WB
                             || message[place][HOM_WIDTH-1 -: OPCODE_BITS] == HOM_RSP_S_WB);
    end

    for (genvar place = 0; place < MAX_PLACES; place++) begin : g_live
      if (place < PLACES) begin : g_real
        assign queue_live[queue][place] = COUNT_BITS'(place) < count;
        assign queue_order[queue][place] = message[place][ORDER_BITS-1:0];
      end else begin : g_none
        assign queue_live[queue][place] = 1'b0;
        assign queue_order[queue][place] = '0;
      end
    end

    assign queue_free_to_go[queue] = ahead[0] == '0;
    assign queue_valid[queue] = count != '0;
    assign queue_head[queue] = message[0];
    assign queue_acks[queue] = acks[0];
    assign queue_data[queue] = queue_valid[queue] && is_data[0];
    if (queue < BANKS) begin : g_other
      assign hom_data_queued[queue] = is_data != '0;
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

  // Count HOM credits from the first cycle after the pin reset
  logic hom_credit_in;
  logic [7:0] hom_credits;
  logic [1:0] hom_sent;

  // Only HOM is sent, so the other classes' credits are not counted
  // verilator lint_off UNUSEDSIGNAL
  logic [3:0] credit_pulses;
  // verilator lint_on UNUSEDSIGNAL

  assign credit_pulses = link_tx_credit;

  always_ff @(posedge clk) begin
    if (!credit_rst_n) begin
      hom_credit_in <= 1'b0;
      hom_credits <= '0;
    end else begin
      hom_credit_in <= credit_pulses[CLASS_HOM];
      hom_credits <= hom_credits + 8'(hom_credit_in) - 8'(hom_sent);
    end
  end

  // Decide which queue heads may leave in this header flit
  logic header_turn;
  logic line_coming;
  logic header_open;
  logic [1:0] ack_offer;
  logic [QUEUES-1:0] eligible;
  logic [QUEUES-1:0] with_line;
  logic [QUEUES-1:0] turn_mask;
  logic [QUEUES-1:0] first_pick;
  logic [QUEUES-1:0] second_pick;

  assign header_turn = data_flits_left == 2'd0;

  // While a granted line is on its way, or a queued data message waits for its line, hold the
  // header flit for it, so that the waiting messages ride in its spare slot
  assign line_coming = lines_held != '0 && !line_ready[line_head];
  assign header_open = header_turn & !line_coming & !(lines_held == '0 && hom_data_queued != '0);
  assign ack_offer = ack_count >= ACK_COUNT_BITS'(2) ? 2'd2 : 2'(ack_count);

  always_comb begin
    for (int queue = 0; queue < QUEUES; queue++) begin
      logic [ENTRY_BITS-1:0] entry;
      entry = queue_head[queue][HOM_WIDTH-OPCODE_BITS-1 -: ENTRY_BITS];
      with_line[queue] = line_ready[line_head] && line_bank[line_head] == BANK_BITS'(queue % BANKS)
                       && line_entry[line_head] == entry;
      eligible[queue] = header_open & queue_valid[queue] & queue_free_to_go[queue] & queue_acks[queue] <= ACK_COUNT_BITS'(ack_offer)
                      & (!queue_data[queue] | with_line[queue]);
    end
  end

  function automatic logic [QUEUES-1:0] lowest(input logic [QUEUES-1:0] request);
    return request & (~request + QUEUES'(1));
  endfunction

  function automatic logic [QUEUES-1:0] next_in_turn(input logic [QUEUES-1:0] request, input logic [QUEUES-1:0] mask);
    return (request & mask) != '0 ? lowest(request & mask) : lowest(request);
  endfunction

  // The line's message first, then a read, then any other message without data
  logic [QUEUES-1:0] data_ready;
  logic [QUEUES-1:0] plain;
  logic [QUEUES-1:0] reads;

  assign data_ready = eligible & queue_data;
  assign plain = eligible & ~queue_data;
  assign reads = plain & {{BANKS{1'b1}}, {BANKS{1'b0}}};

  always_comb begin
    first_pick = '0;
    second_pick = '0;
    if (hom_credits != '0) begin
      if (data_ready != '0) begin
        first_pick = next_in_turn(data_ready, turn_mask);
      end else if (reads != '0) begin
        first_pick = next_in_turn(reads, turn_mask);
      end else begin
        first_pick = next_in_turn(plain, turn_mask);
      end
      if (hom_credits >= 8'd2) begin
        second_pick = next_in_turn(reads & ~first_pick, turn_mask);
      end
    end
  end

  assign queue_pop = first_pick | second_pick;
  assign hom_sent = 2'(first_pick != '0) + 2'(second_pick != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn_mask <= '1;
    end else if (second_pick != '0) begin
      turn_mask <= ~((second_pick << 1) - QUEUES'(1));
    end else if (first_pick != '0) begin
      turn_mask <= ~((first_pick << 1) - QUEUES'(1));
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
    for (int queue = 0; queue < QUEUES; queue++) begin
      slot_message[0] = slot_message[0] | (queue_head[queue] & {HOM_WIDTH{first_pick[queue]}});
      slot_bank[0] = slot_bank[0] | (BANK_BITS'(queue % BANKS) & {BANK_BITS{first_pick[queue]}});
      slot_data[0] = slot_data[0] | (queue_data[queue] & first_pick[queue]);
    end
    for (int queue = BANKS; queue < QUEUES; queue++) begin
      slot_message[1] = slot_message[1] | (queue_head[queue] & {HOM_WIDTH{second_pick[queue]}});
      slot_bank[1] = slot_bank[1] | (BANK_BITS'(queue % BANKS) & {BANK_BITS{second_pick[queue]}});
    end
  end

  assign slot_valid[0] = first_pick != '0;
  assign slot_valid[1] = second_pick != '0;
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
      logic [MATCH_BITS-1:0] match_line;
      logic [LINE_BITS-1:0] line;
      logic [HDR_BITS-1:0] header;
      logic [SLOT_BITS-1:0] bits;

      // Restore the line bits that the fold stands in for
      {opcode, entry, node, txn, match_line} = slot_message[slot];
      match_line[ORDER_BITS-1:0] = order_fold(match_line);
      line = {match_line, line_low_bits(slot_bank[slot], match_line)};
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

  // Give the banks their places back one a cycle, marking those of reads
  logic [BANKS-1:0][HOM_COUNT_BITS-1:0] other_owed;
  logic [BANKS-1:0][HOM_COUNT_BITS-1:0] read_owed;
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
      other_owed <= {BANKS{HOM_COUNT_BITS'(BANK_HOM_SLOTS)}};
      read_owed <= '0;
      ack_owed <= {BANKS{SLOT_COUNT_BITS'(BANK_MSG_SLOTS)}};
      hom_msg_credit <= '0;
      hom_read_credit <= '0;
      ack_msg_credit <= '0;
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        logic give_read;
        logic give_other;
        logic [HOM_COUNT_BITS-1:0] reads_due;
        logic [HOM_COUNT_BITS-1:0] others_due;
        reads_due = read_owed[bank] + HOM_COUNT_BITS'(queue_pop[BANKS + bank]);
        others_due = other_owed[bank] + HOM_COUNT_BITS'(queue_pop[bank]);
        give_read = reads_due != '0;
        give_other = !give_read && others_due != '0;
        hom_msg_credit[bank] <= give_read || give_other;
        hom_read_credit[bank] <= give_read;
        read_owed[bank] <= reads_due - HOM_COUNT_BITS'(give_read);
        other_owed[bank] <= others_due - HOM_COUNT_BITS'(give_other);
        ack_msg_credit[bank] <= ack_owed[bank] != '0 || acks_freed[bank] != '0;
        ack_owed[bank] <= ack_owed[bank] + SLOT_COUNT_BITS'(acks_freed[bank])
                          - SLOT_COUNT_BITS'(ack_owed[bank] != '0 || acks_freed[bank] != '0);
      end
    end
  end

endmodule
