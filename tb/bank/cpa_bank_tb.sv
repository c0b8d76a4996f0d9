// Tracker bank testbench

`timescale 1ns / 1ps

`define BANK_WAIT(condition, limit, text) \
  begin \
    int waited; \
    waited = 0; \
    while (!(condition) && waited < (limit)) begin \
      tick(); \
      waited++; \
    end \
    if (!(condition)) bank_report::fail(text); \
  end

module cpa_bank_tb;

  import cpa_pkg::*;
  import bank_report_pkg::*;
  import bank_txn_pkg::*;
  import bank_item_pkg::*;
  import bank_ports_pkg::*;
  import bank_env_pkg::*;

  // Clock and reset
  real period_ns = 1.111;
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  // Bank inputs
  logic scan_en = 1'b0;
  logic [1:0] scan_in = '0;
  logic req_valid = 1'b0;
  logic [3:0] req_opcode = '0;
  logic [7:0] req_node = '0;
  logic [11:0] req_txn = '0;
  logic [36:0] req_line = '0;
  logic snp_valid = 1'b0;
  logic [3:0] snp_opcode = '0;
  logic [7:0] snp_node = '0;
  logic [11:0] snp_txn = '0;
  logic [36:0] snp_line = '0;
  logic upd_valid = 1'b0;
  logic [1:0] upd_source = '0;
  logic [3:0] upd_opcode = '0;
  logic [4:0] upd_entry = '0;
  logic wdat_valid = 1'b0;
  logic [4:0] wdat_entry = '0;
  logic wdat_half = 1'b0;
  logic [255:0] wdat_data = '0;
  logic [3:0] msg_credit = '0;
  logic [1:0] rdat_grant = '0;
  logic hom_read_credit = 1'b0;

  // Bank outputs
  logic [1:0] scan_out;
  logic req_credit;
  logic snp_credit;
  logic upd_credit;
  logic wdat_credit;
  logic msg_valid;
  logic [1:0] msg_dest;
  logic [3:0] msg_opcode;
  logic [4:0] msg_entry;
  logic [7:0] msg_node;
  logic [11:0] msg_txn;
  logic [36:0] msg_line;
  logic [1:0] rdat_request;
  logic rdat_valid;
  logic rdat_dest;
  logic rdat_half;
  logic [4:0] rdat_entry;
  logic [7:0] rdat_node;
  logic [11:0] rdat_txn;
  logic [255:0] rdat_data;
  logic [5:0] csr_occupancy;
  logic csr_request_accepted;
  logic csr_snoop_accepted;
  logic csr_error;
  logic [1:0] csr_error_code;
  logic [4:0] csr_error_entry;

  cpa_bank dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .req_valid(req_valid),
    .req_opcode(req_opcode),
    .req_node(req_node),
    .req_txn(req_txn),
    .req_line(req_line),
    .req_credit(req_credit),
    .snp_valid(snp_valid),
    .snp_opcode(snp_opcode),
    .snp_node(snp_node),
    .snp_txn(snp_txn),
    .snp_line(snp_line),
    .snp_credit(snp_credit),
    .upd_valid(upd_valid),
    .upd_source(upd_source),
    .upd_opcode(upd_opcode),
    .upd_entry(upd_entry),
    .upd_credit(upd_credit),
    .wdat_valid(wdat_valid),
    .wdat_entry(wdat_entry),
    .wdat_half(wdat_half),
    .wdat_data(wdat_data),
    .wdat_credit(wdat_credit),
    .msg_valid(msg_valid),
    .msg_dest(msg_dest),
    .msg_opcode(msg_opcode),
    .msg_entry(msg_entry),
    .msg_node(msg_node),
    .msg_txn(msg_txn),
    .msg_line(msg_line),
    .msg_credit(msg_credit),
    .hom_read_credit(hom_read_credit),
    .rdat_request(rdat_request),
    .rdat_grant(rdat_grant),
    .rdat_valid(rdat_valid),
    .rdat_dest(rdat_dest),
    .rdat_half(rdat_half),
    .rdat_entry(rdat_entry),
    .rdat_node(rdat_node),
    .rdat_txn(rdat_txn),
    .rdat_data(rdat_data),
    .csr_occupancy(csr_occupancy),
    .csr_request_accepted(csr_request_accepted),
    .csr_snoop_accepted(csr_snoop_accepted),
    .csr_error(csr_error),
    .csr_error_code(csr_error_code),
    .csr_error_entry(csr_error_entry)
  );

  // Replay queue places, as the plan gives them
  localparam int REPLAY_PLACES = 4;

  bank_env env;
  bank_in_t drive;
  bank_out_t sample;
  bank_pins_t pins;
  string test_name = "random";
  int unsigned seed = 1;
  int step_limit = 200000;

  // Generate the clock
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Sample the outputs and drive the inputs once a cycle
  always @(posedge clk) begin
    if (env != null) begin
      sample.req_credit = req_credit;
      sample.snp_credit = snp_credit;
      sample.upd_credit = upd_credit;
      sample.wdat_credit = wdat_credit;
      sample.msg_valid = msg_valid;
      sample.msg_dest = msg_dest;
      sample.msg_opcode = msg_opcode;
      sample.msg_entry = msg_entry;
      sample.msg_node = msg_node;
      sample.msg_txn = msg_txn;
      sample.msg_line = msg_line;
      sample.rdat_request = rdat_request;
      sample.rdat_valid = rdat_valid;
      sample.rdat_dest = rdat_dest;
      sample.rdat_half = rdat_half;
      sample.rdat_entry = rdat_entry;
      sample.rdat_node = rdat_node;
      sample.rdat_txn = rdat_txn;
      sample.rdat_data = rdat_data;
      sample.csr_occupancy = csr_occupancy;
      sample.csr_request_accepted = csr_request_accepted;
      sample.csr_snoop_accepted = csr_snoop_accepted;
      sample.csr_error = csr_error;
      sample.csr_error_code = csr_error_code;
      sample.csr_error_entry = csr_error_entry;
      if (rst_n === 1'b0 && scan_en !== 1'b0) bank_report::fail("scan_en is high at a clock edge with rst_n low");
      env.step(sample, drive, pins);
      rst_n <= pins.rst_n;
      scan_en <= pins.scan_en;
      scan_in <= pins.scan_in;
      req_valid <= drive.req_valid;
      req_opcode <= drive.req_opcode;
      req_node <= drive.req_node;
      req_txn <= drive.req_txn;
      req_line <= drive.req_line;
      snp_valid <= drive.snp_valid;
      snp_opcode <= drive.snp_opcode;
      snp_node <= drive.snp_node;
      snp_txn <= drive.snp_txn;
      snp_line <= drive.snp_line;
      upd_valid <= drive.upd_valid;
      upd_source <= drive.upd_source;
      upd_opcode <= drive.upd_opcode;
      upd_entry <= drive.upd_entry;
      wdat_valid <= drive.wdat_valid;
      wdat_entry <= drive.wdat_entry;
      wdat_half <= drive.wdat_half;
      wdat_data <= drive.wdat_data;
      msg_credit <= drive.msg_credit;
      rdat_grant <= drive.rdat_grant;
      hom_read_credit <= drive.hom_read_credit;
      if (env.now >= step_limit) begin
        $display("BENCH FAIL: watchdog at step %0d", env.now);
        $fatal(1, "watchdog");
      end
    end
  end

  // Reads: the wait of each from its acceptance to its home read, seen at the ports, against
  // the bound of the bank's starvation watch. The watch steps through the entries and stays on
  // a parked read until it leaves, and a read parked for WATCH_LIMIT cycles holds the offer,
  // which the round robin reaches within ENTRIES cycles, until a read place comes back within
  // HOLD_LIMIT cycles. A parked read therefore waits at most ENTRIES such turns. The bound also
  // covers reads that wait in a chain or are held, whose waits are far shorter in every run.
  // WATCH_LIMIT must match the pipeline's.
  localparam int WATCH_LIMIT = 1023;
  localparam int HOLD_LIMIT = 64;
  localparam int PARK_BOUND = ENTRIES * (WATCH_LIMIT + ENTRIES + HOLD_LIMIT + 1);
  int park_wait_max;

  // Replayed read cases. Each setting waits at most four turns of the watch, far inside
  // PARK_BOUND, to keep the runs short.
  localparam int GRANT_LIMIT = BANK_HOM_SLOTS - BANK_HOM_READ_SLOTS;
  localparam int LINK_LINE_PLACES = 3;
  localparam int REPLAY_CASE_LIMIT = 4 * (WATCH_LIMIT + ENTRIES + HOLD_LIMIT + 1);
  localparam int SWEEP_HOT [3] = '{4, 6, 8};
  int PARKED_REPLAY_SETTINGS [$] = '{4, 10, 4, 6, 20, 2};
  int GRANT_REPLAY_SETTINGS [$] = '{4, 20, 10, 6, 10, 2};


  always @(posedge clk) begin
    bank_txn t;
    int waited;
    if (rst_n === 1'b1 && env != null) begin
      foreach (env.model.open_txns[index]) begin
        t = env.model.open_txns[index];
        if (t.kind == KIND_READ && t.accepted >= 0 && t.home_sent < 0) begin
          waited = env.now - t.accepted;
          if (waited > park_wait_max) park_wait_max = waited;
          if (waited == PARK_BOUND + 1) begin
            bank_report::fail($sformatf("%s not sent to its home %0d cycles after it was taken", t.describe(), PARK_BOUND));
          end
        end
      end
    end
  end

  // Wait for whole cycles, between two sampling edges
  task automatic tick(int cycles = 1);
    repeat (cycles) @(negedge clk);
  endtask

  // Wait until every transaction has completed
  task automatic settle(string what, int limit = 5000);
    int waited = 0;
    while (!env.idle() && waited < limit) begin
      tick();
      waited++;
    end
    if (!env.idle()) begin
      bank_report::fail($sformatf("%s: traffic still open after %0d cycles", what, limit));
      env.model.report_open();
    end
    tick(30);
  endtask

  // Check that an event of an otherwise idle bank follows its cause in time
  task automatic bound(int cause, int effect, int limit, string what);
    if (cause < 0 || effect < 0) begin
      bank_report::fail($sformatf("%s: event missing", what));
    end else if (effect - cause > limit) begin
      bank_report::fail($sformatf("%s: %0d cycles, bound %0d", what, effect - cause, limit));
    end
  endtask

  task automatic expect_occupancy(int expected, string what);
    if (int'(env.occupancy) != expected) begin
      bank_report::fail($sformatf("%s: csr_occupancy %0d, expected %0d", what, env.occupancy, expected));
    end
  endtask

  task automatic apply_reset(int cycles);
    env.reset(cycles);
    tick(1);
    while (env.in_reset || env.now <= env.reset_end + 1) tick();
  endtask

  function automatic logic [36:0] new_line();
    bit [31:0] high = env.rng.next();
    return {high[4:0], env.rng.next()};
  endfunction

  // Measure snoop latency at the bank ports, idle and behind chain joins
  task automatic case_snoop_latency();
    bank_txn snoop;
    bank_txn head;
    bank_txn joins [$];
    logic [36:0] line = new_line();
    string seen;
    bank_report::note("case: snoop latency, idle bank");
    snoop = env.traffic.snoop(SNP_DATA, new_line());
    snoop.latency_bound = 4;
    settle("idle snoop");

    // Send one or two reads that join a held chain, then a snoop 0 to 3 cycles later
    head = env.traffic.read(REQ_RD_SHARED, line);
    head.hold_home = 1;
    `BANK_WAIT(head.home_sent >= 0, 50, "head read not sent")
    for (int count = 1; count <= 2; count++) begin
      seen = "";
      for (int gap = 0; gap <= 3; gap++) begin
        tick(8);
        for (int index = 0; index < count; index++) begin
          joins.push_back(env.traffic.read(REQ_RD_SHARED, line));
          if (index < count - 1) tick();
        end
        tick(gap + 1);
        snoop = env.traffic.snoop(SNP_INV, new_line());
        snoop.latency_bound = 4 + count;
        `BANK_WAIT(snoop.forwarded >= 0, 50, "snoop behind chain joins not forwarded")
        seen = {seen, $sformatf(" %0d", snoop.forwarded - snoop.driven - 1)};
      end
      bank_report::note($sformatf("case: snoop latency 0 to 3 cycles behind %0d chain joins:%s (bound %0d)", count, seen, 4 + count));
    end
    head.hold_home = 0;
    settle("latency chain", 8000);
  endtask

  // Check that reads wait for no snoop, and grants for no read, of their line
  task automatic case_no_wait();
    bank_txn wb;
    bank_txn snoop;
    bank_txn read;
    bank_txn head;
    bank_txn grant;
    logic [36:0] line = new_line();
    logic [36:0] other = new_line();
    bank_report::note("case: a read does not wait for a snoop of its line");
    snoop = env.traffic.snoop(SNP_DATA, line);
    snoop.hold_agent = 1;
    `BANK_WAIT(snoop.forwarded >= 0, 60, "snoop not forwarded")
    tick(8);
    read = env.traffic.read(REQ_RD_OWN, line);
    read.latency_bound = 4;
    read.hold_home = 1;
    `BANK_WAIT(read.home_sent >= 0, 40, "read waited for a snoop")

    bank_report::note("case: a writeback of a line whose read has been sent is granted and sent at once");
    wb = env.traffic.writeback(line);
    wb.latency_bound = 4;
    wb.hold_home = 1;
    `BANK_WAIT(wb.granted >= 0, 40, "writeback waited for a read that had been sent")
    `BANK_WAIT(wb.wb_line >= 0, 60, "writeback not sent")

    bank_report::note("case: a writeback grant does not wait for a request chain");
    head = env.traffic.read(REQ_RD_SHARED, other);
    head.hold_home = 1;
    void'(env.traffic.read(REQ_RD_SHARED, other));
    `BANK_WAIT(head.home_sent >= 0, 40, "head read not sent")
    tick(8);
    grant = env.traffic.writeback(other);
    grant.latency_bound = 4;
    `BANK_WAIT(grant.granted >= 0, 40, "writeback waited for a request chain")
    head.hold_home = 0;
    snoop.hold_agent = 0;
    read.hold_home = 0;
    wb.hold_home = 0;
    settle("no wait");
  endtask

  // Join a chain next to the update that retires its old tail
  task automatic case_join_and_retire();
    for (int offset = -2; offset <= 3; offset++) begin
      bank_txn tail;
      bank_txn joined;
      bank_item ack;
      logic [36:0] line = new_line();
      tail = env.traffic.read(REQ_RD_SHARED, line);
      tail.hold_agent = 1;
      `BANK_WAIT(tail.completion >= 0 && tail.line_delivered >= 0, 100, "tail read not completed")
      tick(4);
      if (offset >= 0) begin
        joined = env.traffic.read(REQ_RD_OWN, line);
        tick(offset);
        ack = env.traffic.send_ack(tail);
      end else begin
        ack = env.traffic.send_ack(tail);
        tick(-offset);
        joined = env.traffic.read(REQ_RD_OWN, line);
      end
      `BANK_WAIT(joined.home_sent >= 0, 200, $sformatf("read behind a retiring tail never sent (offset %0d)", offset))
      bound(tail.drs_driven, tail.completion, 5, "completion after DRS");
      bound(tail.ack_forwarded, joined.home_sent, 4, "replayed read after the retirement of its predecessor");
      bank_report::note($sformatf("case: join and retire, update %0d cycles after the request, replayed read sent %0d cycles after the acknowledgement",
                                  ack.driven - joined.driven, joined.home_sent - tail.ack_forwarded));
      settle("join and retire");
    end

    // Do the same with snoops, a join behind a snoop whose response arrives at once
    for (int offset = -2; offset <= 3; offset++) begin
      bank_txn tail;
      bank_txn joined;
      bank_item response;
      logic [36:0] line = new_line();
      tail = env.traffic.snoop(SNP_INV, line);
      tail.hold_agent = 1;
      `BANK_WAIT(tail.forwarded >= 0, 60, "tail snoop not forwarded")
      tick(4);
      if (offset >= 0) begin
        joined = env.traffic.snoop(SNP_DATA, line);
        tick(offset);
        response = env.traffic.send_response(tail, RSP_I);
      end else begin
        response = env.traffic.send_response(tail, RSP_S);
        tick(-offset);
        joined = env.traffic.snoop(SNP_DATA, line);
      end
      `BANK_WAIT(joined.forwarded >= 0, 200, $sformatf("snoop behind an answered snoop never forwarded (offset %0d)", offset))
      bound(tail.response_sent, joined.forwarded, 4, "replayed snoop after the response ahead");
      bank_report::note($sformatf("case: snoop join and response, response %0d cycles after the snoop", response.driven - joined.driven));
      settle("snoop join and response");
    end
  endtask

  // Send reads of one line, which reach the home one at a time, in order
  task automatic case_chain_order();
    logic [36:0] line = new_line();
    bank_report::note("case: request chain of eight reads with writebacks and snoops of the line");
    for (int index = 0; index < 8; index++) begin
      void'(env.traffic.read(index % 3 == 0 ? REQ_RD_OWN : REQ_RD_SHARED, line));
      if (index == 3) void'(env.traffic.writeback(line));
      if (index == 5) void'(env.traffic.snoop(SNP_DATA, line));
    end
    settle("chain order");
  endtask

  // Send two requests back to back with one entry free above the reserve
  task automatic case_reserve_edge();
    bank_txn reads [$];
    bank_txn first;
    bank_txn second;
    int sent;
    bank_report::note("case: one entry free above the snoop reserve, two writebacks back to back");
    for (int index = 0; index < ENTRIES - SNOOP_RESERVE - 1; index++) begin
      reads.push_back(env.traffic.read(REQ_RD_SHARED, new_line()));
      reads[index].hold_home = 1;
    end
    `BANK_WAIT(reads[$].home_sent >= 0, 400, "reads not sent")
    tick(30);
    expect_occupancy(ENTRIES - SNOOP_RESERVE - 1, "reads held at the home");
    foreach (reads[index]) begin
      if (reads[index].entry != index) bank_report::fail($sformatf("%s, the lowest free entry was %0d", reads[index].describe(), index));
    end
    first = env.traffic.writeback(new_line());
    second = env.traffic.writeback(new_line());
    first.hold_agent = 1;
    tick(60);
    if (first.granted < 0) bank_report::fail("writeback not granted with one entry above the reserve");
    if (second.granted >= 0 || second.accepted >= 0) bank_report::fail("second writeback took an entry of the snoop reserve");
    if (first.driven + 1 != second.driven) bank_report::fail("the two writebacks were not driven back to back");
    expect_occupancy(ENTRIES - SNOOP_RESERVE, "one writeback granted");

    bank_report::note("case: completions with mesh RSP places withheld for 200 cycles");
    env.ports.credit_enable[DEST_MESH_RSP] = 0;
    foreach (reads[index]) reads[index].hold_home = 0;
    first.hold_agent = 0;
    tick(200);
    sent = 0;
    foreach (reads[index]) if (reads[index].completion >= 0) sent++;
    bank_report::note($sformatf("%0d completions sent while mesh RSP places were withheld", sent));
    env.ports.credit_enable[DEST_MESH_RSP] = 1;
    settle("reserve edge");
  endtask

  // Fill the bank with reads of one line, then send snoops
  task automatic case_full_of_reads();
    bank_txn reads [$];
    bank_txn late;
    bank_txn snoops [$];
    logic [36:0] line = new_line();
    bank_report::note("case: bank full of reads of one line, then snoops");
    for (int index = 0; index < ENTRIES - SNOOP_RESERVE; index++) begin
      reads.push_back(env.traffic.read(index == 0 ? REQ_RD_OWN : REQ_RD_SHARED, line));
    end
    reads[0].hold_home = 1;
    late = env.traffic.read(REQ_RD_SHARED, line);
    `BANK_WAIT(reads[$].accepted >= 0, 400, "chain of reads not accepted")
    tick(60);
    if (late.accepted >= 0) bank_report::fail("a read took an entry of the snoop reserve");
    expect_occupancy(ENTRIES - SNOOP_RESERVE, "chain of reads");
    snoops.push_back(env.traffic.snoop(SNP_INV, line));
    snoops.push_back(env.traffic.snoop(SNP_DATA, new_line()));
    foreach (snoops[index]) begin
      snoops[index].hold_agent = 1;
      snoops[index].latency_bound = 6;
    end
    `BANK_WAIT(snoops[0].forwarded >= 0 && snoops[1].forwarded >= 0, 60, "snoops found no entry in a bank full of reads")
    snoops.push_back(env.traffic.snoop(SNP_DATA, new_line()));
    tick(60);
    expect_occupancy(ENTRIES, "full bank");
    if (snoops[2].forwarded >= 0) bank_report::fail("snoop forwarded with no free entry");
    snoops[0].hold_agent = 0;
    `BANK_WAIT(snoops[2].forwarded >= 0, 100, "snoop not forwarded once an entry was free")
    snoops[1].hold_agent = 0;
    reads[0].hold_home = 0;
    settle("full of reads", 8000);
  endtask

  // Snoop the line of a writeback that still waits for an entry
  task automatic case_writeback_without_entry();
    bank_txn reads [$];
    bank_txn wb;
    bank_txn snoop;
    logic [36:0] line = new_line();
    bank_report::note("case: writeback waiting for an entry meets a snoop of its line");
    for (int index = 0; index < ENTRIES - SNOOP_RESERVE; index++) begin
      reads.push_back(env.traffic.read(REQ_RD_SHARED, new_line()));
      reads[index].hold_home = 1;
    end
    wb = env.traffic.writeback(line);
    `BANK_WAIT(reads[$].home_sent >= 0, 400, "reads not sent")
    tick(40);
    if (wb.accepted >= 0) bank_report::fail("writeback took an entry of the snoop reserve");
    snoop = env.traffic.snoop(SNP_INV, line);
    `BANK_WAIT(snoop.response_line >= 0, 100, "dirty snoop response not sent while the writeback waits")
    if (!snoop.dirty()) bank_report::fail("agent did not answer with its dirty line");
    foreach (reads[index]) reads[index].hold_home = 0;
    settle("writeback without entry", 8000);
    if (wb.cancel_driven < 0 || wb.wb_sent >= 0) bank_report::fail("writeback was not cancelled");
  endtask

  // Reuse the entry of a dirty snoop whose line waits for the link stream
  task automatic case_dirty_snoop_entry();
    bank_txn snoop;
    bank_txn wb;
    bank_txn read;
    bank_report::note("case: dirty snoop response held at the link stream while its entry is reused");
    env.ports.grant_enable[STREAM_LINK] = 0;
    snoop = env.traffic.snoop(SNP_INV, new_line());
    snoop.forced_response = RSP_I_WB;
    `BANK_WAIT(snoop.response_sent >= 0, 100, "dirty snoop response not sent")
    tick(20);
    wb = env.traffic.writeback(new_line());
    `BANK_WAIT(wb.wb_sent >= 0, 100, "writeback not sent")
    read = env.traffic.read(REQ_RD_SHARED, new_line());
    `BANK_WAIT(read.completion >= 0, 100, "read not completed")
    tick(20);
    bank_report::note($sformatf("snoop entry %0d, writeback entry %0d, read entry %0d", snoop.entry, wb.entry, read.entry));
    env.ports.grant_enable[STREAM_LINK] = 1;
    settle("dirty snoop entry");
  endtask

  // Chain snoops of one line
  task automatic case_snoop_chain();
    bank_txn first;
    bank_txn second;
    bank_txn third;
    logic [36:0] line = new_line();
    bank_report::note("case: snoop chain of three");
    first = env.traffic.snoop(SNP_DATA, line);
    first.hold_agent = 1;
    `BANK_WAIT(first.forwarded >= 0, 40, "first snoop not forwarded")
    second = env.traffic.snoop(SNP_INV, line);
    third = env.traffic.snoop(SNP_DATA, line);
    tick(40);
    if (second.accepted < 0 || third.accepted < 0) bank_report::fail("chained snoops were not given entries");
    if (second.forwarded >= 0 || third.forwarded >= 0) bank_report::fail("chained snoop forwarded early");
    first.hold_agent = 0;
    settle("snoop chain");
    bound(first.response_sent, second.forwarded, 4, "second snoop of a chain after the first response");
    bound(second.response_sent, third.forwarded, 4, "third snoop of a chain after the second response");

    bank_report::note("case: snoop behind a snoop that has sent its response but not retired");
    env.ports.grant_enable[STREAM_LINK] = 0;
    first = env.traffic.snoop(SNP_INV, line);
    first.forced_response = RSP_S_WB;
    `BANK_WAIT(first.response_sent >= 0, 60, "dirty response not sent")
    tick(6);
    second = env.traffic.snoop(SNP_DATA, line);
    second.latency_bound = 4;
    `BANK_WAIT(second.forwarded >= 0, 40, "snoop waited for the retirement of the snoop ahead")
    tick(10);
    env.ports.grant_enable[STREAM_LINK] = 1;
    settle("snoop behind a sent response");
  endtask

  // Deliver read data while snoop replays wait for mesh SNP places
  task automatic case_replays_waiting();
    bank_txn heads [$];
    bank_txn followers [$];
    bank_txn reads [$];
    bank_txn fillers [$];
    int answered;
    bank_report::note("case: read completions while snoop replays wait for mesh SNP places");
    for (int index = 0; index < 6; index++) begin
      reads.push_back(env.traffic.read(REQ_RD_SHARED, new_line()));
      reads[index].hold_home = 1;
      reads[index].hold_agent = 1;
      heads.push_back(env.traffic.snoop(SNP_DATA, new_line()));
      heads[index].hold_agent = 1;
    end
    `BANK_WAIT(heads[$].forwarded >= 0 && reads[$].home_sent >= 0, 100, "snoops and reads not sent")
    foreach (heads[index]) followers.push_back(env.traffic.snoop(SNP_INV, heads[index].line));
    `BANK_WAIT(followers[$].accepted >= 0, 100, "chained snoops not accepted")
    tick(10);

    // Use up the mesh SNP places so that every replayed snoop waits
    env.ports.credit_enable[DEST_MESH_SNP] = 0;
    while (env.ports.slots_used[DEST_MESH_SNP] < BANK_MSG_SLOTS && fillers.size() < 4) begin
      fillers.push_back(env.traffic.snoop(SNP_DATA, new_line()));
      fillers[$].hold_agent = 1;
      `BANK_WAIT(fillers[$].forwarded >= 0, 40, "snoop not forwarded with a mesh SNP place free")
    end

    // Answer one head at a time, then deliver one read, which needs no replay place
    answered = 0;
    foreach (heads[index]) begin
      int waited = 0;
      void'(env.traffic.send_response(heads[index], RSP_I));
      while (heads[index].response_sent < 0 && waited < 40) begin
        tick();
        waited++;
      end
      if (heads[index].response_sent < 0) break;
      answered++;
      reads[index].hold_home = 0;
      `BANK_WAIT(reads[index].completion >= 0, 60, $sformatf("read completion waited behind %0d snoop replays", answered))
      bound(reads[index].drs_driven, reads[index].completion, 5, $sformatf("completion after DRS with %0d snoop replays waiting", answered));
    end
    bank_report::note($sformatf("%0d snoop responses taken while their replays waited, each followed by a read completion", answered));
    if (answered == heads.size()) bank_report::note("every head was answered before the replays filled their queue");

    // Return the places and let everything finish
    env.ports.credit_enable[DEST_MESH_SNP] = 1;
    foreach (heads[index]) heads[index].hold_agent = 0;
    foreach (fillers[index]) fillers[index].hold_agent = 0;
    foreach (reads[index]) begin
      reads[index].hold_home = 0;
      reads[index].hold_agent = 0;
    end
    settle("replays waiting", 8000);
  endtask

  // Hold one response behind two writebacks, then open a third writeback of the line.
  // The roles take entries p to p+2 in the given order: H the writeback sent last, F the
  // one sent first, S the snoop.
  task automatic held_at(int p, string order);
    bank_txn holder;
    bank_txn first;
    bank_txn snoop;
    bank_txn late;
    logic [36:0] line = new_line();
    string where = $sformatf("order %s from entry %0d", order, p);

    // Allocate the three roles one at a time, so that they take entries in order
    for (int index = 0; index < 3; index++) begin
      bank_txn role;
      if (order[index] == "S") begin
        role = env.traffic.snoop(SNP_INV, line);
        snoop = role;
      end else begin
        role = env.traffic.writeback(line);
        if (order[index] == "H") holder = role;
        else first = role;
      end
      role.hold_agent = 1;
      `BANK_WAIT(role.accepted >= 0 && (role.granted >= 0 || role.forwarded >= 0), 60, $sformatf("%s: role %0d not taken", where, index))
      if (role.entry != p + index) bank_report::fail($sformatf("%s: %s took entry %0d, the lowest free was %0d", where, role.describe(), role.entry, p + index));
    end
    `BANK_WAIT(holder.grant_seen >= 0 && env.now >= holder.grant_seen && first.grant_seen >= 0 && env.now >= first.grant_seen, 40,
               $sformatf("%s: grants not seen", where))

    // Answer the snoop while both writebacks are unsent
    void'(env.traffic.send_response(snoop, RSP_I));
    `BANK_WAIT(snoop.response_driven >= 0, 40, $sformatf("%s: snoop not answered", where))
    tick(10);
    if (snoop.response_sent >= 0) bank_report::fail($sformatf("%s: response not held", where));

    // Open a writeback after the response, which must not hold it
    if (p + 3 < ENTRIES - SNOOP_RESERVE) begin
      late = env.traffic.writeback(line);
      late.hold_agent = 1;
      `BANK_WAIT(late.granted >= 0, 40, $sformatf("%s: late writeback not granted", where))
    end

    // Send the writebacks one at a time
    first.hold_agent = 0;
    `BANK_WAIT(first.wb_sent >= 0, 40, $sformatf("%s: first writeback not sent", where))
    tick(20);
    if (snoop.response_sent >= 0) bank_report::fail($sformatf("%s: response released while entry %0d is unsent", where, holder.entry));
    holder.hold_agent = 0;
    `BANK_WAIT(holder.wb_sent >= 0 && snoop.response_sent >= 0, 60, $sformatf("%s: held response not released by the last writeback", where))
    bound(holder.wb_sent, snoop.response_sent, 8, $sformatf("%s: held response after the last writeback", where));
    if (late != null) late.hold_agent = 0;
    `BANK_WAIT(holder.retired >= 0 && first.retired >= 0 && snoop.retired >= 0 && (late == null || late.retired >= 0), 100,
               $sformatf("%s: roles did not retire", where))
  endtask

  // Tell whether the writebacks of an order stay below the snoop reserve from entry p
  function automatic bit roles_fit(string order, int p);
    for (int index = 0; index < order.len(); index++) begin
      if (order[index] != "S" && p + index >= ENTRIES - SNOOP_RESERVE) return 0;
    end
    return 1;
  endfunction

  // Repeat the held response with its roles at every entry position
  task automatic case_held_sweep();
    string orders [3] = '{"HFS", "SHF", "FSH"};
    foreach (orders[turn]) begin
      bank_txn fillers [$];
      bank_report::note($sformatf("case: held response, roles in order %s from every entry", orders[turn]));
      for (int p = 0; roles_fit(orders[turn], p); p++) begin

        // Fill the entries below p with reads held at their home
        `BANK_WAIT(int'(env.occupancy) == fillers.size(), 60, "entries of the last roles not freed")
        while (fillers.size() < p) begin
          fillers.push_back(env.traffic.read(REQ_RD_SHARED, new_line()));
          fillers[$].hold_home = 1;
          `BANK_WAIT(fillers[$].home_sent >= 0, 40, "filler read not sent")
        end
        held_at(p, orders[turn]);
      end
      foreach (fillers[index]) fillers[index].hold_home = 0;
      settle("held sweep", 8000);
    end
  endtask

  // Hold responses behind writebacks, and release them by a send or a cancel
  task automatic case_held_responses();
    bank_txn wb;
    bank_txn late;
    bank_txn snoop;
    logic [36:0] line;
    int rsp_headers;

    bank_report::note("case: snoop response held until the writeback is sent");
    line = new_line();
    wb = env.traffic.writeback(line);
    wb.hold_agent = 1;
    `BANK_WAIT(wb.grant_seen >= 0 && env.now >= wb.grant_seen, 60, "writeback not granted")
    snoop = env.traffic.snoop(SNP_INV, line);
    `BANK_WAIT(snoop.response_driven >= 0, 60, "snoop not answered")
    tick(30);
    if (snoop.response_sent >= 0) bank_report::fail("response not held");
    wb.hold_agent = 0;
    `BANK_WAIT(snoop.response_sent >= 0, 80, "held response not released by the writeback")
    bound(wb.data_driven, wb.wb_sent, 5, "writeback sent after its data");
    bound(wb.wb_sent, snoop.response_sent, 8, "held response after the writeback's send");
    settle("held by send");

    bank_report::note("case: a writeback retires at NDR_WB_DONE with no mesh header");
    wb = env.traffic.writeback(new_line());
    wb.hold_home = 1;
    `BANK_WAIT(wb.wb_line >= 0, 80, "writeback line not sent")
    tick(20);
    expect_occupancy(1, "writeback waiting for NDR_WB_DONE");
    rsp_headers = env.model.headers[DEST_MESH_RSP];
    wb.hold_home = 0;
    `BANK_WAIT(wb.ndr_driven >= 0, 40, "NDR_WB_DONE not sent")
    `BANK_WAIT(int'(env.occupancy) == 0, 20, "writeback entry not freed after NDR_WB_DONE")
    bound(wb.ndr_driven, env.now, 8, "writeback entry freed after NDR_WB_DONE");
    tick(30);
    if (env.model.headers[DEST_MESH_RSP] != rsp_headers) bank_report::fail("mesh RSP header after NDR_WB_DONE");

    bank_report::note("case: snoop response held until the writeback is cancelled");
    line = new_line();
    wb = env.traffic.writeback(line);
    wb.grant_delay = 80;
    `BANK_WAIT(wb.granted >= 0, 60, "writeback not granted")
    snoop = env.traffic.snoop(SNP_DATA, line);
    `BANK_WAIT(snoop.response_driven >= 0, 60, "snoop not answered")
    tick(20);
    if (!snoop.dirty()) bank_report::fail("agent without the grant did not answer with its line");
    if (snoop.response_sent >= 0) bank_report::fail("dirty response not held behind the granted writeback");
    `BANK_WAIT(wb.cancel_driven >= 0, 120, "writeback not cancelled")
    `BANK_WAIT(snoop.response_sent >= 0, 60, "held response not released by the cancel")
    bound(wb.cancel_driven, snoop.response_sent, 10, "held response after the cancel");
    settle("held by cancel");

    bank_report::note("case: snoop response held by two writebacks");
    line = new_line();
    wb = env.traffic.writeback(line);
    late = env.traffic.writeback(line);
    wb.hold_agent = 1;
    late.hold_agent = 1;
    `BANK_WAIT(late.grant_seen >= 0 && env.now >= late.grant_seen && wb.grant_seen >= 0 && env.now >= wb.grant_seen, 60, "writebacks not granted")
    snoop = env.traffic.snoop(SNP_INV, line);
    `BANK_WAIT(snoop.response_driven >= 0, 60, "snoop not answered")
    wb.hold_agent = 0;
    `BANK_WAIT(wb.wb_sent >= 0, 60, "first writeback not sent")
    tick(30);
    if (snoop.response_sent >= 0) bank_report::fail("response released while a second writeback is unsent");
    late.hold_agent = 0;
    `BANK_WAIT(snoop.response_sent >= 0, 80, "held response not released by the second writeback")
    bound(late.wb_sent, snoop.response_sent, 8, "held response after the second writeback's send");
    settle("held by two");

    bank_report::note("case: a writeback that opens after the response does not hold it");
    line = new_line();
    wb = env.traffic.writeback(line);
    wb.hold_agent = 1;
    `BANK_WAIT(wb.grant_seen >= 0 && env.now >= wb.grant_seen, 60, "writeback not granted")
    snoop = env.traffic.snoop(SNP_DATA, line);
    `BANK_WAIT(snoop.response_driven >= 0, 60, "snoop not answered")
    tick(10);
    late = env.traffic.writeback(line);
    late.hold_agent = 1;
    `BANK_WAIT(late.granted >= 0, 60, "late writeback not granted")
    tick(10);
    wb.hold_agent = 0;
    `BANK_WAIT(snoop.response_sent >= 0, 80, "response held by a writeback that opened after it")
    late.hold_agent = 0;
    settle("late writeback");
  endtask

  // Check that a read held by unsent writebacks stays unsent, then leaves soon after the release
  task automatic expect_held(bank_txn read, string what);
    tick(30);
    if (read.home_sent >= 0) bank_report::fail($sformatf("%s: read sent ahead of an unsent writeback of its line", what));
  endtask

  // Release a held read and a held snoop response while three snoop replays wait for mesh SNP
  // places, so that the replay queue has one place left when the writeback's data arrives
  task automatic case_release_with_one_replay_place();
    bank_txn wb;
    bank_txn read;
    bank_txn snoop;
    bank_txn heads [$];
    bank_txn followers [$];
    bank_txn fillers [$];
    int returned;
    logic [36:0] line = new_line();
    bank_report::note("case: a read and a snoop response released with one replay place left");
    wb = env.traffic.writeback(line);
    wb.hold_agent = 1;
    `BANK_WAIT(wb.grant_seen >= 0 && env.now >= wb.grant_seen, 60, "writeback not granted")
    read = env.traffic.read(REQ_RD_SHARED, line);
    `BANK_WAIT(read.accepted >= 0, 40, "read not accepted")
    snoop = env.traffic.snoop(SNP_INV, line);
    `BANK_WAIT(snoop.response_driven >= 0, 60, "snoop not answered")

    // Queue three snoop replays behind answered heads, with the mesh SNP places used up
    for (int index = 0; index < 3; index++) begin
      heads.push_back(env.traffic.snoop(SNP_DATA, new_line()));
      heads[index].hold_agent = 1;
    end
    `BANK_WAIT(heads[2].forwarded >= 0, 60, "snoop heads not forwarded")
    foreach (heads[index]) followers.push_back(env.traffic.snoop(SNP_INV, heads[index].line));
    `BANK_WAIT(followers[2].accepted >= 0, 60, "chained snoops not accepted")
    env.ports.credit_enable[DEST_MESH_SNP] = 0;
    while (env.ports.slots_used[DEST_MESH_SNP] < BANK_MSG_SLOTS && fillers.size() < 4) begin
      fillers.push_back(env.traffic.snoop(SNP_DATA, new_line()));
      fillers[$].hold_agent = 1;
      `BANK_WAIT(fillers[$].forwarded >= 0, 40, "snoop not forwarded with a mesh SNP place free")
    end
    foreach (heads[index]) begin
      void'(env.traffic.send_response(heads[index], RSP_I));
      `BANK_WAIT(heads[index].response_sent >= 0, 40, "snoop head not answered on the link")
    end
    tick(10);

    // Send the writeback's data, then return the places
    wb.hold_agent = 0;
    `BANK_WAIT(wb.data_driven >= 0, 60, "writeback data not sent")
    tick(40);
    returned = env.now;
    env.ports.credit_enable[DEST_MESH_SNP] = 1;
    foreach (fillers[index]) fillers[index].hold_agent = 0;
    `BANK_WAIT(read.home_sent >= 0 && snoop.response_sent >= 0, 200, "read and response not released with the replay queue nearly full")
    if (read.home_sent < snoop.response_sent) bank_report::fail("read left ahead of the snoop response released with it");
    bank_report::note($sformatf("case: data update driven at %0d, places returned at %0d, writeback sent at %0d, response at +%0d, read at +%0d",
                                wb.data_driven, returned, wb.wb_sent, snoop.response_sent - wb.wb_sent, read.home_sent - wb.wb_sent));
    settle("release with one replay place", 8000);
  endtask

  // Hold reads behind unsent writebacks of their line, and release them by a send or a cancel
  task automatic case_held_reads();
    bank_txn wb;
    bank_txn late;
    bank_txn head;
    bank_txn read;
    bank_txn snoop;
    logic [36:0] line;

    bank_report::note("case: a new read held until the writeback of its line is sent");
    line = new_line();
    wb = env.traffic.writeback(line);
    wb.hold_agent = 1;
    `BANK_WAIT(wb.granted >= 0, 60, "writeback not granted")
    read = env.traffic.read(REQ_RD_SHARED, line);
    `BANK_WAIT(read.accepted >= 0, 40, "read not accepted")
    expect_held(read, "new read");

    // The bank is otherwise empty, so the held read holds the lowest entry that the writeback left free
    read.entry = (wb.entry == 0) ? 1 : 0;
    stray(SOURCE_LINK_DRS, DRS_DATA_E, read.entry, BANK_ERROR_UNEXPECTED, 1);
    stray(SOURCE_MESH_RSP, RSP_ACK, read.entry, BANK_ERROR_UNEXPECTED);
    expect_held(read, "new read after unexpected responses");
    wb.hold_agent = 0;
    `BANK_WAIT(read.home_sent >= 0, 80, "held read not released by the writeback")
    bound(wb.wb_sent, read.home_sent, 8, "held read after the writeback's send");
    settle("read held by send");

    bank_report::note("case: a replayed read held until the writeback of its line is sent");
    line = new_line();
    head = env.traffic.read(REQ_RD_SHARED, line);
    head.hold_agent = 1;
    `BANK_WAIT(head.completion >= 0 && head.line_delivered >= 0, 100, "head read not completed")
    read = env.traffic.read(REQ_RD_OWN, line);
    `BANK_WAIT(read.accepted >= 0, 40, "chained read not accepted")
    wb = env.traffic.writeback(line);
    wb.hold_agent = 1;
    `BANK_WAIT(wb.granted >= 0, 60, "writeback not granted")
    head.hold_agent = 0;
    `BANK_WAIT(head.ack_forwarded >= 0, 60, "head read not acknowledged")
    expect_held(read, "replayed read");
    wb.hold_agent = 0;
    `BANK_WAIT(read.home_sent >= 0, 80, "held replayed read not released by the writeback")
    bound(wb.wb_sent, read.home_sent, 8, "held replayed read after the writeback's send");
    settle("replayed read held by send");

    // Both orders of the read and the snoop response, released by one send event
    for (int order = 0; order < 2; order++) begin
      bank_report::note($sformatf("case: a read and a snoop response held by one writeback, the %s first",
                                  order == 0 ? "response" : "read"));
      line = new_line();
      wb = env.traffic.writeback(line);
      wb.hold_agent = 1;
      `BANK_WAIT(wb.grant_seen >= 0 && env.now >= wb.grant_seen, 60, "writeback not granted")
      if (order == 1) begin
        read = env.traffic.read(REQ_RD_SHARED, line);
        `BANK_WAIT(read.accepted >= 0, 40, "read not accepted")
      end
      snoop = env.traffic.snoop(SNP_INV, line);
      `BANK_WAIT(snoop.response_driven >= 0, 60, "snoop not answered")
      if (order == 0) begin
        tick(4);
        read = env.traffic.read(REQ_RD_SHARED, line);
        `BANK_WAIT(read.accepted >= 0, 40, "read not accepted")
      end
      expect_held(read, "read beside a held response");
      if (snoop.response_sent >= 0) bank_report::fail("snoop response sent ahead of the unsent writeback");
      wb.hold_agent = 0;
      `BANK_WAIT(read.home_sent >= 0 && snoop.response_sent >= 0, 80, "read and response not both released by the writeback")
      bound(wb.wb_sent, read.home_sent, 8, "held read after the writeback's send");
      bound(wb.wb_sent, snoop.response_sent, 8, "held response after the writeback's send");
      if (read.home_sent >= 0 && snoop.response_sent >= 0 && read.home_sent < snoop.response_sent) begin
        bank_report::fail("read released by one send event left ahead of the snoop response released with it");
      end
      bank_report::note($sformatf("case: writeback sent at %0d, read at +%0d, response at +%0d", wb.wb_sent,
                                  read.home_sent - wb.wb_sent, snoop.response_sent - wb.wb_sent));
      settle("read and response held by send");
    end

    case_release_with_one_replay_place();

    bank_report::note("case: a read and a snoop response held until the writeback is cancelled");
    line = new_line();
    wb = env.traffic.writeback(line);
    wb.grant_delay = 80;
    `BANK_WAIT(wb.granted >= 0, 60, "writeback not granted")
    read = env.traffic.read(REQ_RD_SHARED, line);
    `BANK_WAIT(read.accepted >= 0, 40, "read not accepted")
    snoop = env.traffic.snoop(SNP_DATA, line);
    `BANK_WAIT(snoop.response_driven >= 0, 60, "snoop not answered")
    expect_held(read, "read held until a cancel");
    if (!snoop.dirty()) bank_report::fail("agent without the grant did not answer with its line");
    if (snoop.response_sent >= 0) bank_report::fail("dirty response not held behind the granted writeback");
    `BANK_WAIT(wb.cancel_driven >= 0, 120, "writeback not cancelled")
    `BANK_WAIT(read.home_sent >= 0 && snoop.response_sent >= 0, 60, "read and response not released by the cancel")
    bound(wb.cancel_driven, read.home_sent, 10, "held read after the cancel");
    bound(wb.cancel_driven, snoop.response_sent, 10, "held response after the cancel");
    settle("read held by cancel");

    bank_report::note("case: a read held by two writebacks");
    line = new_line();
    wb = env.traffic.writeback(line);
    late = env.traffic.writeback(line);
    wb.hold_agent = 1;
    late.hold_agent = 1;
    `BANK_WAIT(wb.granted >= 0 && late.granted >= 0, 60, "writebacks not granted")
    read = env.traffic.read(REQ_RD_OWN, line);
    `BANK_WAIT(read.accepted >= 0, 40, "read not accepted")
    expect_held(read, "read behind two writebacks");
    wb.hold_agent = 0;
    `BANK_WAIT(wb.wb_sent >= 0, 60, "first writeback not sent")
    expect_held(read, "read behind the second of two writebacks");
    late.hold_agent = 0;
    `BANK_WAIT(read.home_sent >= 0, 80, "held read not released by the second writeback")
    bound(late.wb_sent, read.home_sent, 8, "held read after the second writeback's send");
    settle("read held by two");

    bank_report::note("case: a writeback that opens while a read is held holds it again at its release");
    line = new_line();
    wb = env.traffic.writeback(line);
    wb.hold_agent = 1;
    `BANK_WAIT(wb.granted >= 0, 60, "writeback not granted")
    read = env.traffic.read(REQ_RD_SHARED, line);
    `BANK_WAIT(read.accepted >= 0, 40, "read not accepted")
    tick(10);
    late = env.traffic.writeback(line);
    late.hold_agent = 1;
    `BANK_WAIT(late.granted >= 0, 60, "late writeback not granted")
    expect_held(read, "read behind an early and a late writeback");
    wb.hold_agent = 0;
    `BANK_WAIT(wb.wb_sent >= 0, 60, "first writeback not sent")
    expect_held(read, "released read checked again behind a late writeback");
    late.hold_agent = 0;
    `BANK_WAIT(read.home_sent >= 0, 80, "read not released by the late writeback")
    bound(late.wb_sent, read.home_sent, 8, "held read after the late writeback's send");
    settle("late writeback beside a held read");
  endtask

  // Snoop a line between a read's data and its acknowledgement
  task automatic case_snoop_window();
    bank_txn read;
    bank_txn snoop;
    logic [36:0] line = new_line();
    bank_report::note("case: snoop between the read's data and its acknowledgement");
    read = env.traffic.read(REQ_RD_OWN, line);
    read.hold_agent = 1;
    `BANK_WAIT(read.completion >= 0 && read.line_delivered >= 0, 100, "read not completed")
    env.model.expect_error(BANK_ERROR_SNOOP_WINDOW, read.entry, -2);
    snoop = env.traffic.snoop(SNP_INV, line);
    snoop.latency_bound = 4;
    `BANK_WAIT(snoop.forwarded >= 0 && env.model.errors_pending() == 0, 60, "window snoop not forwarded and logged")
    if (env.model.last_error_entry != read.entry && env.model.last_error_entry != snoop.entry) begin
      bank_report::fail($sformatf("SNOOP_WINDOW names entry %0d, neither the read's nor the snoop's", env.model.last_error_entry));
    end
    read.hold_agent = 0;
    settle("snoop window");
  endtask

  // Send one stray update and wait for its error
  task automatic stray(logic [1:0] source, logic [3:0] opcode, int entry, int code, bit with_data = 0);
    bank_item update;
    env.model.expect_error(code, entry);
    update = env.traffic.stray(source, opcode, entry, with_data);
    `BANK_WAIT(env.model.errors_pending() == 0, 60, $sformatf("no error for update source %0d opcode %0d entry %0d", source, opcode, entry))
    bound(update.driven, env.model.last_error_step, 5, "error after its update");
  endtask

  // Send stale and unexpected responses
  task automatic case_errors();
    bank_txn read;
    bank_txn wb;
    bank_txn snoop;
    int old_wb;
    int old_read;
    bank_report::note("case: responses to free entries");
    stray(SOURCE_MESH_RSP, RSP_ACK, 5, BANK_ERROR_STALE);
    stray(SOURCE_MESH_DAT, DAT_LINE_DONE, 7, BANK_ERROR_STALE, 1);
    stray(SOURCE_LINK_NDR, NDR_WB_DONE, 9, BANK_ERROR_STALE);
    stray(SOURCE_LINK_DRS, DRS_DATA_S, ENTRIES - 1, BANK_ERROR_STALE, 1);
    stray(SOURCE_MESH_RSP, RSP_I, 0, BANK_ERROR_STALE);
    stray(SOURCE_MESH_RSP, RSP_WB_CANCEL, 18, BANK_ERROR_STALE);
    tick(30);
    expect_occupancy(0, "after stale responses");

    bank_report::note("case: responses that an open read does not expect");
    read = env.traffic.read(REQ_RD_OWN, new_line());
    read.hold_home = 1;
    `BANK_WAIT(read.home_sent >= 0, 40, "read not sent")
    stray(SOURCE_LINK_NDR, NDR_WB_DONE, read.entry, BANK_ERROR_UNEXPECTED);
    stray(SOURCE_MESH_RSP, RSP_ACK, read.entry, BANK_ERROR_UNEXPECTED);
    stray(SOURCE_MESH_RSP, RSP_S, read.entry, BANK_ERROR_UNEXPECTED);
    stray(SOURCE_MESH_RSP, RSP_WB_CANCEL, read.entry, BANK_ERROR_UNEXPECTED);
    stray(SOURCE_MESH_DAT, DAT_LINE_DONE, read.entry, BANK_ERROR_UNEXPECTED, 1);

    bank_report::note("case: responses that an open writeback does not expect");
    wb = env.traffic.writeback(new_line());
    wb.hold_agent = 1;
    `BANK_WAIT(wb.granted >= 0, 40, "writeback not granted")
    stray(SOURCE_MESH_RSP, RSP_ACK, wb.entry, BANK_ERROR_UNEXPECTED);
    stray(SOURCE_LINK_NDR, NDR_WB_DONE, wb.entry, BANK_ERROR_UNEXPECTED);
    stray(SOURCE_MESH_RSP, RSP_I, wb.entry, BANK_ERROR_UNEXPECTED);
    stray(SOURCE_LINK_DRS, DRS_DATA_E, wb.entry, BANK_ERROR_UNEXPECTED, 1);

    bank_report::note("case: responses that an open snoop does not expect");
    snoop = env.traffic.snoop(SNP_DATA, new_line());
    snoop.hold_agent = 1;
    snoop.forced_response = RSP_S_WB;
    `BANK_WAIT(snoop.forwarded >= 0, 40, "snoop not forwarded")
    stray(SOURCE_MESH_RSP, RSP_ACK, snoop.entry, BANK_ERROR_UNEXPECTED);
    stray(SOURCE_LINK_NDR, NDR_WB_DONE, snoop.entry, BANK_ERROR_UNEXPECTED);
    stray(SOURCE_MESH_RSP, RSP_WB_CANCEL, snoop.entry, BANK_ERROR_UNEXPECTED);
    stray(SOURCE_LINK_DRS, DRS_DATA_S, snoop.entry, BANK_ERROR_UNEXPECTED, 1);

    bank_report::note("case: open transactions complete after the errors");
    read.hold_home = 0;
    wb.hold_agent = 0;
    snoop.hold_agent = 0;
    settle("errors");
    old_read = read.entry;
    old_wb = wb.entry;

    bank_report::note("case: repeated responses after retirement");
    stray(SOURCE_MESH_RSP, RSP_ACK, old_read, BANK_ERROR_STALE);
    stray(SOURCE_LINK_NDR, NDR_WB_DONE, old_wb, BANK_ERROR_STALE);
    stray(SOURCE_MESH_RSP, RSP_S_WB, snoop.entry, BANK_ERROR_STALE);
    tick(30);
    expect_occupancy(0, "after repeated responses");
    case_waiting_read_errors();
    case_held_entry_errors();
  endtask

  // Send responses to a read that waits in its chain, with a request passing a blocked update
  task automatic case_waiting_read_errors();
    bank_txn head;
    bank_txn chained;
    bank_txn passing;
    bank_txn grants [$];
    logic [36:0] line = new_line();
    bank_report::note("case: responses that a read waiting in its chain does not expect");
    head = env.traffic.read(REQ_RD_SHARED, line);
    head.hold_home = 1;
    `BANK_WAIT(head.home_sent >= 0, 40, "head read not sent")
    chained = env.traffic.read(REQ_RD_OWN, line);
    `BANK_WAIT(chained.accepted >= 0, 40, "chained read not accepted")

    // The bank is otherwise empty, so the chained read holds the lowest free entry
    chained.entry = head.entry + 1;

    // Use up the mesh RSP places, so that home data for the chained read, which claims one, waits at
    // the head of the update queue
    env.ports.credit_enable[DEST_MESH_RSP] = 0;
    while (env.ports.slots_used[DEST_MESH_RSP] < BANK_MSG_SLOTS && grants.size() < 4) begin
      grants.push_back(env.traffic.writeback(new_line()));
      grants[$].hold_agent = 1;
      `BANK_WAIT(grants[$].granted >= 0, 40, "writeback not granted with a mesh RSP place free")
    end
    void'(env.traffic.stray(SOURCE_LINK_DRS, DRS_DATA_S, chained.entry, 1));
    tick(8);

    // Pass the waiting update with a read, which needs only a link HOM place
    passing = env.traffic.read(REQ_RD_SHARED, new_line());
    passing.hold_home = 1;
    `BANK_WAIT(passing.home_sent >= 0, 40, "read did not pass an update that waits for a mesh RSP place")
    tick(8);
    env.model.expect_error(BANK_ERROR_UNEXPECTED, chained.entry);
    env.ports.credit_enable[DEST_MESH_RSP] = 1;
    `BANK_WAIT(env.model.errors_pending() == 0, 60, "no error for home data to a read that waits in its chain")

    // Home data and an acknowledgement for the waiting read are both unexpected
    stray(SOURCE_LINK_DRS, DRS_DATA_S, chained.entry, BANK_ERROR_UNEXPECTED, 1);
    stray(SOURCE_MESH_RSP, RSP_ACK, chained.entry, BANK_ERROR_UNEXPECTED);
    stray(SOURCE_LINK_DRS, DRS_DATA_E, chained.entry, BANK_ERROR_UNEXPECTED, 1);

    // Let the chain and the writebacks finish
    head.hold_home = 0;
    passing.hold_home = 0;
    foreach (grants[index]) grants[index].hold_agent = 0;
    settle("waiting read errors");
    if (chained.home_sent < 0) bank_report::fail("chained read was never sent");
  endtask

  // Send NDR_WB_DONE to a granted writeback whose data has not arrived, and RSP_ACK and DRS to the
  // read held behind it. Each is unexpected and changes nothing: the data still sends the writeback
  // and releases the read, and the writeback's own NDR_WB_DONE retires it.
  task automatic case_held_entry_errors();
    bank_txn wb;
    bank_txn read;
    int headers;
    logic [36:0] line = new_line();
    bank_report::note("case: responses that an unsent writeback and the read held behind it do not expect");
    wb = env.traffic.writeback(line);
    wb.hold_agent = 1;
    `BANK_WAIT(wb.grant_seen >= 0 && env.now >= wb.grant_seen, 60, "writeback not granted")
    read = env.traffic.read(REQ_RD_OWN, line);
    `BANK_WAIT(read.accepted >= 0, 40, "read not accepted")
    expect_held(read, "read behind an unsent writeback");

    // The bank is otherwise empty, so the held read holds the lowest entry that the writeback left free
    read.entry = (wb.entry == 0) ? 1 : 0;
    headers = env.model.headers[0] + env.model.headers[1] + env.model.headers[2] + env.model.headers[3];
    stray(SOURCE_LINK_NDR, NDR_WB_DONE, wb.entry, BANK_ERROR_UNEXPECTED);
    stray(SOURCE_MESH_RSP, RSP_ACK, read.entry, BANK_ERROR_UNEXPECTED);
    stray(SOURCE_LINK_DRS, DRS_DATA_S, read.entry, BANK_ERROR_UNEXPECTED, 1);
    expect_held(read, "held read after unexpected responses");
    if (env.model.headers[0] + env.model.headers[1] + env.model.headers[2] + env.model.headers[3] != headers || wb.wb_sent >= 0) begin
      bank_report::fail("a header left after responses to an unsent writeback and its held read");
    end
    expect_occupancy(2, "writeback and held read after unexpected responses");

    // Send the data, then let the home's NDR_WB_DONE retire the writeback
    wb.hold_agent = 0;
    `BANK_WAIT(read.home_sent >= 0, 80, "held read not released by the writeback after unexpected responses")
    if (wb.wb_sent < 0 || read.home_sent < wb.wb_sent) bank_report::fail("held read left ahead of its writeback");
    `BANK_WAIT(wb.retired >= 0, 80, "writeback not retired by its own NDR_WB_DONE")
    settle("held entry errors");
    expect_occupancy(0, "after the writeback and the held read");
    bank_report::note($sformatf("case: writeback entry %0d and held read entry %0d completed after the unexpected responses", wb.entry, read.entry));
  endtask

  // Hold one mesh RSP place free, then issue home data for a read and a new writeback at offsets
  // that bring them to S0 in the same or consecutive cycles. The second header waits for the place.
  task automatic case_output_slot();
    bank_report::note("case: home data and a new writeback with one mesh RSP place free");
    for (int offset = 0; offset <= 4; offset++) begin
      bank_txn read;
      bank_txn filler;
      bank_txn wb;
      int sent;
      string first;
      read = env.traffic.read(REQ_RD_SHARED, new_line());
      read.hold_home = 1;
      `BANK_WAIT(read.home_sent >= 0, 40, "read not sent")
      env.ports.credit_enable[DEST_MESH_RSP] = 0;
      filler = env.traffic.writeback(new_line());
      filler.hold_agent = 1;
      `BANK_WAIT(filler.granted >= 0, 40, "writeback not granted with both mesh RSP places free")
      tick(4);
      if (env.ports.slots_used[DEST_MESH_RSP] != BANK_MSG_SLOTS - 1) begin
        bank_report::fail($sformatf("bench: %0d mesh RSP places used, expected one free", env.ports.slots_used[DEST_MESH_RSP]));
      end
      env.traffic.send_drs(read);
      tick(offset);
      wb = env.traffic.writeback(new_line());
      wb.hold_agent = 1;
      tick(30);
      sent = (read.completion >= 0) + (wb.granted >= 0);
      if (sent != 1) bank_report::fail($sformatf("%0d of two headers left with one mesh RSP place free (offset %0d)", sent, offset));
      first = (read.completion >= 0) ? "completion" : "grant";
      env.ports.credit_enable[DEST_MESH_RSP] = 1;
      `BANK_WAIT(read.completion >= 0 && wb.granted >= 0, 60, $sformatf("header lost with one mesh RSP place free (offset %0d)", offset))
      bank_report::note($sformatf("case: request %0d cycles after the home data, the %s took the free place", offset, first));
      read.hold_home = 0;
      filler.hold_agent = 0;
      wb.hold_agent = 0;
      settle("output slot");
    end
  endtask

  // With the link HOM places withheld, fill the replay queue with replayed reads that wait for the
  // read share, then send the data of a writeback that holds a read and a snoop response of its line.
  // Nothing may be lost, and everything leaves once the places return.
  task automatic case_full_replay_queue();
    for (int waiting = 2; waiting <= REPLAY_PLACES; waiting++) begin
      bank_txn heads [$];
      bank_txn followers [$];
      bank_txn wb;
      bank_txn read;
      bank_txn snoop;
      bank_txn blocker;
      int returned;
      string sent;
      logic [36:0] line = new_line();
      bank_report::note($sformatf("case: %0d replayed reads wait for the read share when a writeback releases a read and a response", waiting));

      // Heads that have delivered their data, each with a read of its line waiting in the chain
      for (int index = 0; index < waiting; index++) begin
        heads.push_back(env.traffic.read(REQ_RD_SHARED, new_line()));
        heads[index].hold_agent = 1;
      end
      foreach (heads[index]) begin
        `BANK_WAIT(heads[index].completion >= 0 && heads[index].line_delivered >= 0, 200, "head read not completed")
        followers.push_back(env.traffic.read(REQ_RD_OWN, heads[index].line));
      end
      `BANK_WAIT(followers[waiting - 1].accepted >= 0, 60, "chained reads not accepted")

      // Hold a read and a snoop response behind an unsent writeback of another line
      wb = env.traffic.writeback(line);
      wb.hold_agent = 1;
      `BANK_WAIT(wb.grant_seen >= 0 && env.now >= wb.grant_seen, 60, "writeback not granted")
      read = env.traffic.read(REQ_RD_SHARED, line);
      `BANK_WAIT(read.accepted >= 0, 40, "read not accepted")
      snoop = env.traffic.snoop(SNP_INV, line);
      `BANK_WAIT(snoop.response_driven >= 0, 60, "snoop not answered")
      expect_held(read, "read behind an unsent writeback");

      // Withhold the link HOM places and take the read share with a read that cannot leave
      env.ports.credit_enable[DEST_LINK_HOM] = 0;
      blocker = env.traffic.read(REQ_RD_SHARED, new_line());
      blocker.hold_home = 1;
      `BANK_WAIT(blocker.home_sent >= 0, 40, "read not sent with the read share free")

      // Acknowledge the heads, which queues their successors for replay
      foreach (heads[index]) heads[index].hold_agent = 0;
      foreach (heads[index]) begin
        `BANK_WAIT(heads[index].ack_forwarded >= 0, 100, "head read not acknowledged")
      end
      tick(20);
      foreach (followers[index]) begin
        if (followers[index].home_sent >= 0) bank_report::fail("replayed read sent while the bank's reads held the read share");
      end

      // Send the writeback's data, then return the places
      wb.hold_agent = 0;
      `BANK_WAIT(wb.data_driven >= 0, 60, "writeback data not driven")
      tick(60);
      sent = (wb.wb_sent >= 0) ? "sent" : "not sent";
      bank_report::note($sformatf("case: writeback data driven at %0d, writeback %s before the places returned", wb.data_driven, sent));
      returned = env.now;
      env.ports.credit_enable[DEST_LINK_HOM] = 1;
      blocker.hold_home = 0;
      `BANK_WAIT(read.home_sent >= 0 && snoop.response_sent >= 0, 400, "held read or response lost with the replay queue full")
      foreach (followers[index]) begin
        `BANK_WAIT(followers[index].home_sent >= 0, 400, "replayed read lost with the replay queue full")
      end
      if (!(wb.wb_sent >= 0 && wb.wb_sent < snoop.response_sent && snoop.response_sent < read.home_sent)) begin
        bank_report::fail($sformatf("writeback at %0d, released response at %0d and read at %0d, expected that order",
                                    wb.wb_sent, snoop.response_sent, read.home_sent));
      end
      bank_report::note($sformatf("case: places returned at %0d, writeback sent at %0d, response at %0d, read at %0d",
                                  returned, wb.wb_sent, snoop.response_sent, read.home_sent));
      settle("full replay queue", 8000);
    end
  endtask

  // Run random traffic over a few lines
  task automatic run_random(int count, int limit = 60000);
    env.traffic.budget = count;
    env.traffic.generate_traffic = 1;
    while (env.traffic.budget > 0 && env.now < limit) tick(100);
    env.traffic.generate_traffic = 0;
    settle("random traffic", 20000);
  endtask

  // Keep a parked read waiting under a steady stream of new reads of other lines. The offer of
  // parked reads moves every cycle, so with some read intervals and place return delays it
  // falls in step with the return of the one read place and passes the parked read each time.
  task automatic parked_read_under_stream(int interval, int hom_delay, int home_delay, int limit);
    bank_txn victim;
    int start;
    int release_min = env.ports.release_min;
    int release_max = env.ports.release_max;
    int home_min = env.traffic.home_min;
    int home_max = env.traffic.home_max;
    env.ports.release_min = hom_delay;
    env.ports.release_max = hom_delay;
    env.traffic.home_min = home_delay;
    env.traffic.home_max = home_delay;
    void'(env.traffic.read(REQ_RD_SHARED, new_line()));
    victim = env.traffic.read(REQ_RD_SHARED, new_line());
    `BANK_WAIT(victim.accepted >= 0, 200, "parked read not accepted")
    start = env.now;
    while (victim.home_sent < 0 && env.now - start < limit) begin
      if (env.ports.req_queue.size() < 2) void'(env.traffic.read(REQ_RD_SHARED, new_line()));
      tick(interval);
    end
    if (victim.home_sent < 0) begin
      bank_report::fail($sformatf("read interval %0d, place return %0d: read still parked after %0d cycles",
                                  interval, hom_delay, env.now - start));
    end else begin
      bank_report::note($sformatf("read interval %0d, place return %0d: parked read sent after %0d cycles",
                                  interval, hom_delay, victim.home_sent - victim.accepted));
    end
    settle("reads under a steady stream", 20000);
    env.ports.release_min = release_min;
    env.ports.release_max = release_max;
    env.traffic.home_min = home_min;
    env.traffic.home_max = home_max;
  endtask

  task automatic case_parked_read_wait();
    int settings [$] = '{1, 3, 1, 8, 2, 5, 2, 14, 3, 8, 3, 18, 4, 11, 4, 17};
    int interval;
    int hom_delay;
    bank_report::note("case: parked read under a steady stream of reads");
    if ($value$plusargs("interval=%d", interval) && $value$plusargs("hom_delay=%d", hom_delay)) begin
      settings = '{interval, hom_delay};
    end else if ($test$plusargs("sweep")) begin
      settings.delete();
      for (int read_interval = 1; read_interval <= 12; read_interval++) begin
        for (int return_delay = 0; return_delay <= 20; return_delay++) begin
          settings.push_back(read_interval);
          settings.push_back(return_delay);
        end
      end
    end
    for (int index = 0; index + 1 < settings.size(); index += 2) begin
      parked_read_under_stream(settings[index], settings[index + 1], 10, PARK_BOUND + 100);
    end
    bank_report::note($sformatf("longest wait of a read for its home read %0d cycles, bound %0d", park_wait_max, PARK_BOUND));
  endtask

  // Tell from the ports that a read or writeback waits in the bank: taken, and its home read
  // or its grant not yet sent
  function automatic bit waiting(bit writeback, bank_txn t);
    return t.accepted >= 0 && (writeback ? t.granted < 0 : t.home_sent < 0);
  endfunction

  // Open chains of reads on a few hot lines, so that a replayed read waits for the read place in
  // almost every cycle, and time a read or a held writeback grant on a line of its own. A
  // replay that waited kept the offer of waiting entries off for as long as the chains stayed
  // open. Each setting gives the hot lines, the home delay and the place return delay.
  task automatic waiting_entry_under_replays(bit writeback, int hot, int home_delay, int hom_delay, int limit);
    logic [36:0] lines [$];
    bank_txn victim;
    bank_txn writebacks [$];
    int sent;
    int start;
    int link_return;
    int next_read = 0;
    int release_min = env.ports.release_min;
    int release_max = env.ports.release_max;
    int home_min = env.traffic.home_min;
    int home_max = env.traffic.home_max;
    int agent_min = env.traffic.agent_min;
    int agent_max = env.traffic.agent_max;
    int valid_percent [4] = env.ports.valid_percent;
    int grant_percent = env.ports.grant_percent;
    string what = writeback ? "held grant" : "parked read";

    // Take every input and grant every line at once
    foreach (env.ports.valid_percent[port]) env.ports.valid_percent[port] = 100;
    env.ports.grant_percent = 100;
    env.ports.release_min = hom_delay;
    env.ports.release_max = hom_delay;
    env.traffic.home_min = home_delay;
    env.traffic.home_max = home_delay;
    env.traffic.agent_min = 4;
    env.traffic.agent_max = 4;
    for (int index = 0; index < hot; index++) lines.push_back(new_line());

    // Open the chains
    start = env.now;
    while (next_read < 60 && env.now - start < 2000) begin
      if (env.ports.req_queue.size() < 2) begin
        void'(env.traffic.read(REQ_RD_SHARED, lines[next_read % hot]));
        next_read++;
      end
      tick();
    end

    // Hold the link lines so that writeback grants run out, or send the read
    if (writeback) begin
      env.ports.grant_enable[1] = 0;
      for (int index = 0; index < GRANT_LIMIT + LINK_LINE_PLACES + 4; index++) begin
        writebacks.push_back(env.traffic.writeback(new_line()));
        tick(12);
      end
      victim = writebacks[$];
    end else begin
      victim = env.traffic.read(REQ_RD_SHARED, new_line());
    end
    `BANK_WAIT(victim.accepted >= 0, 400, $sformatf("%s not accepted", what))
    // A read or grant that is not parked or held leaves within a few cycles
    tick(8);
    if (!waiting(writeback, victim)) begin
      string text = $sformatf("hot lines %0d, home delay %0d, place return %0d: no %s", hot, home_delay, hom_delay, what);
      if ($test$plusargs("sweep")) bank_report::note(text);
      else bank_report::fail(text);
    end
    link_return = env.now + 400;

    // Keep the chains open until the victim goes
    start = env.now;
    sent = -1;
    while (sent < 0 && env.now - start < limit) begin
      if (writeback && env.now >= link_return) env.ports.grant_enable[1] = 1;
      if (env.ports.req_queue.size() < 2) begin
        void'(env.traffic.read(REQ_RD_SHARED, lines[next_read % hot]));
        next_read++;
      end
      tick();
      sent = writeback ? victim.granted : victim.home_sent;
    end
    env.ports.grant_enable[1] = 1;
    if (sent < 0) begin
      bank_report::fail($sformatf("hot lines %0d, home delay %0d, place return %0d: %s still waiting after %0d cycles, %0d reads sent",
                                  hot, home_delay, hom_delay, what, env.now - start, next_read));
    end else begin
      bank_report::note($sformatf("hot lines %0d, home delay %0d, place return %0d: %s went after %0d cycles",
                                  hot, home_delay, hom_delay, what, sent - victim.accepted));
    end
    settle($sformatf("%s under replayed reads", what), 20000);
    env.ports.release_min = release_min;
    env.ports.release_max = release_max;
    env.traffic.home_min = home_min;
    env.traffic.home_max = home_max;
    env.traffic.agent_min = agent_min;
    env.traffic.agent_max = agent_max;
    env.ports.valid_percent = valid_percent;
    env.ports.grant_percent = grant_percent;
  endtask

  // Take a read's completion while the bank's other HOM places are all taken. An update that
  // sends no HOM message must not wait for those places.
  task automatic case_update_without_hom_place();
    bank_txn writebacks [$];
    bank_txn read;
    int home_min = env.traffic.home_min;
    int home_max = env.traffic.home_max;
    int agent_min = env.traffic.agent_min;
    int agent_max = env.traffic.agent_max;
    int valid_percent [4] = env.ports.valid_percent;
    int grant_percent = env.ports.grant_percent;

    bank_report::note("case: a read completion while the other HOM places are taken");
    foreach (env.ports.valid_percent[port]) env.ports.valid_percent[port] = 100;
    env.ports.grant_percent = 100;
    env.ports.hom_other_delay = 600;
    env.traffic.home_min = 10;
    env.traffic.home_max = 10;
    env.traffic.agent_min = 4;
    env.traffic.agent_max = 4;

    // Three writebacks take the other HOM places, which the stand-in top gives back late
    for (int index = 0; index < GRANT_LIMIT; index++) begin
      writebacks.push_back(env.traffic.writeback(new_line()));
      tick(2);
    end
    foreach (writebacks[index]) begin
      `BANK_WAIT(writebacks[index].wb_sent >= 0, 200, "writeback not sent to its home")
    end

    // The read's place and its completion need none of them
    read = env.traffic.read(REQ_RD_SHARED, new_line());
    `BANK_WAIT(read.drs_driven >= 0, 200, "no DRS for the read")
    `BANK_WAIT(read.completion >= 0, 100, "read completion waited for a HOM place it does not need")
    if (read.completion >= 0) begin
      bank_report::note($sformatf("read completion %0d cycles after its DRS", read.completion - read.drs_driven));
    end
    settle("read completion while the other HOM places are taken", 2000);
    env.ports.hom_other_delay = 0;
    env.traffic.home_min = home_min;
    env.traffic.home_max = home_max;
    env.traffic.agent_min = agent_min;
    env.traffic.agent_max = agent_max;
    env.ports.valid_percent = valid_percent;
    env.ports.grant_percent = grant_percent;
  endtask

  // Take the waiting entries in turn: a writeback's parked send must go once a HOM place is
  // back, while two reads parked in lower entries still wait for the read place
  task automatic case_offer_in_turn();
    bank_txn reads [$];
    bank_txn writebacks [$];
    bank_txn parked;
    int home_min = env.traffic.home_min;
    int home_max = env.traffic.home_max;
    int agent_min = env.traffic.agent_min;
    int agent_max = env.traffic.agent_max;
    int valid_percent [4] = env.ports.valid_percent;
    int grant_percent = env.ports.grant_percent;

    bank_report::note("case: a parked send among reads parked in lower entries");
    foreach (env.ports.valid_percent[port]) env.ports.valid_percent[port] = 100;
    env.ports.grant_percent = 100;
    env.ports.hom_free_in_order = 0;
    env.ports.hom_read_delay = 800;
    env.ports.hom_other_delay = 250;
    env.traffic.home_min = 10;
    env.traffic.home_max = 10;
    env.traffic.agent_min = 4;
    env.traffic.agent_max = 4;

    // One read takes the read place, which comes back late, and two more park
    for (int index = 0; index < 3; index++) begin
      reads.push_back(env.traffic.read(REQ_RD_SHARED, new_line()));
      tick(2);
    end

    // Three writebacks take the other HOM places, and the send of a fourth parks
    for (int index = 0; index <= GRANT_LIMIT; index++) begin
      writebacks.push_back(env.traffic.writeback(new_line()));
      tick(2);
    end
    parked = writebacks[$];
    `BANK_WAIT(parked.data_driven >= 0, 200, "no data for the writeback whose send parks")
    tick(8);
    if (parked.wb_sent >= 0 || reads[2].home_sent >= 0) begin
      bank_report::fail("no parked send among parked reads");
    end

    // The send goes when a HOM place comes back, long before the read place does
    `BANK_WAIT(parked.wb_sent >= 0, 500, "parked send not offered while reads in lower entries wait")
    if (parked.wb_sent >= 0 && reads[2].home_sent >= 0 && reads[2].home_sent < parked.wb_sent) begin
      bank_report::fail("the reads left before the parked send, so the case did not test the offer's turn");
    end
    settle("parked send among parked reads", 4000);
    env.ports.hom_free_in_order = 1;
    env.ports.hom_read_delay = 0;
    env.ports.hom_other_delay = 0;
    env.traffic.home_min = home_min;
    env.traffic.home_max = home_max;
    env.traffic.agent_min = agent_min;
    env.traffic.agent_max = agent_max;
    env.ports.valid_percent = valid_percent;
    env.ports.grant_percent = grant_percent;
  endtask

  task automatic case_replay_stream(bit writeback, int settings [$]);
    int hot;
    int home_delay;
    int hom_delay;
    string what = writeback ? "held writeback grant" : "parked read";
    bank_report::note($sformatf("case: %s under a stream of replayed reads", what));
    if ($value$plusargs("hot=%d", hot) && $value$plusargs("home_delay=%d", home_delay)
        && $value$plusargs("hom_delay=%d", hom_delay)) begin
      settings = '{hot, home_delay, hom_delay};
    end else if ($test$plusargs("sweep")) begin
      settings.delete();
      foreach (SWEEP_HOT[index]) begin
        for (int home = 10; home <= 60; home += 10) begin
          for (int place = 2; place <= 10; place += 2) begin
            settings.push_back(SWEEP_HOT[index]);
            settings.push_back(home);
            settings.push_back(place);
          end
        end
      end
    end
    for (int index = 0; index + 2 < settings.size(); index += 3) begin
      waiting_entry_under_replays(writeback, settings[index], settings[index + 1], settings[index + 2], REPLAY_CASE_LIMIT);
    end
  endtask

  // Reset in mid-traffic, with the first access right after it
  task automatic case_reset();
    int old_entries [$];
    bank_txn first;
    bank_txn snoops [$];
    bank_report::note("case: reset of two cycles in mid-traffic");
    env.traffic.add_lines(6);
    env.traffic.budget = 100000;
    env.traffic.generate_traffic = 1;
    tick(1500);
    foreach (env.model.open_txns[index]) begin
      if (env.model.open_txns[index].entry >= 0 && old_entries.size() < 3) old_entries.push_back(env.model.open_txns[index].entry);
    end
    env.traffic.generate_traffic = 0;
    env.reset(2);
    tick(1);
    env.ports.credit_enable[DEST_MESH_SNP] = 0;
    first = env.traffic.read(REQ_RD_SHARED, new_line());
    while (env.in_reset || env.now <= env.reset_end + 1) tick();
    tick(40);
    if (first.driven < 0) bank_report::fail("no request credit after reset");
    bank_report::note($sformatf("first request driven %0d cycles after rst_n rose", first.driven - env.reset_end));
    if (env.ports.credits[PORT_SNP] != BANK_QUEUE_DEPTH || env.ports.credits[PORT_UPD] != BANK_QUEUE_DEPTH ||
        env.ports.credits[PORT_WDAT] != BANK_WDAT_DEPTH || env.ports.credits[PORT_REQ] != BANK_QUEUE_DEPTH) begin
      bank_report::fail($sformatf("credits after reset: req %0d snp %0d upd %0d wdat %0d", env.ports.credits[PORT_REQ],
                                  env.ports.credits[PORT_SNP], env.ports.credits[PORT_UPD], env.ports.credits[PORT_WDAT]));
    end

    bank_report::note("case: both snoop header credits returned from the first cycle after reset count");
    snoops.push_back(env.traffic.snoop(SNP_DATA, new_line()));
    snoops.push_back(env.traffic.snoop(SNP_INV, new_line()));
    snoops.push_back(env.traffic.snoop(SNP_DATA, new_line()));
    tick(30);
    if (snoops[0].forwarded < 0 || snoops[1].forwarded < 0) bank_report::fail("bank did not use both header credits returned after reset");
    if (snoops[2].forwarded >= 0) bank_report::fail("snoop header sent with no credit");
    env.ports.credit_enable[DEST_MESH_SNP] = 1;
    `BANK_WAIT(snoops[2].forwarded >= 0, 40, "snoop not forwarded after a credit")

    bank_report::note("case: responses of the old epoch are stale");
    foreach (old_entries[index]) begin
      bit used = 0;
      foreach (env.model.open_txns[other]) if (env.model.open_txns[other].entry == old_entries[index]) used = 1;
      if (!used) begin
        stray(SOURCE_LINK_DRS, DRS_DATA_S, old_entries[index], BANK_ERROR_STALE, 1);
        stray(SOURCE_MESH_RSP, RSP_ACK, old_entries[index], BANK_ERROR_STALE);
      end
    end
    settle("after reset");

    bank_report::note("case: reset of six cycles under heavy traffic, traffic resumes at once");
    env.traffic.new_percent = 70;
    env.traffic.generate_traffic = 1;
    tick(1200);
    apply_reset(6);
    tick(1500);

    bank_report::note("case: scan shift in mid-traffic, then reset, then traffic");
    env.scan(40);
    tick(1);
    while (env.scan_left > 0 || env.in_reset || env.now <= env.reset_end + 1) tick();
    tick(1500);
    env.traffic.generate_traffic = 0;
    settle("scan shift and reset", 20000);
  endtask

  // Run with scarce header credits and slow line grants
  task automatic case_credits();
    case_full_replay_queue();
    bank_report::note("case: random traffic with scarce credits and mesh RSP places withheld for 200 cycles");
    env.traffic.add_lines(6);
    env.traffic.read_weight = 60;
    env.ports.release_max = 12;
    env.ports.grant_percent = 30;
    env.ports.valid_percent[PORT_WDAT] = 60;
    env.ports.valid_percent[PORT_UPD] = 70;
    env.traffic.budget = 100000;
    env.traffic.generate_traffic = 1;
    for (int round = 0; round < 4; round++) begin
      tick(400);
      env.ports.credit_enable[DEST_MESH_RSP] = 0;
      tick(200);
      env.ports.credit_enable[DEST_MESH_RSP] = 1;
    end
    env.traffic.generate_traffic = 0;
    settle("credits", 20000);
  endtask

  // Run the selected test
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("step_limit=%d", step_limit));
    $display("bank bench: test %s seed %0d period %0.3f ns", test_name, seed, period_ns);
    env = new(seed);
    env.trace = $test$plusargs("trace");
    env.reset(8);
    tick(20);
    case (test_name)
      "pipeline": begin
        case_snoop_latency();
        case_no_wait();
        case_join_and_retire();
        case_chain_order();
        case_output_slot();
      end
      "reserve": begin
        case_reserve_edge();
        case_full_of_reads();
        case_writeback_without_entry();
      end
      "snoops": begin
        case_dirty_snoop_entry();
        case_snoop_chain();
        case_replays_waiting();
        case_held_responses();
        case_held_reads();
        case_held_sweep();
        case_snoop_window();
      end
      "errors": begin
        case_errors();
      end
      "reset": begin
        case_reset();
      end
      "credits": begin
        case_credits();
        case_parked_read_wait();
        case_replay_stream(0, PARKED_REPLAY_SETTINGS);
        case_replay_stream(1, GRANT_REPLAY_SETTINGS);
        case_update_without_hom_place();
        case_offer_in_turn();
      end
      "offer_turn": begin
        case_offer_in_turn();
      end
      "update_room": begin
        case_update_without_hom_place();
      end
      "parked": begin
        case_parked_read_wait();
      end
      "parked_replays": begin
        case_replay_stream(0, PARKED_REPLAY_SETTINGS);
      end
      "grant_replays": begin
        case_replay_stream(1, GRANT_REPLAY_SETTINGS);
      end
      "random": begin
        case (seed % 6)
          0: begin
            bank_report::note("random traffic: slow homes fill the bank");
            env.traffic.add_lines(12);
            env.traffic.home_max = 120;
            env.traffic.max_open = 60;
            env.traffic.new_percent = 60;
          end
          1: begin
            bank_report::note("random traffic: eight lines");
            env.traffic.add_lines(8);
            env.traffic.new_percent = 40;
          end
          2: begin
            bank_report::note("random traffic: two lines, many dirty responses");
            env.traffic.add_lines(2);
            env.traffic.dirty_percent = 50;
            env.traffic.max_snoops = 4;
          end
          3: begin
            bank_report::note("random traffic: writebacks and snoops, slow agents");
            env.traffic.add_lines(3);
            env.traffic.read_weight = 20;
            env.traffic.wb_weight = 40;
            env.traffic.snoop_weight = 40;
            env.traffic.agent_max = 30;
          end
          4: begin
            bank_report::note("random traffic: one line, scarce header places");
            env.traffic.add_lines(1);
            env.traffic.read_weight = 70;
            env.traffic.new_percent = 50;
            env.ports.release_max = 6;
          end
          default: begin
            bank_report::note("random traffic: five lines, throttled inputs and grants");
            env.traffic.add_lines(5);
            foreach (env.ports.valid_percent[port]) env.ports.valid_percent[port] = 50;
            env.ports.grant_percent = 50;
          end
        endcase
        run_random(1500);
      end
      default: bank_report::fail($sformatf("unknown test %s", test_name));
    endcase
    env.summary();
    if (!env.idle()) begin
      bank_report::fail("traffic still open at the end");
      env.model.report_open();
    end
    if (bank_report::errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", bank_report::errors);
      $error("bank bench failed");
    end
    $finish;
  end

endmodule
