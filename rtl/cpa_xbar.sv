// Data crossbar

module cpa_xbar
  import cpa_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // Mesh beats from ingress
  input  logic mesh_beat_valid,
  input  logic mesh_beat_drop,
  input  logic [TID_BITS-1:0] mesh_beat_tid,
  input  logic mesh_beat_half,
  input  logic [DATA_BITS-1:0] mesh_beat_data,
  output logic mesh_beat_pop,

  // DRS beats from link receive
  input  logic link_beat_valid,
  input  logic [TID_BITS-1:0] link_beat_tid,
  input  logic link_beat_half,
  input  logic [DATA_BITS-1:0] link_beat_data,
  output logic link_beat_pop,

  // Bank data ports
  output logic [BANKS-1:0] wdat_valid,
  output logic [BANKS-1:0][ENTRY_BITS-1:0] wdat_entry,
  output logic [BANKS-1:0] wdat_half,
  output logic [BANKS-1:0][DATA_BITS-1:0] wdat_data,
  input  logic [BANKS-1:0] wdat_credit,
  input  logic [BANKS-1:0][1:0] rdat_request,
  output logic [BANKS-1:0][1:0] rdat_grant,
  input  logic [BANKS-1:0] rdat_valid,
  input  logic [BANKS-1:0] rdat_dest,
  input  logic [BANKS-1:0] rdat_half,
  input  logic [BANKS-1:0][ENTRY_BITS-1:0] rdat_entry,
  input  logic [BANKS-1:0][NODE_BITS-1:0] rdat_node,
  input  logic [BANKS-1:0][TXN_BITS-1:0] rdat_txn,
  input  logic [BANKS-1:0][DATA_BITS-1:0] rdat_data,

  // Lines to mesh egress
  output logic mesh_line_valid,
  output logic mesh_line_half,
  output logic [NODE_BITS-1:0] mesh_line_node,
  output logic [TXN_BITS-1:0] mesh_line_txn,
  output logic [DATA_BITS-1:0] mesh_line_data,
  input  logic mesh_room,
  output logic mesh_reserve,

  // Lines to link transmit
  output logic link_line_valid,
  output logic [BANK_BITS-1:0] link_line_bank,
  output logic [ENTRY_BITS-1:0] link_line_entry,
  output logic link_line_half,
  output logic [DATA_BITS-1:0] link_line_data,
  input  logic link_room,
  output logic link_reserve
);

  localparam int COLUMNS = BANKS / 2;
  localparam int WRITE_CREDIT_BITS = $clog2(BANK_WDAT_DEPTH + 1);

  // Inbound: one beat a bank a cycle. Where both streams meet at a bank the link beat goes
  // first, because link receive has no spare cycle at the line rate while the mesh stream has
  // credits to slow the mesh stop. A mesh line that has waited MESH_WAIT_LIMIT cycles, counted
  // over both of its beats, goes first instead, and holds the link beats of its bank off until
  // its second beat is written, so that a run of home data to one bank cannot starve it. A mesh
  // beat marked to be dropped leaves its buffer without reaching a bank.
  localparam int MESH_WAIT_LIMIT = 8;
  localparam int MESH_WAIT_BITS = $clog2(MESH_WAIT_LIMIT + 1);

  logic [BANK_BITS-1:0] mesh_bank;
  logic [BANK_BITS-1:0] link_bank;
  logic [BANKS-1:0][WRITE_CREDIT_BITS-1:0] write_credits;
  logic mesh_live;
  logic mesh_ready;
  logic mesh_write;
  logic link_ready;
  logic clash;
  logic [MESH_WAIT_BITS-1:0] mesh_wait;
  logic mesh_urgent;
  logic link_held;
  logic [BANKS-1:0] write_valid;
  logic [BANKS-1:0] write_from_link;

  assign mesh_bank = mesh_beat_tid[TID_BITS-1 -: BANK_BITS];
  assign link_bank = link_beat_tid[TID_BITS-1 -: BANK_BITS];
  assign mesh_live = mesh_beat_valid && !mesh_beat_drop;
  assign mesh_urgent = mesh_wait == MESH_WAIT_BITS'(MESH_WAIT_LIMIT);
  assign mesh_ready = mesh_live && write_credits[mesh_bank] != '0;
  assign link_held = mesh_urgent && mesh_live && link_bank == mesh_bank;
  assign link_ready = link_beat_valid && !link_held && write_credits[link_bank] != '0;
  assign clash = mesh_ready && link_ready && mesh_bank == link_bank;
  assign mesh_write = mesh_ready & !clash;
  assign mesh_beat_pop = mesh_write | (mesh_beat_valid & mesh_beat_drop);
  assign link_beat_pop = link_ready;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      write_from_link[bank] = link_beat_pop && link_bank == BANK_BITS'(bank);
      write_valid[bank] = write_from_link[bank] || (mesh_write && mesh_bank == BANK_BITS'(bank));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_credits <= '0;
      mesh_wait <= '0;
    end else begin
      if (mesh_beat_pop && mesh_beat_half) begin
        mesh_wait <= '0;
      end else if (mesh_live && !mesh_write && !mesh_urgent) begin
        mesh_wait <= mesh_wait + MESH_WAIT_BITS'(1);
      end
      for (int bank = 0; bank < BANKS; bank++) begin
        write_credits[bank] <= write_credits[bank] + WRITE_CREDIT_BITS'(wdat_credit[bank]) - WRITE_CREDIT_BITS'(write_valid[bank]);
      end
    end
  end

  // Outbound: register the requests, and hold a bank off from its grant until its second beat
  logic [BANKS-1:0][1:0] request_seen;
  logic [BANKS-1:0] sending;
  logic [BANKS-1:0] mesh_grant;
  logic [BANKS-1:0] link_grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_seen <= '0;
      sending <= '0;
      rdat_grant <= '0;
    end else begin
      request_seen <= rdat_request;
      for (int bank = 0; bank < BANKS; bank++) begin
        rdat_grant[bank] <= {link_grant[bank], mesh_grant[bank]};
        if (mesh_grant[bank] || link_grant[bank]) begin
          sending[bank] <= 1'b1;
        end else if (rdat_valid[bank] && rdat_half[bank]) begin
          sending[bank] <= 1'b0;
        end
      end
    end
  end

  // Mesh stream: the east half's lines pass a register at the band centre, so they take a cycle
  // more, and the grant books the two cycles each line will hold the west end of the stream
  logic [2:0] mesh_booked;
  logic [BANKS-1:0] mesh_request;
  logic [2:0] mesh_booking;

  logic [BANKS-1:0] east_half;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      logic fits;

      east_half[bank] = bank % COLUMNS >= COLUMNS / 2;
      fits = east_half[bank] ? !mesh_booked[1] && !mesh_booked[2] : !mesh_booked[0] && !mesh_booked[1];
      mesh_request[bank] = request_seen[bank][STREAM_MESH] & !sending[bank] & fits & mesh_room;
    end
  end

  assign mesh_booking = (mesh_grant & east_half) != '0 ? 3'b110 : mesh_grant != '0 ? 3'b011 : 3'b000;

  cpa_round_robin #(
    .WIDTH(BANKS)
  ) u_mesh_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .request(mesh_request),
    .advance(1'b1),
    .grant(mesh_grant)
  );

  assign mesh_reserve = mesh_grant != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mesh_booked <= '0;
    end else begin
      mesh_booked <= (mesh_booked | mesh_booking) >> 1;
    end
  end

  // Link stream: every bank is one crossing from the line buffer, so grants are two cycles apart
  logic link_booked;
  logic [BANKS-1:0] link_request;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      link_request[bank] = request_seen[bank][STREAM_LINK] & !sending[bank] & !mesh_grant[bank] & !link_booked & link_room;
    end
  end

  cpa_round_robin #(
    .WIDTH(BANKS)
  ) u_link_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .request(link_request),
    .advance(1'b1),
    .grant(link_grant)
  );

  assign link_reserve = link_grant != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_booked <= 1'b0;
    end else begin
      link_booked <= link_reserve;
    end
  end

  // Check the mesh line's wait bound
  // A live mesh beat loses a cycle when a link beat is written to its bank instead. Each loss
  // counts, and the count falls only when a line's second beat leaves, so that no mesh line
  // loses more than MESH_WAIT_LIMIT cycles to link beats. Every check waits for a known reset,
  // because four-state runs start with the reset pipeline unknown.
  logic mesh_lost;

  assign mesh_lost = mesh_live && !mesh_write && write_from_link[mesh_bank];

  mesh_loss_below_limit: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    mesh_lost |-> mesh_wait < MESH_WAIT_BITS'(MESH_WAIT_LIMIT));

  mesh_loss_counted: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    mesh_lost |=> mesh_wait == $past(mesh_wait) + MESH_WAIT_BITS'(1));

  mesh_wait_kept_for_line: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    mesh_wait < $past(mesh_wait) |-> $past(mesh_beat_pop && mesh_beat_half) || !$past(rst_n));

  // Check the grants at the bank inputs
  // The bank takes at most one stream's grant in a cycle, and only for a request that it has
  // held since the cycle before. The grants are compared case-wise, so that the unknown grants
  // of a four-state run before its first reset pass.
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_grant_check
    grant_one_stream: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      rdat_grant[bank] !== 2'b11);

    for (genvar stream = 0; stream < 2; stream++) begin : g_stream
      grant_after_request: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        rdat_grant[bank][stream] |-> $past(rdat_request[bank][stream]));
    end
  end

  // Chain the column slices
  logic [COLUMNS:0] mesh_valid_chain;
  logic [COLUMNS:0] mesh_half_chain;
  logic [COLUMNS:0][NODE_BITS-1:0] mesh_node_chain;
  logic [COLUMNS:0][TXN_BITS-1:0] mesh_txn_chain;
  logic [COLUMNS:0][DATA_BITS-1:0] mesh_data_chain;
  logic [COLUMNS:0] link_valid_chain;
  logic [COLUMNS:0][BANK_BITS-1:0] link_bank_chain;
  logic [COLUMNS:0][ENTRY_BITS-1:0] link_entry_chain;
  logic [COLUMNS:0] link_half_chain;
  logic [COLUMNS:0][DATA_BITS-1:0] link_data_chain;
  logic [COLUMNS-1:0] mesh_east_valid;
  logic [COLUMNS-1:0] mesh_east_half;
  logic [COLUMNS-1:0][NODE_BITS-1:0] mesh_east_node;
  logic [COLUMNS-1:0][TXN_BITS-1:0] mesh_east_txn;
  logic [COLUMNS-1:0][DATA_BITS-1:0] mesh_east_data;

  // Start the mesh stream at the east end and the link stream at the west end
  assign mesh_valid_chain[COLUMNS] = 1'b0;
  assign mesh_half_chain[COLUMNS] = 1'b0;
  assign mesh_node_chain[COLUMNS] = '0;
  assign mesh_txn_chain[COLUMNS] = '0;
  assign mesh_data_chain[COLUMNS] = '0;
  assign link_valid_chain[0] = 1'b0;
  assign link_bank_chain[0] = '0;
  assign link_entry_chain[0] = '0;
  assign link_half_chain[0] = 1'b0;
  assign link_data_chain[0] = '0;

  // Register the mesh stream at the band centre
  logic centre_valid;
  logic centre_half;
  logic [NODE_BITS-1:0] centre_node;
  logic [TXN_BITS-1:0] centre_txn;
  logic [DATA_BITS-1:0] centre_data;
  logic centre_clock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      centre_valid <= 1'b0;
    end else begin
      centre_valid <= mesh_valid_chain[COLUMNS / 2];
    end
  end

  cpa_clock_gate u_gate_centre (
    .clk(clk),
    .enable(mesh_valid_chain[COLUMNS / 2] | !rst_n),
    .test_enable(scan_en),
    .clock_out(centre_clock)
  );

  always_ff @(posedge centre_clock) begin
    centre_half <= mesh_half_chain[COLUMNS / 2];
    centre_node <= mesh_node_chain[COLUMNS / 2];
    centre_txn <= mesh_txn_chain[COLUMNS / 2];
    centre_data <= mesh_data_chain[COLUMNS / 2];
  end

  for (genvar column = 0; column < COLUMNS; column++) begin : g_column
    localparam int NORTH = column;
    localparam int SOUTH = column + COLUMNS;

    // The centre register holds its last line, so it is masked with its valid before the merge
    if (column == COLUMNS / 2 - 1) begin : g_after_centre
      assign mesh_east_valid[column] = centre_valid;
      assign mesh_east_half[column] = centre_half & centre_valid;
      assign mesh_east_node[column] = centre_node & {NODE_BITS{centre_valid}};
      assign mesh_east_txn[column] = centre_txn & {TXN_BITS{centre_valid}};
      assign mesh_east_data[column] = centre_data & {DATA_BITS{centre_valid}};
    end else begin : g_chained
      assign mesh_east_valid[column] = mesh_valid_chain[column + 1];
      assign mesh_east_half[column] = mesh_half_chain[column + 1];
      assign mesh_east_node[column] = mesh_node_chain[column + 1];
      assign mesh_east_txn[column] = mesh_txn_chain[column + 1];
      assign mesh_east_data[column] = mesh_data_chain[column + 1];
    end

    cpa_xbar_slice #(
      .COLUMN(column)
    ) u_slice (
      .mesh_in_entry(mesh_beat_tid[ENTRY_BITS-1:0]),
      .mesh_in_half(mesh_beat_half),
      .mesh_in_data(mesh_beat_data),
      .link_in_entry(link_beat_tid[ENTRY_BITS-1:0]),
      .link_in_half(link_beat_half),
      .link_in_data(link_beat_data),
      .write_valid({write_valid[SOUTH], write_valid[NORTH]}),
      .write_from_link({write_from_link[SOUTH], write_from_link[NORTH]}),
      .wdat_valid({wdat_valid[SOUTH], wdat_valid[NORTH]}),
      .wdat_entry({wdat_entry[SOUTH], wdat_entry[NORTH]}),
      .wdat_half({wdat_half[SOUTH], wdat_half[NORTH]}),
      .wdat_data({wdat_data[SOUTH], wdat_data[NORTH]}),
      .rdat_valid({rdat_valid[SOUTH], rdat_valid[NORTH]}),
      .rdat_dest({rdat_dest[SOUTH], rdat_dest[NORTH]}),
      .rdat_half({rdat_half[SOUTH], rdat_half[NORTH]}),
      .rdat_entry({rdat_entry[SOUTH], rdat_entry[NORTH]}),
      .rdat_node({rdat_node[SOUTH], rdat_node[NORTH]}),
      .rdat_txn({rdat_txn[SOUTH], rdat_txn[NORTH]}),
      .rdat_data({rdat_data[SOUTH], rdat_data[NORTH]}),
      .mesh_east_valid(mesh_east_valid[column]),
      .mesh_east_half(mesh_east_half[column]),
      .mesh_east_node(mesh_east_node[column]),
      .mesh_east_txn(mesh_east_txn[column]),
      .mesh_east_data(mesh_east_data[column]),
      .mesh_west_valid(mesh_valid_chain[column]),
      .mesh_west_half(mesh_half_chain[column]),
      .mesh_west_node(mesh_node_chain[column]),
      .mesh_west_txn(mesh_txn_chain[column]),
      .mesh_west_data(mesh_data_chain[column]),
      .link_west_valid(link_valid_chain[column]),
      .link_west_bank(link_bank_chain[column]),
      .link_west_entry(link_entry_chain[column]),
      .link_west_half(link_half_chain[column]),
      .link_west_data(link_data_chain[column]),
      .link_east_valid(link_valid_chain[column + 1]),
      .link_east_bank(link_bank_chain[column + 1]),
      .link_east_entry(link_entry_chain[column + 1]),
      .link_east_half(link_half_chain[column + 1]),
      .link_east_data(link_data_chain[column + 1])
    );
  end

  assign mesh_line_valid = mesh_valid_chain[0];
  assign mesh_line_half = mesh_half_chain[0];
  assign mesh_line_node = mesh_node_chain[0];
  assign mesh_line_txn = mesh_txn_chain[0];
  assign mesh_line_data = mesh_data_chain[0];
  assign link_line_valid = link_valid_chain[COLUMNS];
  assign link_line_bank = link_bank_chain[COLUMNS];
  assign link_line_entry = link_entry_chain[COLUMNS];
  assign link_line_half = link_half_chain[COLUMNS];
  assign link_line_data = link_data_chain[COLUMNS];

endmodule
