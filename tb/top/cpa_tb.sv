// Coherence proxy agent top testbench

`timescale 1ns / 1ps

`define TOP_WAIT(condition, limit, text) \
  begin \
    longint waited_from; \
    waited_from = env.log.cycle; \
    while (!(condition)) begin \
      if (env.log.cycle - waited_from > (limit)) give_up(text); \
      @(cycle_done); \
    end \
  end

module cpa_tb;

  import cpa_pkg::*;
  import cpa_tb_pkg::*;

  // Clock and reset
  logic clk;
  logic rst_n;
  realtime half_period;

  // Agent ports
  logic mesh_in_req_valid;
  logic [HDR_BITS-1:0] mesh_in_req_hdr;
  logic mesh_in_req_credit;
  logic mesh_in_rsp_valid;
  logic [HDR_BITS-1:0] mesh_in_rsp_hdr;
  logic mesh_in_rsp_credit;
  logic mesh_in_dat_valid;
  logic [DATA_BITS-1:0] mesh_in_dat_data;
  logic [MESH_IN_TAG_BITS-1:0] mesh_in_dat_tag;
  logic mesh_in_dat_credit;
  logic mesh_out_snp_valid;
  logic [HDR_BITS-1:0] mesh_out_snp_hdr;
  logic mesh_out_snp_credit;
  logic mesh_out_rsp_valid;
  logic [HDR_BITS-1:0] mesh_out_rsp_hdr;
  logic mesh_out_rsp_credit;
  logic mesh_out_dat_valid;
  logic [DATA_BITS-1:0] mesh_out_dat_data;
  logic [MESH_OUT_TAG_BITS-1:0] mesh_out_dat_tag;
  logic mesh_out_dat_credit;
  logic link_rx_valid;
  logic [FLIT_BITS-1:0] link_rx_flit;
  logic [3:0] link_rx_credit;
  logic link_tx_valid;
  logic [FLIT_BITS-1:0] link_tx_flit;
  logic [3:0] link_tx_credit;
  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  cpa_top dut (
    .clk(clk),
    .rst_n(rst_n),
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
    .mesh_out_snp_valid(mesh_out_snp_valid),
    .mesh_out_snp_hdr(mesh_out_snp_hdr),
    .mesh_out_snp_credit(mesh_out_snp_credit),
    .mesh_out_rsp_valid(mesh_out_rsp_valid),
    .mesh_out_rsp_hdr(mesh_out_rsp_hdr),
    .mesh_out_rsp_credit(mesh_out_rsp_credit),
    .mesh_out_dat_valid(mesh_out_dat_valid),
    .mesh_out_dat_data(mesh_out_dat_data),
    .mesh_out_dat_tag(mesh_out_dat_tag),
    .mesh_out_dat_credit(mesh_out_dat_credit),
    .link_rx_valid(link_rx_valid),
    .link_rx_flit(link_rx_flit),
    .link_rx_credit(link_rx_credit),
    .link_tx_valid(link_tx_valid),
    .link_tx_flit(link_tx_flit),
    .link_tx_credit(link_tx_credit),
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
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  environment env;
  event cycle_done;
  int seed;
  bit seeded;
  string test_name;
  longint cycle_limit;
  bit enabled;
  bit counts_exact;
  logic [31:0] expected_error;

  // Clock from the period given on the command line
  initial begin
    real period_ns;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.111;
    end
    half_period = period_ns / 2.0;
    clk = 0;
    forever begin
      #(half_period);
      clk = ~clk;
    end
  end

  // Drive every input at the falling edge
  initial begin
    rst_n = 1;
    drive_inputs('0);
  end

  task automatic drive_inputs(dut_inputs_t inputs);
    rst_n = inputs.rst_n;
    mesh_in_req_valid = inputs.mesh_in_req_valid;
    mesh_in_req_hdr = inputs.mesh_in_req_hdr;
    mesh_in_rsp_valid = inputs.mesh_in_rsp_valid;
    mesh_in_rsp_hdr = inputs.mesh_in_rsp_hdr;
    mesh_in_dat_valid = inputs.mesh_in_dat_valid;
    mesh_in_dat_data = inputs.mesh_in_dat_data;
    mesh_in_dat_tag = inputs.mesh_in_dat_tag;
    mesh_out_snp_credit = inputs.mesh_out_snp_credit;
    mesh_out_rsp_credit = inputs.mesh_out_rsp_credit;
    mesh_out_dat_credit = inputs.mesh_out_dat_credit;
    link_rx_valid = inputs.link_rx_valid;
    link_rx_flit = inputs.link_rx_flit;
    link_tx_credit = inputs.link_tx_credit;
    ahb_hsel = inputs.ahb_hsel;
    ahb_haddr = inputs.ahb_haddr;
    ahb_htrans = inputs.ahb_htrans;
    ahb_hwrite = inputs.ahb_hwrite;
    ahb_hsize = inputs.ahb_hsize;
    ahb_hwdata = inputs.ahb_hwdata;
    ahb_hready = inputs.ahb_hready;
    scan_en = inputs.scan_en;
    scan_in = inputs.scan_in;
  endtask

  always @(negedge clk) begin
    dut_outputs_t outputs;
    dut_inputs_t inputs;
    if (env != null) begin

      // Seed this process too, since the models draw their traffic here
      if (!seeded) begin
        void'($urandom(seed));
        seeded = 1;
      end
      outputs.mesh_in_req_credit = mesh_in_req_credit;
      outputs.mesh_in_rsp_credit = mesh_in_rsp_credit;
      outputs.mesh_in_dat_credit = mesh_in_dat_credit;
      outputs.mesh_out_snp_valid = mesh_out_snp_valid;
      outputs.mesh_out_snp_hdr = mesh_out_snp_hdr;
      outputs.mesh_out_rsp_valid = mesh_out_rsp_valid;
      outputs.mesh_out_rsp_hdr = mesh_out_rsp_hdr;
      outputs.mesh_out_dat_valid = mesh_out_dat_valid;
      outputs.mesh_out_dat_data = mesh_out_dat_data;
      outputs.mesh_out_dat_tag = mesh_out_dat_tag;
      outputs.link_rx_credit = link_rx_credit;
      outputs.link_tx_valid = link_tx_valid;
      outputs.link_tx_flit = link_tx_flit;
      outputs.ahb_hreadyout = ahb_hreadyout;
      outputs.ahb_hresp = ahb_hresp;
      outputs.ahb_hrdata = ahb_hrdata;
      env.step(outputs, inputs);
      drive_inputs(inputs);
      if (env.log.cycle > cycle_limit) begin
        env.log.error($sformatf("watchdog: run %s passed %0d cycles", test_name, cycle_limit));
        env.report_state();
        $display("BENCH FAIL");
        $finish;
      end
      ->cycle_done;
    end
  end

  // Waiting
  task automatic wait_cycles(int count);
    repeat (count) @(cycle_done);
  endtask

  task automatic wait_idle(string what, int limit = 6000);
    longint start;
    start = env.log.cycle;
    while (!env.idle()) begin
      if (env.log.cycle - start > limit) begin
        env.log.error($sformatf("%s did not complete within %0d cycles", what, limit));
        env.report_state();
        $display("BENCH FAIL");
        $finish;
      end
      @(cycle_done);
    end
  endtask

  // Register accesses
  task automatic register_access(bit write, logic [11:0] address, logic [31:0] write_data,
                                 output logic [31:0] read_data, output bit error);
    int id;
    longint start;
    id = env.registers.request(write, address, write_data);
    start = env.log.cycle;
    while (!env.registers.done.exists(id)) begin
      if (env.log.cycle - start > 100) begin
        env.log.error($sformatf("register access to %03h did not complete", address));
        $display("BENCH FAIL");
        $finish;
      end
      @(cycle_done);
    end
    read_data = env.registers.read_data[id];
    error = env.registers.error_response[id];
  endtask

  task automatic register_read(logic [11:0] address, output logic [31:0] data);
    bit error;
    register_access(0, address, '0, data, error);
    if (error) begin
      env.log.error($sformatf("register read of %03h got an ERROR response", address));
    end
  endtask

  task automatic register_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] ignored;
    bit error;
    register_access(1, address, data, ignored, error);
    if (error) begin
      env.log.error($sformatf("register write of %03h got an ERROR response", address));
    end
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] mask, logic [31:0] expected, string what);
    logic [31:0] value;
    register_read(address, value);
    if ((value & mask) !== (expected & mask)) begin
      env.log.error($sformatf("%s: register %03h reads %08h, expected %08h under mask %08h", what, address, value, expected, mask));
    end
  endtask

  // Reset, parameters and enable
  task automatic reset_agent(int cycles, bit alone);
    env.start_reset(cycles, alone);
    while (env.reset_cycles > 0) begin
      @(cycle_done);
    end
  endtask

  task automatic read_parameters();
    logic [31:0] value;
    register_read(REG_PARAMS, value);
    if (value[5:0] < 24 || value[5:0] > 32 || value[11:8] < 1 || value[19:16] != BANKS) begin
      env.log.error($sformatf("PARAMS reads %08h", value));
    end
    if (value[5:0] != ENTRIES || value[11:8] != SNOOP_RESERVE) begin
      env.log.error($sformatf("PARAMS reads %08h, the package gives ENTRIES %0d and SNOOP_RESERVE %0d", value, ENTRIES, SNOOP_RESERVE));
    end
    env.reference.entries = value[5:0];
    env.reference.snoop_reserve = value[11:8];
  endtask

  task automatic set_enable(bit value);
    register_write(REG_CTRL, {31'h0, value});
    enabled = value;
  endtask

  task automatic new_environment(int agent_count);
    env = new(agent_count);
    env.log.verbose = $test$plusargs("verbose");
    void'($value$plusargs("error_limit=%d", env.log.error_limit));
    enabled = 0;
    counts_exact = 1;
    expected_error = 0;
  endtask

  task automatic start_run(int agent_count);
    new_environment(agent_count);
    reset_agent(6, 0);
    read_parameters();
    set_enable(1);
    wait_cycles(12);
  endtask

  // Drain, then hold the credits, registers and counters to the model
  task automatic finish_run();
    env.mesh.traffic_percent = 0;
    env.home.remote_percent = 0;
    env.home.release_reads();
    env.mesh.release_acks();
    env.mesh.release_writeback_data();
    env.mesh.hold_grants = 0;
    env.mesh.release_grants(-1);
    for (int channel = 0; channel < 3; channel++) begin
      env.mesh.set_withhold(channel, 0);
    end
    env.link.hom.withhold = 0;
    wait_idle("final drain");
    wait_cycles(30);

    if (env.mesh.request_credits != (enabled ? MESH_REQ_CREDITS : 0) || env.mesh.response_credits != MESH_RSP_CREDITS ||
        env.mesh.data_credits != MESH_DAT_CREDITS) begin
      env.log.error($sformatf("mesh credits after the drain: REQ %0d RSP %0d DAT %0d",
                              env.mesh.request_credits, env.mesh.response_credits, env.mesh.data_credits));
    end
    if (env.link.credits[CLASS_SNP] != (enabled ? LINK_SNP_CREDITS : 0) || env.link.credits[CLASS_NDR] != LINK_NDR_CREDITS ||
        env.link.credits[CLASS_DRS] != LINK_DRS_CREDITS) begin
      env.log.error($sformatf("link credits after the drain: SNP %0d NDR %0d DRS %0d",
                              env.link.credits[CLASS_SNP], env.link.credits[CLASS_NDR], env.link.credits[CLASS_DRS]));
    end

    if (env.home.departed_count() != 0) begin
      env.log.error($sformatf("%0d writebacks left their caching agents and never reached their home", env.home.departed_count()));
    end

    expect_register(REG_ERROR, 32'hf, expected_error, "error bits at the end");
    expect_register(REG_STATUS, 32'h1ff01, 32'h1, "status when idle");
    for (int bank = 0; bank < BANKS; bank++) begin
      expect_register(REG_OCCUPANCY + 12'(4 * bank), 32'h3f, 32'h0, "occupancy when idle");
    end
    if (counts_exact) begin
      expect_register(REG_REQUESTS, 32'hffffffff, env.reference.requests, "requests accepted");
      expect_register(REG_SNOOPS, 32'hffffffff, env.reference.snoops, "snoops accepted");
      expect_register(REG_TX_LINES, 32'hffffffff, env.reference.tx_lines, "lines sent on the link");
      expect_register(REG_RX_LINES, 32'hffffffff, env.reference.rx_lines, "lines received on the link");
    end
    $display("run %s: %0d cycles, %0d transactions completed, %0d reads checked against the last written value",
             test_name, env.log.cycle, env.reference.completed, env.store.checks);
    if (env.log.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", env.log.errors);
    end
    $finish;
  endtask

  // Helpers for the runs
  task automatic give_up(string what);
    env.log.error(what);
    env.report_state();
    $display("BENCH FAIL");
    $finish;
  endtask

  task automatic wait_granted(int agent, line_t line);
    longint start;
    start = env.log.cycle;
    while (!env.mesh.granted(agent, line)) begin
      if (env.log.cycle - start > 400) begin
        give_up($sformatf("writeback of line %010h was not granted", line));
      end
      @(cycle_done);
    end
  endtask

  task automatic wait_completion(int agent, line_t line);
    longint start;
    start = env.log.cycle;
    while (!env.mesh.completed(agent, line)) begin
      if (env.log.cycle - start > 600) begin
        give_up($sformatf("read of line %010h was not completed", line));
      end
      @(cycle_done);
    end
  endtask

  task automatic wait_home_line(line_t line, int limit);
    longint start;
    start = env.log.cycle;
    while (env.home.active.exists(line)) begin
      if (env.log.cycle - start > limit) begin
        give_up($sformatf("home of line %010h did not finish its requests", line));
      end
      @(cycle_done);
    end
  endtask

  task automatic wait_home_reads(int count, int limit);
    longint start;
    start = env.log.cycle;
    while (env.home.read_lines.num() < count) begin
      if (env.log.cycle - start > limit) begin
        give_up($sformatf("only %0d of %0d reads reached their home", env.home.read_lines.num(), count));
      end
      @(cycle_done);
    end
  endtask

  task automatic wait_snoops_forwarded(int count, int limit);
    longint start;
    start = env.log.cycle;
    while (env.mesh.snoops_seen < count) begin
      if (env.log.cycle - start > limit) begin
        give_up($sformatf("only %0d of %0d snoops reached the mesh", env.mesh.snoops_seen, count));
      end
      @(cycle_done);
    end
  endtask

  function automatic int bound_tid(line_t line, kind_t kind);
    foreach (env.reference.live[tid]) begin
      tracked_transaction transaction;
      transaction = env.reference.live[tid];
      if (transaction.line == line && transaction.kind == kind) begin
        return tid;
      end
    end
    return -1;
  endfunction

  // The open writeback of a line from one caching agent, once the agent has granted it
  function automatic tracked_transaction live_writeback(line_t line, int agent);
    foreach (env.reference.live[tid]) begin
      tracked_transaction transaction;
      transaction = env.reference.live[tid];
      if (transaction.line == line && transaction.kind == KIND_WRITEBACK && transaction.node == env.mesh.agents[agent].node) begin
        return transaction;
      end
    end
    return null;
  endfunction

  // Messages out of the agent on the mesh and the link, acknowledgement fields included
  function automatic longint port_messages();
    return env.mesh.snoops_seen + env.mesh.responses_out + env.mesh.beats_out + env.link.seq;
  endfunction

  // Withhold link HOM credits and use up the ones the agent holds with reads of other banks
  task automatic use_up_hom_credits(int avoid_bank);
    int count;
    env.link.hom.withhold = 1;
    count = env.link.hom.held;
    for (int index = 0; index < count; index++) begin
      line_t line;
      line = env.fresh_line();
      if (bank_of(line) == 3'(avoid_bank)) begin
        line = env.fresh_line();
      end
      env.mesh.issue_read(index % 4, line, REQ_RD_SHARED);
    end
    wait_idle("reads that use up the link HOM credits");
    if (env.link.hom.held != 0) begin
      give_up($sformatf("bench: the agent still holds %0d link HOM credits", env.link.hom.held));
    end
  endtask

  // Cycles for 100 lines between two line events, away from the start and the end
  function automatic int per_hundred(longint cycles[$], int first, int last);
    if (cycles.size() <= last) begin
      env.log.error($sformatf("only %0d lines recorded for a line rate", cycles.size()));
      return -1;
    end
    return int'((cycles[last] - cycles[first]) * 100 / (last - first));
  endfunction

  task automatic quiet_models();
    env.mesh.traffic_percent = 0;
    env.home.remote_percent = 0;
    env.mesh.snoop_delay_min = 0;
    env.mesh.snoop_delay_max = 0;
    env.mesh.ack_delay_max = 0;
    env.mesh.writeback_delay_min = 0;
    env.mesh.writeback_delay_max = 0;
    env.mesh.beat_gap_max = 0;
    env.mesh.data_first_percent = 0;
    env.home.delay_min = 0;
    env.home.delay_max = 0;
    env.link.gap_percent = 0;
    env.link.slot_one_percent = 0;
    env.link.pack_mode = 0;
    env.link.hom.delay_max = 0;
    env.mesh.set_credit_delay(0);
  endtask

  task automatic mixed_traffic(int line_count, int cycles, int remote_per_mille);
    line_t lines[$];
    for (int index = 0; index < line_count; index++) begin
      lines.push_back(env.fresh_line());
    end
    env.mesh.traffic_lines = lines;
    env.mesh.traffic_percent = 30;
    env.mesh.writeback_percent = 25;
    env.mesh.own_percent = 40;
    env.mesh.agent_limit = 12;
    env.mesh.snoop_delay_max = 4;
    env.mesh.ack_delay_max = 3;
    env.mesh.writeback_delay_max = 3;
    env.mesh.data_first_percent = 30;
    env.home.remote_lines = lines;
    env.home.remote_percent = remote_per_mille;
    env.home.remote_limit = 12;
    env.home.delay_max = 6;
    wait_cycles(cycles);
    env.mesh.traffic_percent = 0;
    env.home.remote_percent = 0;
    wait_idle("mixed traffic");
    quiet_models();
  endtask

  // Reads and writebacks together at full offered load, on fresh lines or, with a stride, on
  // lines that many line addresses apart
  task automatic measure_line_rates(int stride, output int link_tx, output int link_rx, output int mesh_in,
                                    output int mesh_out);
    int pairs;
    line_t victims[$];
    line_t base;
    pairs = 320;
    quiet_models();
    if (stride != 0) begin
      base = env.fresh_line();
      env.skip_lines(2 * pairs * stride);
    end
    for (int index = 0; index < pairs; index++) begin
      line_t line;
      line = stride == 0 ? env.fresh_line() : base + 40'(stride) * 40'(2 * index);
      env.mesh.preload(index % 4, line, env.store.fresh_value());
      env.home.mark_held(line);
      victims.push_back(line);
    end
    env.mesh.clear_counts();
    env.link.tx_line_cycles.delete();
    env.link.rx_line_cycles.delete();
    env.mesh.record_lines = 1;
    env.link.record_lines = 1;
    for (int index = 0; index < pairs; index++) begin
      line_t line;
      line = stride == 0 ? env.fresh_line() : base + 40'(stride) * 40'(2 * index + 1);
      env.mesh.issue_read(index % 4, line, (index % 2 == 1) ? REQ_RD_OWN : REQ_RD_SHARED);
      env.mesh.issue_writeback(index % 4, victims[index]);
    end
    wait_idle("line rate traffic");
    env.mesh.record_lines = 0;
    env.link.record_lines = 0;
    link_tx = per_hundred(env.link.tx_line_cycles, 60, 260);
    link_rx = per_hundred(env.link.rx_line_cycles, 60, 260);
    mesh_in = per_hundred(env.mesh.in_line_cycles, 60, 260);
    mesh_out = per_hundred(env.mesh.out_line_cycles, 60, 260);
  endtask

  // Cycles from the first offered transfer until the agent has taken 1,000 new transactions.
  // Writebacks are answered with a cancel and snoops find no copy, so no line moves.
  task automatic measure_acceptance(bit strided, output int cycles);
    int offered;
    line_t writeback_lines[$];
    line_t snoop_lines[$];
    line_t base;
    longint start;
    offered = 700;
    quiet_models();
    base = env.fresh_line();
    base[5:0] = 0;
    for (int index = 0; index < offered; index++) begin
      if (strided) begin
        writeback_lines.push_back(base + 40'(64 * index));
        snoop_lines.push_back(base + 40'(64 * index + 1));
      end else begin
        writeback_lines.push_back(env.fresh_line());
        snoop_lines.push_back(env.fresh_line());
      end
    end
    env.skip_lines(64 * offered + 64);
    env.mesh.set_cancel_writebacks(1);
    for (int index = 0; index < offered; index++) begin
      env.mesh.preload(index % 4, writeback_lines[index], env.store.fresh_value());
    end
    env.home.always_snoop_remote = 1;
    env.mesh.clear_counts();
    start = env.log.cycle;
    for (int index = 0; index < offered; index++) begin
      env.mesh.issue_writeback(index % 4, writeback_lines[index]);
      env.home.remote_request(snoop_lines[index], HOM_RD_SHARED);
    end
    while (env.mesh.grants_seen + env.mesh.snoops_seen < 1000) begin
      if (env.log.cycle - start > 5000) begin
        give_up("1,000 new transactions were not accepted");
      end
      @(cycle_done);
    end
    cycles = int'(env.log.cycle - start);
    wait_idle("acceptance traffic");
    env.mesh.set_cancel_writebacks(0);
    env.home.always_snoop_remote = 0;
  endtask

  // Snoop pairs without conflict, HOM credits withheld and reads joining chains
  task automatic measure_snoop_latency(output int worst);
    line_t hot[$];
    int forwarded;
    quiet_models();
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int index = 0; index < 3; index++) begin
        hot.push_back(env.fresh_line_in_bank(bank));
      end
    end
    env.home.hold_reads = 1;
    env.link.hom.withhold = 1;
    env.mesh.traffic_lines = hot;
    env.mesh.traffic_percent = 4;
    env.mesh.own_percent = 50;
    env.mesh.writeback_percent = 0;
    env.mesh.agent_limit = 24;
    wait_cycles(150);
    env.link.pack_mode = 1;
    env.home.always_snoop_remote = 1;
    env.reference.measure_latency = 1;
    env.reference.latency_limit = 10;
    env.reference.worst_latency = 0;
    for (int pair = 0; pair < 48; pair++) begin
      forwarded = env.mesh.snoops_seen;
      if (pair % 2 == 0) begin
        env.home.remote_request(env.fresh_line_in_bank(pair / 2 % BANKS), HOM_RD_SHARED);
        env.home.remote_request(env.fresh_line_in_bank(pair / 2 % BANKS), HOM_RD_OWN);
      end else begin
        env.home.remote_request(env.fresh_line(), HOM_RD_SHARED);
        env.home.remote_request(env.fresh_line(), HOM_RD_OWN);
      end
      wait_snoops_forwarded(forwarded + 2, 200);
      wait_cycles($urandom_range(6));
    end
    worst = env.reference.worst_latency;
    env.reference.measure_latency = 0;
    env.link.pack_mode = 0;
    env.home.always_snoop_remote = 0;
    env.mesh.traffic_percent = 0;
    wait_cycles(20);
    env.link.hom.withhold = 0;
    env.home.release_reads();
    wait_idle("snoop latency traffic");
  endtask

  task automatic run_workload();
    int accept;
    int link_tx;
    int link_rx;
    int mesh_in;
    int mesh_out;
    int latency;
    cycle_limit = 40000;
    start_run(4);

    $display("workload: reads, writebacks and snoops on shared lines");
    mixed_traffic(96, 3000, 200);

    $display("workload: reads and writebacks at full offered load");
    measure_line_rates(0, link_tx, link_rx, mesh_in, mesh_out);

    $display("workload: new transactions without data at full offered load");
    measure_acceptance(0, accept);

    $display("workload: snoops in pairs with HOM credits withheld");
    measure_snoop_latency(latency);

    // Caching agents take a writeback's txn for their next request, so the scoreboard must match by tid
    $display("workload: %0d reads reached the home while a writeback with the same node and txn was open",
             env.reference.shared_requester_reads);
    if (env.reference.shared_requester_reads == 0) begin
      env.log.error("bench: no read reached the home while a writeback with its node and txn was open");
    end

    $display("FIGURE cycles_per_1000_txn %0d", accept);
    $display("FIGURE link_tx_cycles_per_100_lines %0d", link_tx);
    $display("FIGURE link_rx_cycles_per_100_lines %0d", link_rx);
    $display("FIGURE mesh_in_cycles_per_100_lines %0d", mesh_in);
    $display("FIGURE mesh_out_cycles_per_100_lines %0d", mesh_out);
    $display("FIGURE snoop_latency_cycles %0d", latency);
    finish_run();
  endtask

  task automatic run_stride();
    int accept;
    int link_tx;
    int link_rx;
    int mesh_in;
    int mesh_out;
    cycle_limit = 20000;
    start_run(4);
    $display("stride: new transactions without data on lines 4 KB apart");
    measure_acceptance(1, accept);
    $display("FIGURE cycles_per_1000_txn_stride %0d", accept);

    // Lines 128 KB apart agree in every line address bit below the stride
    $display("stride: reads and writebacks at full offered load on lines 128 KB apart");
    measure_line_rates(2048, link_tx, link_rx, mesh_in, mesh_out);
    $display("FIGURE link_tx_cycles_per_100_lines_stride %0d", link_tx);
    $display("FIGURE link_rx_cycles_per_100_lines_stride %0d", link_rx);
    $display("FIGURE mesh_in_cycles_per_100_lines_stride %0d", mesh_in);
    $display("FIGURE mesh_out_cycles_per_100_lines_stride %0d", mesh_out);
    $display("stride: reads, writebacks and snoops");
    mixed_traffic(48, 1000, 200);
    finish_run();
  endtask

  // Two writebacks of one line unsent at once, the first waiting for its cancel. The bank is filled
  // with reads above the reserve, so that CA1's writeback waits without an entry while CA2's read for
  // ownership takes the line from CA1 through the home's snoop. The mesh holds every grant. CA2 then
  // writes back, and a remote request snoops CA2, whose dirty response is held. With both_marked set,
  // CA2's writeback has its entry before the response arrives and the response waits for both
  // cancels. Otherwise the response marks CA1's writeback alone and leaves at its cancel.
  task automatic response_held_by_two_writebacks(bit both_marked);
    int bank;
    int entries;
    int reserve;
    int forwarded;
    line_t line;
    line_t fillers[$];
    tracked_transaction first;
    tracked_transaction second;
    tracked_transaction response;
    string marked;
    bank = 4;
    entries = env.reference.entries;
    reserve = env.reference.snoop_reserve;
    for (int index = 0; index < entries - reserve - 1; index++) begin
      fillers.push_back(env.fresh_line_in_bank(bank));
      env.home.held_lines[fillers[index]] = 1;
      env.mesh.issue_read(index % 6, fillers[index], REQ_RD_SHARED);
    end
    wait_home_reads(entries - reserve - 1, 3000);

    // CA2's read takes the last entry above the reserve, and CA1's writeback waits behind it
    line = env.fresh_line_in_bank(bank);
    env.mesh.preload(1, line, env.store.fresh_value());
    env.home.mark_held(line);
    env.mesh.hold_grants = 1;
    env.mesh.issue_read(2, line, REQ_RD_OWN);
    env.mesh.issue_writeback(1, line);
    wait_completion(2, line);
    `TOP_WAIT(live_writeback(line, 1) != null, 400, "CA1's writeback did not get an entry")
    first = live_writeback(line, 1);

    // CA2 writes the line back, and a remote request snoops it before its grant
    env.mesh.issue_writeback(2, line);
    wait_cycles(20);
    if (both_marked) begin
      env.home.held_lines.delete(fillers[0]);
      `TOP_WAIT(live_writeback(line, 2) != null, 400, "CA2's writeback did not get an entry")
    end
    forwarded = env.mesh.snoops_seen;
    env.home.remote_request(line, HOM_RD_OWN);
    wait_snoops_forwarded(forwarded + 1, 200);
    response = env.reference.live[env.reference.last_snoop_tid];
    `TOP_WAIT(response.response_in && response.beats_in == 2, 200, "CA2 did not answer the snoop")
    // The open snoop holds an entry too, so two reads must retire before CA2's writeback gets one
    if (!both_marked) begin
      env.home.held_lines.delete(fillers[0]);
      env.home.held_lines.delete(fillers[1]);
      `TOP_WAIT(live_writeback(line, 2) != null, 400, "CA2's writeback did not get an entry")
    end
    second = live_writeback(line, 2);
    wait_cycles(30);
    if (response.finished) begin
      env.log.error($sformatf("%s left while %s and %s were unsent", response.describe(), first.describe(), second.describe()));
    end

    // Deliver the grants one at a time, each answered with a cancel
    env.mesh.release_grants(1);
    `TOP_WAIT(first.cancelled, 100, "CA1 did not cancel its writeback")
    wait_cycles(100);
    if (both_marked && response.finished) begin
      env.log.error($sformatf("%s left after the cancel of %s while %s was unsent", response.describe(), first.describe(), second.describe()));
    end else if (!both_marked && !response.finished) begin
      env.log.error($sformatf("%s, which waited for %s alone, was not released by its cancel", response.describe(), first.describe()));
    end
    env.mesh.release_grants(2);
    env.mesh.hold_grants = 0;
    `TOP_WAIT(second.cancelled && response.finished, 200, "the held response was not released by the second cancel")
    env.home.release_reads();
    wait_idle("response held by two writebacks");
    marked = both_marked ? "both writebacks" : "the first writeback";
    $display("chains: response marked by %s left %0d cycles after the first cancel, the second cancel came %0d cycles after it",
             marked, response.link_cycle - first.cancel_cycle, second.cancel_cycle - first.cancel_cycle);
  endtask

  task automatic run_chains();
    line_t hot[$];
    line_t line;
    cycle_limit = 30000;
    start_run(6);

    $display("chains: reads, writebacks and snoops on four lines");
    hot.push_back(env.fresh_line_in_bank(0));
    hot.push_back(env.fresh_line_in_bank(0));
    hot.push_back(env.fresh_line_in_bank(5));
    hot.push_back(env.fresh_line_in_bank(5));
    env.mesh.traffic_lines = hot;
    env.mesh.traffic_percent = 30;
    env.mesh.own_percent = 50;
    env.mesh.writeback_percent = 20;
    env.mesh.agent_limit = 4;
    env.mesh.snoop_delay_max = 10;
    env.mesh.ack_delay_max = 10;
    env.mesh.writeback_delay_max = 10;
    env.mesh.beat_gap_max = 2;
    env.mesh.data_first_percent = 50;
    env.home.delay_max = 20;
    env.home.remote_lines = hot;
    env.home.remote_percent = 100;
    env.home.remote_limit = 2;
    wait_cycles(2500);
    env.mesh.traffic_percent = 0;
    env.home.remote_percent = 0;
    wait_idle("chain traffic");
    quiet_models();

    $display("chains: a read joins a chain as the old tail is acknowledged");
    for (int offset = -3; offset <= 8; offset++) begin
      line = env.fresh_line_in_bank(2);
      env.mesh.hold_acks = 1;
      env.mesh.issue_read(0, line, REQ_RD_SHARED);
      wait_completion(0, line);
      env.mesh.hold_acks = 0;
      if (offset >= 0) begin
        env.mesh.issue_read(1, line, REQ_RD_OWN);
        wait_cycles(offset);
        env.mesh.release_acks();
      end else begin
        env.mesh.release_acks();
        wait_cycles(-offset);
        env.mesh.issue_read(1, line, REQ_RD_OWN);
      end
      wait_idle("join against an acknowledgement");
    end

    $display("chains: writeback with late data, a read and its home's snoop");
    line = env.fresh_line();
    env.mesh.preload(0, line, env.store.fresh_value());
    env.home.mark_held(line);
    env.mesh.hold_writeback_data = 1;
    env.mesh.issue_writeback(0, line);
    wait_granted(0, line);
    env.mesh.hold_writeback_data = 0;
    env.mesh.issue_read(1, line, REQ_RD_SHARED);
    wait_cycles(120);
    env.mesh.release_writeback_data();
    wait_idle("writeback with late data");

    $display("chains: snoops of one line back to back");
    line = env.fresh_line();
    env.mesh.preload(0, line, env.store.fresh_value());
    env.home.mark_held(line);
    env.mesh.snoop_delay_min = 20;
    env.mesh.snoop_delay_max = 30;
    env.home.inject_snoop(line, SNP_DATA);
    env.home.inject_snoop(line, SNP_DATA);
    env.home.inject_snoop(line, SNP_INV);
    wait_idle("snoop chain");
    env.mesh.snoop_delay_min = 0;
    env.mesh.snoop_delay_max = 0;

    $display("chains: snoops of one line behind an unsent writeback");
    line = env.fresh_line();
    env.mesh.preload(2, line, env.store.fresh_value());
    env.home.mark_held(line);
    env.mesh.hold_writeback_data = 1;
    env.mesh.issue_writeback(2, line);
    wait_granted(2, line);
    env.mesh.hold_writeback_data = 0;
    env.home.inject_snoop(line, SNP_INV);
    env.home.inject_snoop(line, SNP_DATA);
    wait_cycles(80);
    env.mesh.release_writeback_data();
    wait_idle("snoops behind a writeback");

    $display("chains: remote snoops while a local read waits at its home");
    line = env.fresh_line();
    env.mesh.preload(0, line, env.store.fresh_value());
    env.home.mark_held(line);
    env.home.delay_max = 10;
    env.mesh.issue_read(1, line, REQ_RD_OWN);
    env.home.remote_request(line, HOM_RD_OWN);
    env.home.remote_request(line, HOM_RD_SHARED);
    wait_idle("snoops behind a local read");

    $display("chains: a writeback while a local read waits at its home");
    line = env.fresh_line();
    env.mesh.preload(2, line, env.store.fresh_value());
    env.home.mark_held(line);
    env.mesh.issue_read(3, line, REQ_RD_SHARED);
    env.home.remote_request(line, HOM_RD_SHARED);
    wait_cycles(5);
    env.mesh.issue_writeback(2, line);
    wait_idle("writeback behind a local read");
    quiet_models();

    $display("chains: a snoop response held by two writebacks of its line, one waiting for its cancel");
    response_held_by_two_writebacks(1);
    $display("chains: a snoop response held by the first of two writebacks, the second opened after it");
    response_held_by_two_writebacks(0);
    finish_run();
  endtask

  task automatic run_reserve();
    int entries;
    int reserve;
    int bank;
    line_t line;
    line_t writeback_line;
    line_t written_lines[$];
    line_t snooped_lines[$];
    cycle_limit = 40000;
    start_run(40);
    entries = env.reference.entries;
    reserve = env.reference.snoop_reserve;
    bank = 3;

    $display("reserve: a bank full of reads of one line whose home snoops first");
    line = env.fresh_line_in_bank(bank);
    env.mesh.preload(0, line, env.store.fresh_value());
    env.home.mark_held(line);
    env.home.delay_max = 4;
    for (int agent = 1; agent <= entries - reserve + 4 && agent < 40; agent++) begin
      env.mesh.issue_read(agent, line, (agent % 3 == 0) ? REQ_RD_OWN : REQ_RD_SHARED);
    end
    wait_idle("reads of one line", 20000);
    env.home.delay_max = 0;

    $display("reserve: snoops in turn while local reads fill the bank");
    env.home.hold_reads = 1;
    for (int index = 0; index < entries - reserve; index++) begin
      env.mesh.issue_read(index % 40, env.fresh_line_in_bank(bank), REQ_RD_SHARED);
    end
    wait_home_reads(entries - reserve, 3000);
    expect_register(REG_OCCUPANCY + 12'(4 * bank), 32'h3f, entries - reserve, "OCCUPANCY of a bank full of reads");
    line = env.fresh_line_in_bank(bank);
    env.mesh.preload(1, line, env.store.fresh_value());
    env.home.mark_held(line);
    for (int index = 0; index < 6; index++) begin
      env.home.remote_request(line, (index % 2 == 1) ? HOM_RD_OWN : HOM_RD_SHARED);
    end
    wait_home_line(line, 3000);

    $display("reserve: a writeback without an entry meets a snoop of its line");
    writeback_line = env.fresh_line_in_bank(bank);
    env.mesh.preload(2, writeback_line, env.store.fresh_value());
    env.home.mark_held(writeback_line);
    env.mesh.issue_writeback(2, writeback_line);
    wait_cycles(40);
    if (env.mesh.granted(2, writeback_line)) begin
      env.log.error("a writeback was granted one of the reserved entries");
    end
    expect_register(REG_OCCUPANCY + 12'(4 * bank), 32'h3f, entries - reserve, "OCCUPANCY with a writeback waiting for an entry");
    env.home.remote_request(writeback_line, HOM_RD_OWN);
    wait_home_line(writeback_line, 1000);
    line = env.fresh_line_in_bank(bank);
    env.mesh.preload(3, line, env.store.fresh_value());
    env.home.mark_held(line);
    env.mesh.issue_writeback(3, line);
    wait_cycles(20);
    env.home.remote_request(line, HOM_RD_SHARED);
    wait_home_line(line, 1000);
    if (env.mesh.granted(2, writeback_line)) begin
      env.log.error("a writeback was granted one of the reserved entries");
    end
    env.home.release_reads();
    wait_idle("writebacks after the reads");

    $display("reserve: dirty snoops while the link holds their responses");
    env.link.hom.withhold = 1;
    for (int index = 0; index < 12; index++) begin
      line = env.fresh_line_in_bank(bank);
      env.mesh.preload(4 + index, line, env.store.fresh_value());
      env.home.mark_held(line);
      env.home.remote_request(line, (index % 3 == 2) ? HOM_RD_SHARED : HOM_RD_OWN);
    end
    wait_cycles(60);
    line = env.fresh_line_in_bank(bank);
    env.mesh.preload(20, line, env.store.fresh_value());
    env.mesh.issue_writeback(20, line);
    for (int index = 0; index < 4; index++) begin
      line = env.fresh_line_in_bank(bank);
      env.mesh.preload(21 + index, line, env.store.fresh_value());
      env.home.mark_held(line);
      env.home.remote_request(line, HOM_RD_OWN);
    end
    wait_cycles(200);
    env.link.hom.withhold = 0;
    wait_idle("dirty snoops");

    $display("reserve: bursts of dirty snoops in every bank above held reads");
    for (int fill = 12; fill <= 21; fill += 9) begin
      env.home.hold_reads = 1;
      for (int index = 0; index < fill * BANKS; index++) begin
        env.mesh.issue_read(index % 40, env.fresh_line_in_bank(index % BANKS), REQ_RD_SHARED);
      end
      wait_home_reads(fill * BANKS, 3000);
      for (int index = 0; index < 8 * BANKS; index++) begin
        line = env.fresh_line_in_bank(index % BANKS);
        env.mesh.preload(index % 40, line, env.store.fresh_value());
        env.home.mark_held(line);
        env.home.remote_request(line, HOM_RD_OWN);
      end
      wait_cycles(400);
      env.home.release_reads();
      wait_idle("dirty snoop bursts");
    end

    // Entries are taken lowest first, so 20 held reads put two snoops of bank 5 in entries 20
    // and 21. Ten dirty snoops of bank 6 use up the link's HOM credits and fill its line buffer
    // first, so the first snoop's line stays in the bank's output buffer and the second one's
    // waits in the read queue. An entry freed before its read would hand its rows to the second
    // writeback, whose data the waiting read would then send.
    $display("reserve: writebacks arrive while a snoop's line waits to be read");
    bank = 5;
    quiet_models();
    env.home.hold_reads = 1;
    for (int index = 0; index < 20; index++) begin
      env.mesh.issue_read(index, env.fresh_line_in_bank(bank), REQ_RD_SHARED);
    end
    wait_home_reads(20, 3000);
    env.link.hom.withhold = 1;
    for (int index = 0; index < 10; index++) begin
      line = env.fresh_line_in_bank(6);
      env.mesh.preload(20 + index, line, env.store.fresh_value());
      env.home.mark_held(line);
      env.home.remote_request(line, HOM_RD_OWN);
      snooped_lines.push_back(line);
    end
    wait_cycles(100);
    for (int index = 0; index < 2; index++) begin
      line = env.fresh_line_in_bank(bank);
      env.mesh.preload(30 + index, line, env.store.fresh_value());
      env.home.mark_held(line);
      env.home.remote_request(line, HOM_RD_OWN);
      snooped_lines.push_back(line);
      wait_cycles(3);
    end
    wait_cycles(40);
    for (int index = 0; index < 3; index++) begin
      line = env.fresh_line_in_bank(bank);
      env.mesh.preload(32 + index, line, env.store.fresh_value());
      env.home.mark_held(line);
      env.mesh.issue_writeback(32 + index, line);
      written_lines.push_back(line);
    end
    wait_cycles(100);
    env.link.hom.withhold = 0;
    env.home.release_reads();
    wait_idle("writebacks behind snoop data");

    // Read every line back from its home
    foreach (written_lines[index]) begin
      env.mesh.issue_read(index, written_lines[index], REQ_RD_SHARED);
    end
    foreach (snooped_lines[index]) begin
      env.mesh.issue_read(3 + index, snooped_lines[index], REQ_RD_SHARED);
    end
    wait_idle("reads of the written lines");
    finish_run();
  endtask

  task automatic run_credits();
    line_t lines[$];
    int received;
    cycle_limit = 30000;
    start_run(8);

    $display("credits: full load with homes slow to answer");
    for (int index = 0; index < 200; index++) begin
      lines.push_back(env.fresh_line());
    end
    env.mesh.traffic_lines = lines;
    env.mesh.traffic_percent = 60;
    env.mesh.writeback_percent = 25;
    env.mesh.own_percent = 40;
    env.mesh.agent_limit = 40;
    env.mesh.snoop_delay_max = 5;
    env.home.delay_min = 20;
    env.home.delay_max = 80;
    env.home.remote_lines = lines;
    env.home.remote_percent = 150;
    env.home.remote_limit = 16;
    wait_cycles(2000);
    env.mesh.traffic_percent = 0;
    env.home.remote_percent = 0;
    wait_idle("full load");
    quiet_models();

    $display("credits: mesh RSP credits withheld for 200 cycles during read data");
    for (int index = 0; index < 48; index++) begin
      env.mesh.issue_read(index % 8, env.fresh_line(), REQ_RD_SHARED);
    end
    received = env.reference.rx_lines;
    while (env.reference.rx_lines < received + 4) begin
      @(cycle_done);
    end
    env.mesh.set_withhold(CHANNEL_RSP, 1);
    wait_cycles(200);
    env.mesh.set_withhold(CHANNEL_RSP, 0);
    wait_idle("reads after the RSP stall");

    $display("credits: each output channel held in turn");
    lines.delete();
    for (int index = 0; index < 100; index++) begin
      lines.push_back(env.fresh_line());
    end
    env.mesh.traffic_lines = lines;
    env.mesh.traffic_percent = 30;
    env.mesh.agent_limit = 12;
    env.home.remote_lines = lines;
    env.home.remote_percent = 150;
    env.home.remote_limit = 12;
    env.home.delay_max = 6;
    for (int channel = 0; channel < 4; channel++) begin
      wait_cycles(100);
      if (channel < 3) begin
        env.mesh.set_withhold(channel, 1);
      end else begin
        env.link.hom.withhold = 1;
      end
      wait_cycles(150);
      if (channel < 3) begin
        env.mesh.set_withhold(channel, 0);
      end else begin
        env.link.hom.withhold = 0;
      end
    end

    $display("credits: credits returned late on every channel");
    env.mesh.set_credit_delay(8);
    env.link.hom.delay_max = 8;
    wait_cycles(1000);
    env.mesh.traffic_percent = 0;
    env.home.remote_percent = 0;
    wait_idle("traffic with late credits");
    quiet_models();
    finish_run();
  endtask

  // ERROR holds exactly the given bits and ERROR_INFO the first of them; then clear them
  task automatic expect_error(logic [3:0] bits, int bit_number, int tid, int other_tid, string what);
    logic [31:0] info;
    wait_cycles(40);
    expect_register(REG_ERROR, 32'hf, {28'h0, bits}, what);
    register_read(REG_ERROR_INFO, info);
    if (!info[31] || info[3:0] != bit_number ||
        (tid >= 0 && info[15:8] != tid && (other_tid < 0 || info[15:8] != other_tid))) begin
      env.log.error($sformatf("%s: ERROR_INFO reads %08h, expected bit %0d with tid %0d", what, info, bit_number, tid));
    end
    register_write(REG_ERROR, 32'hf);
    expect_register(REG_ERROR, 32'hf, 32'h0, {what, ", after clearing"});
  endtask

  function automatic logic [TID_BITS-1:0] free_tid(int bank);
    return {3'(bank), 5'($urandom_range(env.reference.entries - 1))};
  endfunction

  function automatic header_t noise_header(logic [3:0] opcode, logic [TID_BITS-1:0] tid);
    return make_header(opcode, tid, 8'($urandom), 12'($urandom), {$urandom, 8'($urandom)});
  endfunction

  // Send NDR_WB_DONE to a granted writeback whose data has not arrived, and RSP_ACK and DRS to the
  // read held behind it. Each sets ERROR.UNEXPECTED and changes nothing: the data still sends the
  // writeback and releases the read, and the home's own NDR_WB_DONE retires the writeback.
  task automatic responses_to_held_entries();
    int bank;
    line_t line;
    logic [TID_BITS-1:0] tid;
    logic [TID_BITS-1:0] read_tid;
    longint messages;
    tracked_transaction writeback;
    tracked_transaction read;
    bank = 6;
    line = env.fresh_line_in_bank(bank);
    expect_register(REG_OCCUPANCY + 12'(4 * bank), 32'h3f, 32'h0, "OCCUPANCY before a writeback and its held read");
    env.mesh.preload(0, line, env.store.fresh_value());
    env.mesh.hold_writeback_data = 1;
    env.mesh.issue_writeback(0, line);
    wait_granted(0, line);
    env.mesh.hold_writeback_data = 0;
    tid = env.mesh.agent_tid(0, line);
    writeback = env.reference.live[tid];
    env.mesh.issue_read(0, line, REQ_RD_OWN);
    last_sent_request(read);
    wait_cycles(30);
    expect_register(REG_OCCUPANCY + 12'(4 * bank), 32'h3f, 32'h2, "OCCUPANCY with a writeback and its held read");

    // The bank is otherwise empty, so the read holds the lowest entry that the writeback left free
    read_tid = {3'(bank), (tid[ENTRY_BITS-1:0] == 0) ? 5'd1 : 5'd0};
    messages = port_messages();
    env.link.inject(CLASS_NDR, noise_header(NDR_WB_DONE, tid), 0, '0);
    expect_error(4'b0010, ERROR_UNEXPECTED, tid, -1, "NDR to a writeback with a read held behind it");
    env.mesh.inject_response(noise_header(RSP_ACK, read_tid));
    expect_error(4'b0010, ERROR_UNEXPECTED, read_tid, -1, "RSP_ACK to a held read");
    env.link.inject(CLASS_DRS, noise_header(DRS_DATA_E, read_tid), 1, env.store.fresh_value());
    expect_error(4'b0010, ERROR_UNEXPECTED, read_tid, -1, "DRS to a held read");
    if (port_messages() != messages || writeback.writeback_sent || read.request_sent) begin
      env.log.error($sformatf("%0d messages left the agent after responses to a writeback and its held read",
                              port_messages() - messages));
    end
    expect_register(REG_OCCUPANCY + 12'(4 * bank), 32'h3f, 32'h2, "OCCUPANCY after the unexpected responses");

    // The data still sends the writeback ahead of the read, and the real NDR_WB_DONE retires it
    env.mesh.release_writeback_data();
    wait_idle("writeback and held read after unexpected responses");
    if (!writeback.writeback_sent || !writeback.done_in || !read.request_sent || read.request_seq < writeback.writeback_seq) begin
      env.log.error($sformatf("after unexpected responses: %s, %s", writeback.describe(), read.describe()));
    end
    if (read.tid != int'(read_tid)) begin
      env.log.error($sformatf("bench: the held read had tid %0d, not %0d as its responses assumed", read.tid, read_tid));
    end
    wait_cycles(10);
    expect_register(REG_OCCUPANCY + 12'(4 * bank), 32'h3f, 32'h0, "OCCUPANCY after the writeback and the read");
    $display("errors: writeback tid %0d and held read tid %0d completed after the unexpected responses", tid, read_tid);
  endtask

  task automatic run_errors();
    logic [TID_BITS-1:0] tid;
    int forwarded;
    int read_tid;
    int snoop_tid;
    line_t line;
    cycle_limit = 20000;
    start_run(4);
    counts_exact = 0;

    $display("errors: responses to free entries");
    tid = free_tid(1);
    env.mesh.inject_response(noise_header(RSP_ACK, tid));
    expect_error(4'b0001, ERROR_STALE, tid, -1, "RSP_ACK to a free entry");
    tid = free_tid(2);
    env.mesh.inject_response(noise_header(RSP_I, tid));
    expect_error(4'b0001, ERROR_STALE, tid, -1, "RSP_I to a free entry");
    tid = free_tid(3);
    env.mesh.inject_response(noise_header(RSP_WB_CANCEL, tid));
    expect_error(4'b0001, ERROR_STALE, tid, -1, "RSP_WB_CANCEL to a free entry");
    tid = free_tid(4);
    env.mesh.inject_beat({1'b0, tid}, {8{$urandom}});
    env.mesh.inject_beat({1'b1, tid}, {8{$urandom}});
    expect_error(4'b0001, ERROR_STALE, tid, -1, "data beats to a free entry");
    tid = free_tid(5);
    env.link.inject(CLASS_NDR, noise_header(NDR_WB_DONE, tid), 0, '0);
    expect_error(4'b0001, ERROR_STALE, tid, -1, "NDR to a free entry");
    tid = free_tid(6);
    env.link.inject(CLASS_DRS, noise_header(DRS_DATA_S, tid), 1, env.store.fresh_value());
    expect_error(4'b0001, ERROR_STALE, tid, -1, "DRS to a free entry");
    if (env.reference.entries < 32) begin
      tid = {3'd7, 5'(env.reference.entries + $urandom_range(31 - env.reference.entries))};
      env.link.inject(CLASS_DRS, noise_header(DRS_DATA_E, tid), 1, env.store.fresh_value());
      expect_error(4'b0001, ERROR_STALE, tid, -1, "DRS to an entry at or above ENTRIES");
    end

    $display("errors: responses that the entry does not expect");
    line = env.fresh_line();
    env.mesh.preload(0, line, env.store.fresh_value());
    env.mesh.hold_writeback_data = 1;
    env.mesh.issue_writeback(0, line);
    wait_granted(0, line);
    env.mesh.hold_writeback_data = 0;
    tid = env.mesh.agent_tid(0, line);
    env.mesh.inject_response(noise_header(RSP_ACK, tid));
    expect_error(4'b0010, ERROR_UNEXPECTED, tid, -1, "RSP_ACK to a writeback");
    env.link.inject(CLASS_NDR, noise_header(NDR_WB_DONE, tid), 0, '0);
    expect_error(4'b0010, ERROR_UNEXPECTED, tid, -1, "NDR to a writeback without its data");
    env.mesh.release_writeback_data();
    wait_idle("writeback after unexpected responses");

    line = env.fresh_line();
    env.home.held_lines[line] = 1;
    env.mesh.issue_read(1, line, REQ_RD_SHARED);
    wait_home_reads(1, 200);
    read_tid = bound_tid(line, KIND_READ);
    env.link.inject(CLASS_NDR, noise_header(NDR_WB_DONE, 8'(read_tid)), 0, '0);
    expect_error(4'b0010, ERROR_UNEXPECTED, read_tid, -1, "NDR to a read");
    env.mesh.inject_response(noise_header(RSP_I, 8'(read_tid)));
    expect_error(4'b0010, ERROR_UNEXPECTED, read_tid, -1, "RSP_I to a read");
    env.mesh.inject_response(noise_header(RSP_ACK, 8'(read_tid)));
    expect_error(4'b0010, ERROR_UNEXPECTED, read_tid, -1, "RSP_ACK to a read without its data");
    env.mesh.inject_response(noise_header(RSP_WB_CANCEL, 8'(read_tid)));
    expect_error(4'b0010, ERROR_UNEXPECTED, read_tid, -1, "RSP_WB_CANCEL to a read");
    env.home.release_reads();
    wait_idle("read after unexpected responses");

    line = env.fresh_line();
    env.mesh.snoop_delay_min = 300;
    env.mesh.snoop_delay_max = 300;
    env.home.inject_snoop(line, SNP_DATA);
    wait_snoops_forwarded(1, 200);
    env.mesh.snoop_delay_min = 0;
    env.mesh.snoop_delay_max = 0;
    snoop_tid = bound_tid(line, KIND_SNOOP);
    env.mesh.inject_response(noise_header(RSP_WB_CANCEL, 8'(snoop_tid)));
    expect_error(4'b0010, ERROR_UNEXPECTED, snoop_tid, -1, "RSP_WB_CANCEL to a snoop");
    env.link.inject(CLASS_DRS, noise_header(DRS_DATA_S, 8'(snoop_tid)), 1, env.store.fresh_value());
    expect_error(4'b0010, ERROR_UNEXPECTED, snoop_tid, -1, "DRS to a snoop");
    env.mesh.inject_response(noise_header(RSP_ACK, 8'(snoop_tid)));
    expect_error(4'b0010, ERROR_UNEXPECTED, snoop_tid, -1, "RSP_ACK to a snoop");
    wait_idle("snoop after unexpected responses");

    $display("errors: unexpected data for entries whose line waits to leave");
    for (int source = 0; source < 3; source++) begin
      env.mesh.set_withhold(CHANNEL_DAT, 1);
      for (int index = 0; index < 6; index++) begin
        env.mesh.issue_read(index % 4, env.fresh_line(), REQ_RD_SHARED);
      end
      wait_cycles(60);
      line = env.fresh_line();
      env.mesh.issue_read(0, line, REQ_RD_OWN);
      while (!env.reference.received_data(line)) begin
        @(cycle_done);
      end
      read_tid = bound_tid(line, KIND_READ);
      if (source == 0) begin
        env.link.inject(CLASS_DRS, noise_header(DRS_DATA_E, 8'(read_tid)), 1, env.store.fresh_value());
        expect_error(4'b0010, ERROR_UNEXPECTED, read_tid, -1, "second DRS to a read whose data waits for the mesh");
      end else if (source == 1) begin
        env.mesh.inject_beat({1'b0, 8'(read_tid)}, {8{$urandom}});
        env.mesh.inject_beat({1'b1, 8'(read_tid)}, {8{$urandom}});
        expect_error(4'b0010, ERROR_UNEXPECTED, read_tid, -1, "mesh data beats to a read whose data waits for the mesh");
      end else begin
        env.link.inject(CLASS_DRS, noise_header(4'd3, 8'(read_tid)), 1, env.store.fresh_value());
        expect_error(4'b1000, ERROR_BAD_OPCODE, -1, -1, "DRS with a bad opcode to a read whose data waits for the mesh");
      end
      env.mesh.set_withhold(CHANNEL_DAT, 0);
      wait_idle("reads after unexpected data");
    end

    env.link.hom.withhold = 1;
    for (int index = 0; index < 10; index++) begin
      env.mesh.issue_read(index % 4, env.fresh_line(), REQ_RD_SHARED);
    end
    wait_cycles(60);
    line = env.fresh_line();
    env.mesh.preload(1, line, env.store.fresh_value());
    env.mesh.issue_writeback(1, line);
    wait_granted(1, line);
    tid = env.mesh.agent_tid(1, line);
    wait_cycles(20);
    env.link.inject(CLASS_DRS, noise_header(DRS_DATA_S, tid), 1, env.store.fresh_value());
    expect_error(4'b0010, ERROR_UNEXPECTED, tid, -1, "DRS to a writeback whose data waits for the link");
    env.link.hom.withhold = 0;
    wait_idle("writeback after unexpected data");

    $display("errors: responses to an unsent writeback and to the read held behind it");
    responses_to_held_entries();

    $display("errors: opcodes that no table lists");
    for (int opcode = 0; opcode < 16; opcode++) begin
      if (opcode >= 1 && opcode <= 3) begin
        continue;
      end
      if (opcode == 0 || opcode == 4 || opcode == 15) begin
        env.mesh.inject_request(noise_header(4'(opcode), 8'($urandom)));
        expect_error(4'b1000, ERROR_BAD_OPCODE, -1, -1, $sformatf("mesh REQ opcode %0d", opcode));
      end
    end
    for (int index = 0; index < 3; index++) begin
      int opcode;
      opcode = (index == 0) ? 0 : (index == 1) ? 7 : 15;
      env.mesh.inject_response(noise_header(4'(opcode), free_tid(index)));
      expect_error(4'b1000, ERROR_BAD_OPCODE, -1, -1, $sformatf("mesh RSP opcode %0d", opcode));
    end
    env.link.inject(CLASS_SNP, make_header(4'd0, '0, 8'h81, 12'h777, env.fresh_line()), 0, '0);
    expect_error(4'b1000, ERROR_BAD_OPCODE, -1, -1, "link SNP opcode 0");
    env.link.inject(CLASS_SNP, make_header(4'd3, '0, 8'h81, 12'h778, env.fresh_line()), 0, '0);
    expect_error(4'b1000, ERROR_BAD_OPCODE, -1, -1, "link SNP opcode 3");
    env.link.inject(CLASS_NDR, noise_header(4'd2, free_tid(1)), 0, '0);
    expect_error(4'b1000, ERROR_BAD_OPCODE, -1, -1, "link NDR opcode 2");
    env.link.inject(CLASS_DRS, noise_header(4'd0, free_tid(2)), 1, env.store.fresh_value());
    expect_error(4'b1000, ERROR_BAD_OPCODE, -1, -1, "link DRS opcode 0 with its data");
    env.link.inject(CLASS_DRS, noise_header(4'd3, free_tid(3)), 1, env.store.fresh_value());
    expect_error(4'b1000, ERROR_BAD_OPCODE, -1, -1, "link DRS opcode 3 with its data");
    env.link.hom_credit_allowance = 1;
    env.link.inject(CLASS_HOM, make_header(HOM_RD_SHARED, free_tid(4), 8'h10, 12'h1, env.fresh_line()), 0, '0);
    expect_error(4'b1000, ERROR_BAD_OPCODE, -1, -1, "link slot of class HOM");
    env.link.hom_credit_allowance = 0;

    $display("errors: a snoop between a read's data and its acknowledgement");
    line = env.fresh_line();
    env.mesh.hold_acks = 1;
    env.mesh.issue_read(0, line, REQ_RD_SHARED);
    wait_completion(0, line);
    env.mesh.hold_acks = 0;
    read_tid = bound_tid(line, KIND_READ);
    forwarded = env.mesh.snoops_seen;
    env.home.inject_snoop(line, SNP_DATA);
    wait_snoops_forwarded(forwarded + 1, 100);
    snoop_tid = env.reference.last_snoop_tid;
    wait_cycles(30);
    if (env.home.snoop_lines.num() != 0) begin
      env.log.error("the snoop inside the acknowledgement window was not answered on the link");
    end
    expect_error(4'b0100, ERROR_SNOOP_WINDOW, snoop_tid, read_tid, "snoop inside the acknowledgement window");
    env.mesh.release_acks();
    wait_idle("read after the window snoop");

    $display("errors: the first error stays in ERROR_INFO");
    tid = free_tid(0);
    env.link.inject(CLASS_NDR, noise_header(NDR_WB_DONE, tid), 0, '0);
    wait_cycles(40);
    env.mesh.inject_request(noise_header(4'd9, '0));
    wait_cycles(40);
    expect_register(REG_ERROR, 32'hf, 32'h9, "two errors");
    expect_register(REG_ERROR_INFO, 32'h8000ff0f, {1'b1, 15'h0, tid, 4'h0, 4'(ERROR_STALE)}, "first of two errors");
    register_write(REG_ERROR, 32'h8);
    expect_register(REG_ERROR, 32'hf, 32'h1, "one error cleared");
    expect_register(REG_ERROR_INFO, 32'h8000ff0f, {1'b1, 15'h0, tid, 4'h0, 4'(ERROR_STALE)}, "first error after clearing another");
    register_write(REG_ERROR, 32'h0);
    expect_register(REG_ERROR, 32'hf, 32'h1, "write of zeros");
    register_write(REG_ERROR, 32'h1);
    expect_register(REG_ERROR, 32'hf, 32'h0, "all errors cleared");
    env.mesh.inject_request(noise_header(4'd12, '0));
    expect_error(4'b1000, ERROR_BAD_OPCODE, -1, -1, "new first error");

    $display("errors: opcodes that no table lists amid traffic");
    fork
      mixed_traffic(32, 600, 150);
      for (int index = 0; index < 12; index++) begin
        wait_cycles(40);
        case (index % 4)
          0: env.mesh.inject_request(noise_header(4'(4 + index), 8'($urandom)));
          1: env.mesh.inject_response(noise_header(4'(7 + index), 8'($urandom)));
          2: env.link.inject(CLASS_NDR, noise_header(4'(2 + index), 8'($urandom)), 0, '0);
          default: env.link.inject(CLASS_SNP, make_header(4'(3 + index), '0, 8'h82, 12'(3000 + index), env.fresh_line()), 0, '0);
        endcase
      end
    join
    expected_error = 32'h8;
    finish_run();
  endtask

  task automatic run_registers();
    logic [31:0] value;
    logic [31:0] previous;
    bit error;
    int ids[$];
    int sent;
    logic [11:0] read_only[$];
    logic [11:0] unmapped[$];
    int open_reads;
    cycle_limit = 20000;
    new_environment(4);
    reset_agent(6, 0);

    $display("registers: values after reset");
    expect_register(REG_CTRL, 32'h1, 32'h0, "CTRL after reset");
    expect_register(REG_STATUS, 32'h1ff01, 32'h1, "STATUS after reset");
    expect_register(REG_ERROR, 32'hf, 32'h0, "ERROR after reset");
    expect_register(REG_ERROR_INFO, 32'hffffffff, 32'h0, "ERROR_INFO after reset");
    for (int address = REG_REQUESTS; address <= REG_RX_LINES; address += 4) begin
      expect_register(12'(address), 32'hffffffff, 32'h0, "counter after reset");
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      expect_register(REG_OCCUPANCY + 12'(4 * bank), 32'h3f, 32'h0, "OCCUPANCY after reset");
    end
    read_parameters();

    $display("registers: no request or snoop credits before CTRL.ENABLE");
    wait_cycles(30);
    if (env.mesh.request_credits != 0 || env.link.credits[CLASS_SNP] != 0) begin
      env.log.error($sformatf("request or snoop credits returned before CTRL.ENABLE: %0d, %0d",
                              env.mesh.request_credits, env.link.credits[CLASS_SNP]));
    end
    if (env.mesh.response_credits != MESH_RSP_CREDITS || env.mesh.data_credits != MESH_DAT_CREDITS ||
        env.link.credits[CLASS_NDR] != LINK_NDR_CREDITS || env.link.credits[CLASS_DRS] != LINK_DRS_CREDITS) begin
      env.log.error("response and data credits not all returned after reset");
    end
    set_enable(1);
    expect_register(REG_CTRL, 32'h1, 32'h1, "CTRL after setting ENABLE");
    wait_cycles(20);
    if (env.mesh.request_credits != MESH_REQ_CREDITS || env.link.credits[CLASS_SNP] != LINK_SNP_CREDITS) begin
      env.log.error("request and snoop credits not all returned after CTRL.ENABLE");
    end

    $display("registers: writes to read-only registers");
    read_only = '{REG_STATUS, REG_ERROR_INFO, REG_REQUESTS, REG_SNOOPS, REG_TX_LINES, REG_RX_LINES,
                  REG_OCCUPANCY, REG_OCCUPANCY + 12'h1c, REG_PARAMS};
    foreach (read_only[index]) begin
      register_read(read_only[index], previous);
      register_access(1, read_only[index], (index % 2 == 1) ? 32'hffffffff : 32'h0, value, error);
      if (error) begin
        env.log.error($sformatf("write to read-only register %03h got an ERROR response", read_only[index]));
      end
      expect_register(read_only[index], 32'hffffffff, previous, "read-only register after a write");
      expect_register(REG_CTRL, 32'h1, 32'h1, "CTRL after a write to another register");
    end
    register_write(REG_ERROR, 32'h0);
    expect_register(REG_CTRL, 32'h1, 32'h1, "CTRL after a write of zero to ERROR");

    $display("registers: unmapped addresses");
    unmapped = '{12'h044, 12'h048, 12'h07c, 12'h080, 12'h100, 12'h400, 12'h800, 12'hffc};
    foreach (unmapped[index]) begin
      register_access(0, unmapped[index], '0, value, error);
      if (!error) begin
        env.log.error($sformatf("read of unmapped address %03h got an OKAY response", unmapped[index]));
      end
      register_access(1, unmapped[index], 32'h1234 + index, value, error);
      if (!error) begin
        env.log.error($sformatf("write of unmapped address %03h got an OKAY response", unmapped[index]));
      end
    end
    expect_register(REG_CTRL, 32'h1, 32'h1, "CTRL after unmapped writes");

    $display("registers: transfers that must be ignored, and byte accesses");
    void'(env.registers.request(1, REG_CTRL, 32'h0, 3'd2, 2'b00));
    void'(env.registers.request(1, REG_CTRL, 32'h0, 3'd2, 2'b01));
    void'(env.registers.request(1, REG_CTRL, 32'h0, 3'd2, 2'b10, 0));
    void'(env.registers.request(1, REG_CTRL, 32'h0, 3'd2, 2'b10, 1, 0));
    wait_cycles(10);
    expect_register(REG_CTRL, 32'h1, 32'h1, "CTRL after ignored transfers");
    void'(env.registers.request(1, REG_CTRL + 12'h2, 32'h0, 3'd0));
    wait_cycles(4);
    expect_register(REG_CTRL, 32'h1, 32'h0, "CTRL after a byte write of zero");
    void'(env.registers.request(1, REG_CTRL + 12'h3, 32'h1, 3'd0));
    wait_cycles(4);
    expect_register(REG_CTRL, 32'h1, 32'h1, "CTRL after a byte write of one");
    ids.push_back(env.registers.request(0, REG_PARAMS + 12'h1, '0, 3'd0));
    ids.push_back(env.registers.request(0, REG_PARAMS + 12'h2, '0, 3'd1));
    wait_cycles(10);
    foreach (ids[index]) begin
      if (!env.registers.done.exists(ids[index]) ||
          env.registers.read_data[ids[index]] !== {12'h0, 4'(BANKS), 4'h0, 4'(env.reference.snoop_reserve), 2'b0, 6'(env.reference.entries)}) begin
        env.log.error("a narrow read of PARAMS did not return the whole word");
      end
    end

    $display("registers: back-to-back write and read");
    ids.delete();
    ids.push_back(env.registers.request(1, REG_CTRL, 32'h0));
    ids.push_back(env.registers.request(0, REG_CTRL, '0));
    ids.push_back(env.registers.request(1, REG_CTRL, 32'h1));
    ids.push_back(env.registers.request(0, REG_CTRL, '0));
    ids.push_back(env.registers.request(0, REG_PARAMS, '0));
    ids.push_back(env.registers.request(0, 12'h0f0, '0));
    ids.push_back(env.registers.request(0, REG_STATUS, '0));
    wait_cycles(16);
    if (env.registers.read_data[ids[1]][0] !== 1'b0 || env.registers.read_data[ids[3]][0] !== 1'b1) begin
      env.log.error("a read right after a write of CTRL did not return the written value");
    end
    if (env.registers.read_data[ids[4]][5:0] !== 6'(env.reference.entries) || !env.registers.error_response[ids[5]] ||
        env.registers.error_response[ids[6]] || env.registers.read_data[ids[6]][0] !== 1'b1) begin
      env.log.error("back-to-back reads around an ERROR response went wrong");
    end

    $display("registers: counters after traffic");
    mixed_traffic(32, 600, 150);
    wait_cycles(20);
    expect_register(REG_REQUESTS, 32'hffffffff, env.reference.requests, "requests accepted");
    expect_register(REG_SNOOPS, 32'hffffffff, env.reference.snoops, "snoops accepted");
    expect_register(REG_TX_LINES, 32'hffffffff, env.reference.tx_lines, "lines sent on the link");
    expect_register(REG_RX_LINES, 32'hffffffff, env.reference.rx_lines, "lines received on the link");

    $display("registers: occupancy of two banks");
    env.home.hold_reads = 1;
    for (int index = 0; index < 5; index++) begin
      env.mesh.issue_read(index % 4, env.fresh_line_in_bank(2), REQ_RD_SHARED);
    end
    for (int index = 0; index < 3; index++) begin
      env.mesh.issue_read(index % 4, env.fresh_line_in_bank(6), REQ_RD_OWN);
    end
    wait_home_reads(8, 400);
    expect_register(REG_OCCUPANCY + 12'h8, 32'h3f, 32'h5, "OCCUPANCY of bank 2");
    expect_register(REG_OCCUPANCY + 12'h18, 32'h3f, 32'h3, "OCCUPANCY of bank 6");
    expect_register(REG_OCCUPANCY + 12'h4, 32'h3f, 32'h0, "OCCUPANCY of bank 1");
    expect_register(REG_STATUS, 32'h1ff01, 32'h800, "STATUS with eight reads open");
    env.home.release_reads();
    wait_idle("held reads");
    expect_register(REG_STATUS, 32'h1ff01, 32'h1, "STATUS when idle");

    // Bank b holds b + 1 reads, so no two banks hold the same count: a STATUS total that
    // takes any bank's count in place of another's, or leaves one out, reads wrong here.
    $display("registers: a different occupancy in every bank");
    env.home.hold_reads = 1;
    open_reads = 0;
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int index = 0; index <= bank; index++) begin
        env.mesh.issue_read((bank + index) % 4, env.fresh_line_in_bank(bank), REQ_RD_SHARED);
      end
      open_reads += bank + 1;
    end
    wait_home_reads(open_reads, 800);
    for (int bank = 0; bank < BANKS; bank++) begin
      expect_register(REG_OCCUPANCY + 12'(4 * bank), 32'h3f, 32'(bank + 1), $sformatf("OCCUPANCY of bank %0d", bank));
    end
    expect_register(REG_STATUS, 32'h1ff01, 32'(open_reads) << 8, "STATUS with 1 to 8 reads open in banks 0 to 7");
    env.home.release_reads();
    wait_idle("reads held in every bank");
    expect_register(REG_STATUS, 32'h1ff01, 32'h1, "STATUS when idle again");

    $display("registers: CTRL.ENABLE cleared holds back request and snoop credits");
    set_enable(0);
    wait_cycles(10);
    sent = env.mesh.requests_sent;
    for (int index = 0; index < MESH_REQ_CREDITS + 4; index++) begin
      env.mesh.issue_read(index % 4, env.fresh_line(), REQ_RD_SHARED);
    end
    wait_cycles(200);
    if (env.mesh.requests_sent - sent != MESH_REQ_CREDITS) begin
      env.log.error($sformatf("%0d requests were sent with CTRL.ENABLE clear and %0d credits held",
                              env.mesh.requests_sent - sent, MESH_REQ_CREDITS));
    end
    set_enable(1);
    wait_idle("requests after CTRL.ENABLE");

    $display("registers: write 1 to clear");
    env.link.inject(CLASS_NDR, noise_header(NDR_WB_DONE, free_tid(3)), 0, '0);
    wait_cycles(40);
    expect_register(REG_ERROR, 32'hf, 32'h1, "STALE set");
    register_write(REG_ERROR, 32'h0);
    expect_register(REG_ERROR, 32'hf, 32'h1, "STALE after writing 0");
    register_write(REG_ERROR, 32'h1);
    expect_register(REG_ERROR, 32'hf, 32'h0, "STALE after writing 1");
    finish_run();
  endtask

  // Reset the agent alone after a writeback's data beats have left the caching agent and before
  // its HOM_WB: with the beats still in the mesh stop, or with them taken and the HOM_WB waiting for
  // a link HOM credit. The writeback is lost, late beats name a free entry, and once ENABLE is set a
  // new writeback with the same tid goes through.
  task automatic reset_before_writeback_sent(bit beats_taken);
    int bank;
    line_t line;
    line_t second;
    logic [TID_BITS-1:0] tid;
    tracked_transaction writeback;
    string where;
    bank = 3;
    line = env.fresh_line_in_bank(bank);
    expect_register(REG_OCCUPANCY + 12'(4 * bank), 32'h3f, 32'h0, "OCCUPANCY before the lost writeback");
    if (beats_taken) begin
      use_up_hom_credits(bank);
    end
    env.mesh.preload(0, line, env.store.fresh_value());
    env.mesh.hold_writeback_data = !beats_taken;
    env.mesh.issue_writeback(0, line);
    wait_granted(0, line);
    env.mesh.hold_writeback_data = 0;
    tid = env.mesh.agent_tid(0, line);
    writeback = env.reference.live[tid];
    if (beats_taken) begin
      `TOP_WAIT(writeback.beats_in == 2, 100, "data beats of the writeback were not taken")
    end
    wait_cycles(20);
    if (writeback.writeback_sent) begin
      give_up("bench: the writeback was sent before the reset");
    end

    // Reset alone, then deliver the beats that were still in the mesh stop
    reset_agent(4, 1);
    enabled = 0;
    env.link.hom.withhold = 0;
    wait_cycles(30);
    env.mesh.release_writeback_data();
    wait_cycles(200);
    if (!env.home.departed.exists(line) || env.home.departed[line][0].tid != int'(tid)) begin
      env.log.error($sformatf("HOM_WB with tid %0d reached the home after a reset alone", tid));
    end
    if (beats_taken) begin
      expect_register(REG_ERROR, 32'hf, 32'h0, "ERROR after a reset alone with no late beats");
    end else begin
      expect_error(4'b0001, ERROR_STALE, tid, -1, "data beats that arrive after a reset alone");
    end
    expect_register(REG_OCCUPANCY + 12'(4 * bank), 32'h3f, 32'h0, "OCCUPANCY after the reset alone");

    // The line of the lost writeback is given up, and a new writeback takes the same tid
    env.forget_old_epoch();
    env.reference.stale_expected = 0;
    set_enable(1);
    wait_cycles(20);
    second = env.fresh_line_in_bank(bank);
    env.mesh.preload(1, second, env.store.fresh_value());
    env.mesh.issue_writeback(1, second);
    wait_granted(1, second);
    if (env.mesh.agent_tid(1, second) != int'(tid)) begin
      env.log.error($sformatf("bench: the new writeback has tid %0d, not the tid %0d of the lost one", env.mesh.agent_tid(1, second), tid));
    end
    writeback = env.reference.live[env.mesh.agent_tid(1, second)];
    wait_idle("writeback after a reset alone");
    if (!writeback.writeback_sent || !writeback.done_in) begin
      env.log.error($sformatf("%s after a reset alone did not complete", writeback.describe()));
    end
    env.mesh.issue_read(2, second, REQ_RD_SHARED);
    wait_idle("read of the line written after a reset alone");
    where = beats_taken ? "taken by the agent" : "in the mesh stop";
    $display("reset: writeback tid %0d lost in a reset alone with its beats %s, the next writeback with that tid completed",
             tid, where);
  endtask

  task automatic run_reset();
    int ids[$];
    line_t line;
    cycle_limit = 30000;
    new_environment(4);

    $display("reset: scan shift from an unknown state, reset, then one request at once");
    env.scan_enable = 1;
    wait_cycles(40);
    env.scan_enable = 0;
    env.start_reset(6, 0);
    ids.push_back(env.registers.request(1, REG_CTRL, 32'h1));
    ids.push_back(env.registers.request(0, REG_PARAMS, '0));
    env.mesh.issue_read(0, env.fresh_line(), REQ_RD_OWN);
    wait_idle("first request after reset", 400);
    enabled = 1;
    if (env.registers.error_response[ids[0]] || env.registers.read_data[ids[1]][19:16] != BANKS) begin
      env.log.error("register access in the first cycle after reset failed");
    end
    read_parameters();

    $display("reset: agent and peers reset together in mid-traffic");
    env.mesh.traffic_lines.delete();
    for (int index = 0; index < 48; index++) begin
      env.mesh.traffic_lines.push_back(env.fresh_line());
    end
    env.home.remote_lines = env.mesh.traffic_lines;
    env.mesh.traffic_percent = 40;
    env.mesh.agent_limit = 12;
    env.home.remote_percent = 200;
    env.home.remote_limit = 8;
    env.home.delay_max = 8;
    wait_cycles(500);
    env.mesh.traffic_percent = 0;
    env.home.remote_percent = 0;
    env.mesh.capacity[CHANNEL_SNP] = 1;
    env.mesh.capacity[CHANNEL_RSP] = 1;
    env.link.hom_capacity = 1;
    env.start_reset(4, 0);
    ids.delete();
    ids.push_back(env.registers.request(0, REG_PARAMS, '0));
    ids.push_back(env.registers.request(1, REG_CTRL, 32'h1));
    for (int index = 0; index < 6; index++) begin
      env.mesh.issue_read(index % 4, env.fresh_line(), (index % 2 == 1) ? REQ_RD_OWN : REQ_RD_SHARED);
      env.home.always_snoop_remote = 1;
      env.home.remote_request(env.fresh_line(), HOM_RD_OWN);
    end
    wait_idle("traffic after a reset together", 3000);
    if (env.registers.error_response[ids[0]] || env.registers.read_data[ids[0]][5:0] != env.reference.entries) begin
      env.log.error("PARAMS read in the first cycle after reset failed");
    end
    env.home.always_snoop_remote = 0;
    env.mesh.capacity[CHANNEL_SNP] = 8;
    env.mesh.capacity[CHANNEL_RSP] = 8;
    env.link.hom_capacity = 8;
    for (int count = 1; count < 8; count++) begin
      env.link.hom.due.push_back(env.log.cycle);
    end
    env.mesh.add_credits(CHANNEL_SNP, 7);
    env.mesh.add_credits(CHANNEL_RSP, 7);
    expect_register(REG_ERROR, 32'hf, 32'h0, "ERROR after a reset together");
    mixed_traffic(32, 400, 150);

    $display("reset: agent reset alone in mid-traffic, late responses dropped");
    env.mesh.traffic_lines.delete();
    for (int index = 0; index < 64; index++) begin
      env.mesh.traffic_lines.push_back(env.fresh_line());
    end
    env.home.remote_lines = env.mesh.traffic_lines;
    env.mesh.traffic_percent = 40;
    env.mesh.agent_limit = 12;
    env.mesh.ack_delay_max = 20;
    env.mesh.snoop_delay_max = 20;
    env.mesh.writeback_delay_max = 20;
    env.home.remote_percent = 200;
    env.home.remote_limit = 8;
    env.home.delay_min = 10;
    env.home.delay_max = 40;
    wait_cycles(400);
    env.mesh.traffic_percent = 0;
    env.home.remote_percent = 0;
    env.start_reset(4, 1);
    enabled = 0;
    ids.delete();
    ids.push_back(env.registers.request(0, REG_STATUS, '0));
    wait_cycles(300);
    if (!env.mesh.queues_empty() || !env.link.responses_idle()) begin
      give_up("late responses were not all taken after the reset");
    end
    if (env.registers.read_data[ids[0]][0] !== 1'b1 || env.registers.error_response[ids[0]]) begin
      env.log.error($sformatf("STATUS read in the first cycle after a reset alone: %08h", env.registers.read_data[ids[0]]));
    end
    if (env.mesh.request_credits != 0 || env.link.credits[CLASS_SNP] != 0) begin
      env.log.error("request or snoop credits returned before CTRL.ENABLE after a reset alone");
    end
    $display("reset: %0d late responses sent to free entries", env.reference.stale_count);
    if (env.reference.stale_count > 0) begin
      expect_error(4'b0001, ERROR_STALE, -1, -1, "late responses after a reset alone");
    end else begin
      expect_register(REG_ERROR, 32'hf, 32'h0, "ERROR after a reset alone without late responses");
    end
    counts_exact = 0;
    env.forget_old_epoch();
    env.reference.stale_expected = 0;
    quiet_models();
    set_enable(1);
    mixed_traffic(32, 500, 150);

    $display("reset: agent reset alone between a writeback's data beats and its HOM_WB");
    reset_before_writeback_sent(0);
    reset_before_writeback_sent(1);
    finish_run();
  endtask

  // Wait until the queued requests have left the mesh stop, and return the last one
  task automatic last_sent_request(output tracked_transaction transaction);
    longint start;
    start = env.log.cycle;
    while (env.mesh.request_queue.size() != 0) begin
      if (env.log.cycle - start > 100) begin
        give_up("requests were not sent");
      end
      @(cycle_done);
    end
    transaction = env.reference.last_request;
  endtask

  // One writeback and one read of its line, the read sent a given number of cycles after the grant.
  // The writer hands its data beats to the mesh at the grant, and the mesh delivers them in the
  // cycles grant + beat_delay and the next, so a read of the writer can overtake them. With a load,
  // that many reads of other lines of the same bank wait at their home and get their data at the
  // grant, so that the writeback's data meets home data on its way into the bank.
  task automatic read_after_grant(int writer, int reader, int beat_delay, int load, int offset,
                                  output int send_offset, output bit before_beats, output bit before_send);
    line_t line;
    line_t loaded[$];
    longint grant;
    tracked_transaction writeback;
    tracked_transaction read;
    line = env.fresh_line();
    for (int index = 0; index < load; index++) begin
      loaded.push_back(env.fresh_line_in_bank(bank_of(line)));
      env.home.held_lines[loaded[index]] = 1;
      env.mesh.issue_read(4 + index % 4, loaded[index], REQ_RD_SHARED);
    end
    if (load > 0) begin
      wait_home_reads(load, 400);
    end
    env.mesh.preload(writer, line, env.store.fresh_value());
    env.mesh.writeback_delay_min = beat_delay;
    env.mesh.writeback_delay_max = beat_delay;
    env.mesh.issue_writeback(writer, line);
    wait_granted(writer, line);
    grant = env.mesh.last_grant_cycle;
    writeback = env.reference.live[env.mesh.agent_tid(writer, line)];
    foreach (loaded[index]) begin
      env.home.held_lines.delete(loaded[index]);
    end

    // Queue the read one cycle ahead, so that it leaves in cycle grant + offset
    while (env.log.cycle < grant + offset - 1) begin
      @(cycle_done);
    end
    if (env.log.cycle != grant + offset - 1) begin
      give_up($sformatf("bench: offset %0d from the grant has already passed", offset));
    end
    if (env.mesh.agents[reader].busy(line)) begin
      give_up($sformatf("bench: agent %0d still has a request of line %010h open at offset %0d", reader, line, offset));
    end

    // The writer takes its writeback's txn again at odd offsets, which the writeback's end allows
    if (reader == writer && offset % 2 == 1) begin
      env.mesh.issue_read(reader, line, REQ_RD_SHARED, int'(writeback.txn));
    end else begin
      env.mesh.issue_read(reader, line, REQ_RD_SHARED);
    end
    last_sent_request(read);
    if (read.line != line || read.arrived != grant + offset) begin
      env.log.error($sformatf("bench: read of line %010h left in cycle %0d, not at offset %0d from the grant in cycle %0d",
                              line, read.arrived, offset, grant));
    end
    wait_idle("read after a writeback");
    env.mesh.writeback_delay_min = 0;
    env.mesh.writeback_delay_max = 0;

    // The home saw the writeback first
    if (!writeback.writeback_sent || !read.request_sent || read.request_seq < writeback.writeback_seq) begin
      env.log.error($sformatf("read at offset %0d from the grant reached the home ahead of %s", offset, writeback.describe()));
    end
    send_offset = int'(writeback.writeback_cycle - grant);
    before_beats = read.arrived < writeback.beats_cycle;
    before_send = read.arrived < writeback.writeback_cycle;
  endtask

  // Sweep the read over every cycle from the one after the grant until past the writeback's send event
  task automatic sweep_read_after_grant(int writer, int reader, int beat_delay, int load, string who);
    int offset;
    int send_offset;
    int send_low;
    int send_high;
    int beats_count;
    int send_count;
    bit before_beats;
    bit before_send;
    send_low = 1000;
    send_high = -1;
    beats_count = 0;
    send_count = 0;
    offset = 1;
    while (offset <= send_high + 3 || offset < 5) begin
      read_after_grant(writer, reader, beat_delay, load, offset, send_offset, before_beats, before_send);
      send_low = (send_offset < send_low) ? send_offset : send_low;
      send_high = (send_offset > send_high) ? send_offset : send_high;
      beats_count += before_beats;
      send_count += before_send;
      if (offset > 80) begin
        give_up("bench: the writeback's send event did not come within 80 cycles of its grant");
      end
      offset++;
    end
    $display("ordering: %s, beats at grant+%0d and +%0d: reads at grant+1 to +%0d, writeback sent at grant+%0d to +%0d, %0d reads ahead of the beats and %0d ahead of the send event",
             who, beat_delay, beat_delay + 1, offset - 1, send_low, send_high, beats_count, send_count);
  endtask

  // Hold a snoop response and a read of one line behind an unsent writeback, the read first when
  // read_first is set, then take the bank's read place with a read of another line that cannot leave
  // for lack of link HOM credits. The writeback's data releases both, and the response must not wait
  // behind the read for the read place.
  task automatic held_pair_released_together(bit read_first);
    int bank;
    int forwarded;
    line_t line;
    line_t other;
    tracked_transaction writeback;
    tracked_transaction read;
    tracked_transaction snoop;
    tracked_transaction blocker;
    string first;
    bank = 5;
    line = env.fresh_line_in_bank(bank);
    other = env.fresh_line_in_bank(bank);
    use_up_hom_credits(bank);

    // Write back with the data beats held in the mesh
    env.mesh.preload(0, line, env.store.fresh_value());
    env.home.mark_held(line);
    env.mesh.hold_writeback_data = 1;
    env.mesh.issue_writeback(0, line);
    wait_granted(0, line);
    env.mesh.hold_writeback_data = 0;
    writeback = env.reference.live[env.mesh.agent_tid(0, line)];

    // Hold the writer's next read and the answer to the home's snoop
    if (read_first) begin
      env.mesh.issue_read(0, line, REQ_RD_OWN);
      last_sent_request(read);
      wait_cycles(20);
    end
    forwarded = env.mesh.snoops_seen;
    env.home.remote_request(line, HOM_RD_OWN);
    wait_snoops_forwarded(forwarded + 1, 200);
    snoop = env.reference.live[env.reference.last_snoop_tid];
    `TOP_WAIT(snoop.response_in, 200, "snoop of a line with an unsent writeback was not answered")
    if (!read_first) begin
      env.mesh.issue_read(0, line, REQ_RD_OWN);
      last_sent_request(read);
    end
    wait_cycles(20);

    // Take the read place, then send the data and return the credits
    env.mesh.issue_read(1, other, REQ_RD_SHARED);
    last_sent_request(blocker);
    wait_cycles(30);
    env.mesh.release_writeback_data();
    wait_cycles(60);
    if (writeback.writeback_sent || read.request_sent || snoop.finished) begin
      env.log.error("bench: a HOM message left while the link HOM credits were withheld");
    end
    env.link.hom.withhold = 0;
    wait_idle("read and response released by one writeback");

    if (!writeback.writeback_sent || !snoop.finished || !read.request_sent) begin
      env.log.error($sformatf("held pair: %s, %s, %s did not all reach the home", writeback.describe(), snoop.describe(), read.describe()));
    end else if (!(writeback.writeback_seq < snoop.link_seq && snoop.link_seq < read.request_seq)) begin
      env.log.error($sformatf("held pair left in the order writeback %0d, response %0d, read %0d of the link, expected that order",
                              writeback.writeback_seq, snoop.link_seq, read.request_seq));
    end
    first = read_first ? "read" : "response";
    $display("ordering: %s held first, link order writeback +0, response +%0d, read +%0d, read of the other line %0d",
             first, snoop.link_seq - writeback.writeback_seq, read.request_seq - writeback.writeback_seq,
             blocker.request_seq - writeback.writeback_seq);
  endtask

  // A read for ownership whose acknowledgement the mesh delivers late, while the same caching agent
  // writes the line back. The writeback leaves at once and reaches the home ahead of the acknowledgement.
  task automatic writeback_ahead_of_ack(int delay);
    line_t line;
    tracked_transaction read;
    tracked_transaction writeback;
    line = env.fresh_line();
    env.mesh.hold_acks = 1;
    env.mesh.issue_read(3, line, REQ_RD_OWN);
    wait_completion(3, line);
    env.mesh.hold_acks = 0;
    read = env.reference.live[bound_tid(line, KIND_READ)];
    env.mesh.issue_writeback(3, line);
    wait_granted(3, line);
    writeback = env.reference.live[env.mesh.agent_tid(3, line)];
    `TOP_WAIT(writeback.writeback_sent, 200, "writeback behind a late acknowledgement was not sent")
    wait_cycles(delay);
    if (read.ack_in) begin
      env.log.error($sformatf("bench: %s was acknowledged before its release", read.describe()));
    end
    env.mesh.release_acks();
    wait_idle("acknowledgement after the writeback");
    if (!read.ack_out || writeback.writeback_seq > read.ack_seq) begin
      env.log.error($sformatf("%s did not reach the home ahead of the acknowledgement of %s", writeback.describe(), read.describe()));
    end
    $display("ordering: acknowledgement released %0d cycles after HOM_WB, at link position HOM_WB +%0d",
             delay, read.ack_seq - writeback.writeback_seq);

    // Another agent reads the written line from its home
    env.mesh.issue_read(4, line, REQ_RD_SHARED);
    wait_idle("read of a line written back ahead of an acknowledgement");
  endtask

  task automatic run_ordering();
    line_t first;
    line_t second;
    line_t snoop_line;
    int forwarded;
    string held_offsets;
    cycle_limit = 30000;
    start_run(8);

    $display("ordering: a tid reused right after its acknowledgement");
    for (int offset = -2; offset <= 6; offset++) begin
      for (int withheld = 0; withheld < 2; withheld++) begin
        first = env.fresh_line_in_bank(4);
        second = env.fresh_line_in_bank(4);
        env.mesh.hold_acks = 1;
        env.mesh.issue_read(0, first, REQ_RD_SHARED);
        wait_completion(0, first);
        env.mesh.hold_acks = 0;
        env.link.hom.withhold = withheld;
        if (offset >= 0) begin
          env.mesh.release_acks();
          wait_cycles(offset);
          env.mesh.issue_read(1, second, REQ_RD_OWN);
        end else begin
          env.mesh.issue_read(1, second, REQ_RD_OWN);
          wait_cycles(-offset);
          env.mesh.release_acks();
        end
        wait_cycles(12);
        env.link.hom.withhold = 0;
        wait_idle("read after a reused tid");
      end
    end

    $display("ordering: a snoop behind two chain joins in a row");
    env.reference.worst_latency = 0;
    for (int offset = -4; offset <= 8; offset++) begin
      first = env.fresh_line_in_bank(6);
      second = env.fresh_line_in_bank(6);
      snoop_line = env.fresh_line_in_bank(6);
      env.home.held_lines[first] = 1;
      env.home.held_lines[second] = 1;
      env.mesh.issue_read(0, first, REQ_RD_SHARED);
      env.mesh.issue_read(0, second, REQ_RD_SHARED);
      wait_home_reads(2, 200);
      env.reference.measure_latency = 1;
      env.reference.latency_limit = 10;
      forwarded = env.mesh.snoops_seen;
      if (offset < 0) begin
        env.home.inject_snoop(snoop_line, SNP_INV);
        wait_cycles(-offset);
      end
      env.mesh.issue_read(1, first, REQ_RD_SHARED);
      env.mesh.issue_read(2, second, REQ_RD_OWN);
      if (offset >= 0) begin
        wait_cycles(offset);
        env.home.inject_snoop(snoop_line, SNP_INV);
      end
      wait_snoops_forwarded(forwarded + 1, 100);
      env.reference.measure_latency = 0;
      env.home.release_reads();
      wait_idle("reads after the joins");
    end
    $display("ordering: worst snoop latency behind chain joins %0d cycles", env.reference.worst_latency);

    $display("ordering: a caching agent reads a line again once its writeback's data has left");
    for (int beat_delay = 0; beat_delay <= 12; beat_delay += 4) begin
      sweep_read_after_grant(beat_delay / 4, beat_delay / 4, beat_delay, 0, "the writer reads");
    end
    for (int beat_delay = 0; beat_delay <= 3; beat_delay++) begin
      sweep_read_after_grant(2, 2, beat_delay, LINK_DRS_CREDITS, "the writer reads, home data arriving for its bank");
    end
    sweep_read_after_grant(2, 3, 3, 0, "another agent reads");

    $display("ordering: a chained read replayed while a writeback of its line is unsent");
    held_offsets = "";
    for (int offset = -3; offset <= 6; offset++) begin
      line_t line;
      line_data_t value;
      tracked_transaction replayed;
      line = env.fresh_line();
      env.mesh.hold_acks = 1;
      env.mesh.issue_read(1, line, REQ_RD_SHARED);
      wait_completion(1, line);
      env.mesh.hold_acks = 0;
      env.mesh.issue_read(2, line, REQ_RD_OWN);
      last_sent_request(replayed);
      wait_cycles(10);

      // Give the writer the line with the value already at its home, so that every read sees it
      value = env.store.fresh_value();
      env.mesh.preload(0, line, value);
      env.store.write_memory(line, value);
      env.mesh.hold_writeback_data = 1;
      if (offset < 0) begin
        env.mesh.release_acks();
        wait_cycles(-offset);
        env.mesh.issue_writeback(0, line);
      end else begin
        env.mesh.issue_writeback(0, line);
        wait_granted(0, line);
        wait_cycles(offset);
        env.mesh.release_acks();
      end
      wait_cycles(40);
      if (offset >= 0 && replayed.request_sent) begin
        env.log.error($sformatf("%s, replayed after the grant, was sent ahead of the unsent writeback", replayed.describe()));
      end
      if (!replayed.request_sent) begin
        held_offsets = {held_offsets, $sformatf(" %0d", offset)};
      end
      env.mesh.hold_writeback_data = 0;
      env.mesh.release_writeback_data();
      wait_idle("replayed read behind a writeback");
    end
    $display("ordering: acknowledgement released at grant offsets -3 to 6, replayed read held at offsets%s", held_offsets);

    $display("ordering: a held snoop response and a held read of one line released by one writeback");
    held_pair_released_together(0);
    held_pair_released_together(1);

    $display("ordering: a writeback reaches the home ahead of the acknowledgement of the read that gave the line");
    for (int delay = 0; delay <= 16; delay += 8) begin
      writeback_ahead_of_ack(delay);
    end
    finish_run();
  endtask

  // Counterexamples of the protocol models, at full size
  task automatic run_model();
    int entries;
    int reserve;
    line_t line;
    line_t other;
    tracked_transaction writeback;
    tracked_transaction held;
    int mesh_responses;
    cycle_limit = 30000;
    start_run(40);
    entries = env.reference.entries;
    reserve = env.reference.snoop_reserve;

    $display("model: reads of one line go to the home one at a time");
    for (int count = 2; count <= 4; count++) begin
      line = env.fresh_line();
      env.home.delay_max = 6;
      for (int agent = 0; agent < count; agent++) begin
        env.mesh.issue_read(agent, line, REQ_RD_SHARED);
      end
      wait_idle("reads of one line");
    end

    $display("model: acknowledgement before a request that reuses its tracker ID");
    for (int withheld = 0; withheld < 2; withheld++) begin
      line = env.fresh_line_in_bank(2);
      other = env.fresh_line_in_bank(2);
      env.mesh.hold_acks = 1;
      env.mesh.issue_read(1, line, REQ_RD_SHARED);
      env.mesh.issue_read(0, line, REQ_RD_SHARED);
      wait_completion(1, line);
      env.mesh.hold_acks = 0;
      env.link.hom.withhold = withheld;
      env.mesh.release_acks();
      wait_cycles(2);
      env.mesh.issue_read(2, other, REQ_RD_SHARED);
      wait_cycles(20);
      env.link.hom.withhold = 0;
      wait_idle("reads around a reused tracker ID");
    end

    // NDR_WB_DONE retires the writeback and sends nothing on the mesh
    $display("model: writeback ahead of a held snoop response");
    line = env.fresh_line();
    env.mesh.issue_read(1, line, REQ_RD_OWN);
    wait_idle("read for ownership");
    env.mesh.hold_writeback_data = 1;
    env.mesh.issue_writeback(1, line);
    wait_granted(1, line);
    env.mesh.hold_writeback_data = 0;
    writeback = env.reference.live[env.mesh.agent_tid(1, line)];
    env.home.inject_snoop(line, SNP_DATA);
    wait_cycles(300);
    mesh_responses = env.mesh.responses_out;
    env.mesh.release_writeback_data();
    wait_idle("writeback ahead of a held response");
    if (!writeback.done_in || env.mesh.responses_out != mesh_responses) begin
      env.log.error($sformatf("%s: %0d mesh RSP headers after its data", writeback.describe(), env.mesh.responses_out - mesh_responses));
    end

    // The mesh holds the acknowledgement of the first read and the writeback's data beats, so the
    // second read joins the chain, is replayed by the acknowledgement and must wait for the beats
    $display("model: read of a line held behind the same agent's unsent writeback");
    line = env.fresh_line();
    env.home.snoop_local_reads = 0;
    env.mesh.hold_acks = 1;
    env.mesh.issue_read(1, line, REQ_RD_OWN);
    wait_completion(1, line);
    env.mesh.hold_acks = 0;
    env.mesh.hold_writeback_data = 1;
    env.mesh.issue_writeback(1, line);
    wait_granted(1, line);
    env.mesh.hold_writeback_data = 0;
    writeback = env.reference.live[env.mesh.agent_tid(1, line)];
    env.mesh.issue_read(1, line, REQ_RD_SHARED);
    last_sent_request(held);
    wait_cycles(10);
    env.mesh.release_acks();
    wait_cycles(300);
    if (held.request_sent) begin
      env.log.error($sformatf("%s was sent to the home while %s was unsent", held.describe(), writeback.describe()));
    end
    mesh_responses = env.mesh.responses_out;
    env.mesh.release_writeback_data();
    wait_idle("read behind its own writeback");
    if (!writeback.writeback_sent || !held.request_sent || held.request_seq < writeback.writeback_seq) begin
      env.log.error($sformatf("%s reached the home ahead of %s", held.describe(), writeback.describe()));
    end

    // The held read's completion is the only mesh RSP header after the data
    if (!writeback.done_in || env.mesh.responses_out != mesh_responses + 1) begin
      env.log.error($sformatf("%s: %0d mesh RSP headers after its data, expected only the completion of %s",
                              writeback.describe(), env.mesh.responses_out - mesh_responses, held.describe()));
    end
    env.home.snoop_local_reads = 1;

    $display("model: answered snoops free the reserve");
    line = env.fresh_line_in_bank(5);
    env.home.held_lines[line] = 1;
    for (int agent = 0; agent < entries - reserve; agent++) begin
      env.mesh.issue_read(agent, line, REQ_RD_SHARED);
    end
    wait_home_reads(1, 400);
    wait_cycles(80);
    for (int count = 0; count <= reserve; count++) begin
      env.home.inject_snoop(line, SNP_INV);
    end
    wait_cycles(200);
    if (env.home.snoop_lines.num() != 0) begin
      env.log.error("snoops behind a bank full of reads of their line were not all answered");
    end
    env.home.release_reads();
    wait_idle("reads after the snoops");

    $display("model: snoop takes a reserved entry when reads fill the bank");
    line = env.fresh_line_in_bank(6);
    env.mesh.preload(0, line, env.store.fresh_value());
    env.home.mark_held(line);
    env.home.delay_max = 4;
    env.home.remote_request(line, HOM_RD_OWN);
    for (int agent = 1; agent <= entries - reserve + 1; agent++) begin
      env.mesh.issue_read(agent, line, (agent % 2 == 0) ? REQ_RD_OWN : REQ_RD_SHARED);
    end
    wait_idle("reads behind a remote request", 20000);

    $display("model: writeback waiting without an entry is snooped");
    env.home.hold_reads = 1;
    for (int index = 0; index < entries - reserve; index++) begin
      env.mesh.issue_read(index, env.fresh_line_in_bank(1), REQ_RD_SHARED);
    end
    wait_home_reads(entries - reserve, 3000);
    line = env.fresh_line_in_bank(1);
    env.mesh.preload(39, line, env.store.fresh_value());
    env.home.mark_held(line);
    env.mesh.issue_writeback(39, line);
    wait_cycles(20);
    env.home.remote_request(line, HOM_RD_OWN);
    wait_home_line(line, 1000);
    if (env.mesh.granted(39, line)) begin
      env.log.error("a writeback was granted one of the reserved entries");
    end
    env.home.release_reads();
    wait_idle("writeback after the reads");
    env.home.delay_max = 0;
    finish_run();
  endtask

  task automatic run_random();
    line_t lines[$];
    cycle_limit = 30000;
    start_run(6);
    lines.push_back(env.fresh_line_in_bank(1));
    lines.push_back(env.fresh_line_in_bank(1));
    lines.push_back(env.fresh_line_in_bank(2));
    lines.push_back(env.fresh_line_in_bank(7));
    lines.push_back(env.fresh_line_in_bank(7));
    lines.push_back(env.fresh_line_in_bank(7));
    for (int index = 0; index < 26; index++) begin
      lines.push_back(env.fresh_line());
    end
    env.mesh.traffic_lines = lines;
    env.home.remote_lines = lines;
    for (int phase = 0; phase < 3; phase++) begin
      $display("random: phase %0d", phase);
      env.mesh.traffic_percent = 20 + $urandom_range(30);
      env.mesh.own_percent = 30 + $urandom_range(40);
      env.mesh.writeback_percent = 10 + $urandom_range(30);
      env.mesh.agent_limit = 4 + $urandom_range(8);
      env.mesh.snoop_delay_max = $urandom_range(12);
      env.mesh.ack_delay_max = $urandom_range(8);
      env.mesh.writeback_delay_max = $urandom_range(8);
      env.mesh.beat_gap_max = $urandom_range(3);
      env.mesh.data_first_percent = $urandom_range(100);
      env.mesh.set_credit_delay($urandom_range(4));
      env.home.delay_max = $urandom_range(25);
      env.home.exclusive_percent = $urandom_range(60);
      env.home.remote_percent = 50 + $urandom_range(200);
      env.home.remote_limit = 2 + $urandom_range(8);
      env.link.gap_percent = $urandom_range(30);
      env.link.slot_one_percent = $urandom_range(40);
      env.link.pack_mode = (phase == 1) ? 2 : 0;
      env.link.hom.delay_max = $urandom_range(4);
      wait_cycles(2000);
    end
    env.mesh.traffic_percent = 0;
    env.home.remote_percent = 0;
    wait_idle("random traffic");
    quiet_models();
    finish_run();
  endtask

  // Credits the peers have back from the agent since the reset, none used
  function automatic void expect_reset_credits(string where);
    int request_expected;
    int snoop_expected;
    request_expected = enabled ? MESH_REQ_CREDITS : 0;
    snoop_expected = enabled ? LINK_SNP_CREDITS : 0;
    if (env.mesh.request_credits != request_expected || env.mesh.response_credits != MESH_RSP_CREDITS ||
        env.mesh.data_credits != MESH_DAT_CREDITS || env.link.credits[CLASS_SNP] != snoop_expected ||
        env.link.credits[CLASS_NDR] != LINK_NDR_CREDITS || env.link.credits[CLASS_DRS] != LINK_DRS_CREDITS) begin
      env.log.error($sformatf("%s: credits returned mesh REQ %0d RSP %0d DAT %0d, link SNP %0d NDR %0d DRS %0d, expected %0d %0d %0d, %0d %0d %0d",
                              where, env.mesh.request_credits, env.mesh.response_credits, env.mesh.data_credits,
                              env.link.credits[CLASS_SNP], env.link.credits[CLASS_NDR], env.link.credits[CLASS_DRS],
                              request_expected, MESH_RSP_CREDITS, MESH_DAT_CREDITS,
                              snoop_expected, LINK_NDR_CREDITS, LINK_DRS_CREDITS));
    end
  endfunction

  task automatic expect_cleared_registers(string where);
    expect_register(REG_CTRL, 32'h1, 32'h0, {where, ": CTRL"});
    expect_register(REG_STATUS, 32'h1ff01, 32'h1, {where, ": STATUS"});
    expect_register(REG_ERROR, 32'hf, 32'h0, {where, ": ERROR"});
    expect_register(REG_ERROR_INFO, 32'hffffffff, 32'h0, {where, ": ERROR_INFO"});
    expect_register(REG_REQUESTS, 32'hffffffff, 32'h0, {where, ": REQUESTS"});
    expect_register(REG_SNOOPS, 32'hffffffff, 32'h0, {where, ": SNOOPS"});
    expect_register(REG_TX_LINES, 32'hffffffff, 32'h0, {where, ": TX_LINES"});
    expect_register(REG_RX_LINES, 32'hffffffff, 32'h0, {where, ": RX_LINES"});
    for (int bank = 0; bank < BANKS; bank++) begin
      expect_register(REG_OCCUPANCY + 12'(4 * bank), 32'h3f, 32'h0, $sformatf("%s: OCCUPANCY[%0d]", where, bank));
    end
  endtask

  function automatic string cycles_text(int count);
    if (count == 1) begin
      return "1 cycle";
    end
    return $sformatf("%0d cycles", count);
  endfunction

  function automatic string reset_text(int length, int offset);
    if (offset == 0) begin
      return {"a reset of ", cycles_text(length), " at the same edge"};
    end
    return {"a reset of ", cycles_text(length), " ", cycles_text(offset), " after it"};
  endfunction

  // Reset the agent and its peers at the next edge and wait until rst_n has risen again
  task automatic short_reset(int length, string where);
    env.quiet_where = where;
    env.reset_at_next_edge(length);
    enabled = 0;
    while (env.reset_cycles > 0 || env.reset_previous) begin
      @(cycle_done);
    end
  endtask

  // With nothing sent, nothing may leave, and the credits come back exactly; then enable again
  task automatic check_quiet_reset(string where);
    env.quiet_expected = 1;
    wait_cycles(40);
    expect_reset_credits(where);
    expect_cleared_registers(where);
    set_enable(1);
    wait_cycles(20);
    expect_reset_credits({where, ", after CTRL.ENABLE"});
    env.quiet_expected = 0;
  endtask

  // A one-cycle reset offset cycles after a snoop header flit reaches link_rx
  task automatic reset_after_snoop(int offset);
    longint sent;
    string where;
    where = {"SNP_INV header flit, then ", reset_text(1, offset)};
    $display("short reset: %s", where);
    env.home.inject_snoop(env.fresh_line(), SNP_INV);
    sent = env.log.cycle + 1;
    wait_cycles(offset);
    short_reset(1, where);
    if (env.link.slot_cycle[CLASS_SNP] != sent) begin
      env.log.error($sformatf("bench: the snoop was driven in cycle %0d, not %0d", env.link.slot_cycle[CLASS_SNP], sent));
    end
    check_quiet_reset(where);
  endtask

  // A reset offset cycles after the NDR_WB_DONE of a sent writeback reaches link_rx, with a snoop
  // in the other slot of its header flit when beside is set
  task automatic reset_after_done(int length, int offset, bit beside);
    longint sent;
    line_t line;
    string where;
    string message;
    message = "NDR_WB_DONE";
    if (beside) begin
      message = "NDR_WB_DONE beside a snoop";
    end
    where = {message, ", then ", reset_text(length, offset)};
    $display("short reset: %s", where);
    line = env.fresh_line();
    env.mesh.preload(0, line, env.store.fresh_value());
    env.home.delay_min = 1000000;
    env.home.delay_max = 1000000;
    env.mesh.issue_writeback(0, line);
    `TOP_WAIT(env.link.done_queue.size() == 1, 300, "the writeback's NDR_WB_DONE was not queued")
    env.home.delay_min = 0;
    env.home.delay_max = 0;
    wait_cycles(20);
    env.link.release_done();
    if (beside) begin
      env.home.inject_snoop(env.fresh_line(), SNP_INV);
    end
    sent = env.log.cycle + 1;
    wait_cycles(offset);
    short_reset(length, where);
    if (env.link.slot_cycle[CLASS_NDR] != sent || (beside && env.link.slot_cycle[CLASS_SNP] != sent)) begin
      env.log.error($sformatf("bench: NDR driven in cycle %0d and snoop in cycle %0d, not both in %0d",
                              env.link.slot_cycle[CLASS_NDR], env.link.slot_cycle[CLASS_SNP], sent));
    end
    check_quiet_reset(where);
  endtask

  // Steady reads, writebacks and snoops on fresh lines
  task automatic start_steady_traffic();
    env.mesh.traffic_lines.delete();
    for (int index = 0; index < 40; index++) begin
      env.mesh.traffic_lines.push_back(env.fresh_line());
    end
    env.mesh.traffic_percent = 40;
    env.mesh.writeback_percent = 30;
    env.mesh.own_percent = 50;
    env.mesh.agent_limit = 12;
    env.mesh.snoop_delay_max = 4;
    env.mesh.ack_delay_max = 3;
    env.mesh.writeback_delay_max = 3;
    env.mesh.data_first_percent = 30;
    env.home.remote_lines = env.mesh.traffic_lines;
    env.home.remote_percent = 150;
    env.home.remote_limit = 8;
    env.home.delay_max = 6;
  endtask

  function automatic bit read_opcode(logic [3:0] opcode);
    return opcode == HOM_RD_SHARED || opcode == HOM_RD_OWN;
  endfunction

  // Wait for a cycle with a reset point of the given kind; found stays 0 if none comes within limit
  // cycles. With one DAT place, a first beat counts only when it took the agent's last DAT credit.
  task automatic wait_reset_point(int kind, bit one_place, int limit, output bit found);
    longint start;
    start = env.log.cycle;
    found = 0;
    while (env.log.cycle - start < limit) begin
      dut_outputs_t outputs;
      slot_t slots[2];
      @(cycle_done);
      outputs = env.last_outputs;
      slots[0] = outputs.link_tx_flit[SLOT_BITS-1:0];
      slots[1] = outputs.link_tx_flit[FLIT_BITS-1:SLOT_BITS];
      case (kind)
        0: found = outputs.link_tx_valid && env.link.expect_data == 2 && slots[0][SLOT_VALID_BIT] && slots[1][SLOT_VALID_BIT] &&
                   opcode_of(slots[0][HDR_BITS-1:0]) == HOM_WB && read_opcode(opcode_of(slots[1][HDR_BITS-1:0]));
        1: found = env.link.slot_cycle[CLASS_DRS] == env.log.cycle;
        2: found = outputs.mesh_out_dat_valid && !outputs.mesh_out_dat_tag[MESH_OUT_TAG_BITS-1] &&
                   (!one_place || env.mesh.held_credits(CHANNEL_DAT) == 0);
        3: found = outputs.mesh_out_snp_valid;
        default: found = $urandom_range(39) == 0;
      endcase
      if (found) begin
        return;
      end
    end
  endtask

  // After a reset in traffic, set ENABLE in the first cycle and use every port's first credit: a stale
  // response, stale data beats, a stale NDR and a stale DRS, each of which sets ERROR.STALE, and a new
  // read and snoop. The mesh stop and the link layer hold their own credits back for a while, so
  // nothing may leave until they come.
  task automatic first_cycle_after_reset(string where);
    line_t read_line;
    logic [TID_BITS-1:0] tid;
    env.mesh.set_withhold(CHANNEL_SNP, 1);
    env.mesh.set_withhold(CHANNEL_RSP, 1);
    env.mesh.set_withhold(CHANNEL_DAT, 1);
    env.link.hom.withhold = 1;
    void'(env.registers.request(1, REG_CTRL, 32'h1));
    enabled = 1;
    tid = {3'd4, 5'($urandom_range(env.reference.entries - 1))};
    env.mesh.inject_response(noise_header(RSP_I, tid));
    tid = {3'd5, 5'($urandom_range(env.reference.entries - 1))};
    env.mesh.inject_beat({1'b0, tid}, {8{$urandom}});
    env.mesh.inject_beat({1'b1, tid}, {8{$urandom}});
    env.link.inject(CLASS_NDR, noise_header(NDR_WB_DONE, {3'd6, 5'($urandom_range(env.reference.entries - 1))}), 0, '0);
    env.link.inject(CLASS_DRS, noise_header(DRS_DATA_S, {3'd7, 5'($urandom_range(env.reference.entries - 1))}), 1,
                    env.store.fresh_value());

    // RX_LINES counts a DRS whatever its tid
    env.reference.rx_lines++;
    read_line = env.fresh_line_in_bank(0);
    env.mesh.issue_read(0, read_line, REQ_RD_OWN);
    env.home.inject_snoop(env.fresh_line_in_bank(1), SNP_DATA);
    while (env.reset_cycles > 0 || env.reset_previous) begin
      @(cycle_done);
    end
    env.quiet_expected = 1;
    wait_cycles(30);
    env.quiet_expected = 0;
    env.mesh.set_withhold(CHANNEL_SNP, 0);
    env.mesh.set_withhold(CHANNEL_RSP, 0);
    env.mesh.set_withhold(CHANNEL_DAT, 0);
    env.link.hom.withhold = 0;
    wait_idle({where, ": read and snoop sent in the first cycles after the reset"}, 600);
    if (!env.mesh.completed(0, read_line)) begin
      env.log.error($sformatf("%s: the first read after the reset did not complete", where));
    end
    wait_cycles(10);
    expect_reset_credits(where);
    expect_error(4'b0001, ERROR_STALE, -1, -1, {where, ": responses to free entries in the first cycles after the reset"});
  endtask

  // Resets of 1, 2 and 3 cycles at points in steady traffic: a header flit with HOM_WB in slot 0 and a
  // read in slot 1, a DRS header flit into the agent, a first mesh DAT beat, a mesh snoop, and a random
  // cycle. Points 0 to 4 and 10 to 14 are checked with nothing sent afterwards, points 5 to 9 with
  // every port used in the first cycles after the reset. In points 15 to 17 the mesh stop has one DAT
  // place, so the reset comes while the line's second beat waits for its credit.
  task automatic resets_in_traffic();
    string kinds[5];
    int missed;
    int only;
    kinds = '{"HOM_WB in slot 0 and a read in slot 1", "DRS header flit into the agent", "first mesh DAT beat",
              "mesh snoop", "random cycle"};
    missed = 0;
    if (!$value$plusargs("point=%d", only)) begin
      only = -1;
    end
    for (int index = 0; index < 18; index++) begin
      int kind;
      int length;
      int delay;
      bit found;
      bit quiet;
      bit one_place;
      string where;
      if (only >= 0 && index != only) begin
        continue;
      end
      one_place = index >= 15;
      if (one_place) begin
        kind = 2;
        length = index - 14;
        quiet = 1;
        delay = 0;
      end else begin
        kind = index % 5;
        length = index % 3 + 1;
        quiet = (index / 5) != 1;
        delay = (kind <= 1 || kind == 3) ? index / 5 % 2 : 0;
      end
      start_steady_traffic();
      if (one_place) begin
        env.mesh.limit_places(CHANNEL_DAT, 1, 1);
      end
      wait_cycles(200);
      wait_reset_point(kind, one_place, 3000, found);

      // The agent may always send a writeback and a read in separate header flits
      if (!found && kind == 0) begin
        missed++;
        env.log.note($sformatf("no %s within 3,000 cycles, so the reset comes at once", kinds[kind]));
      end else if (!found) begin
        env.log.error($sformatf("traffic point %0d: no %s within 3,000 cycles of steady traffic", index, kinds[kind]));
      end
      wait_cycles(delay);
      where = $sformatf("traffic point %0d, %s, then %s", index, kinds[kind], reset_text(length, delay + 1));
      if (one_place) begin
        where = {where, ", one DAT place"};
      end else if (!quiet) begin
        where = {where, ", ports used at once"};
      end
      $display("short reset: %s", where);
      env.mesh.traffic_percent = 0;
      env.home.remote_percent = 0;
      env.quiet_where = where;
      env.reset_at_next_edge(length);
      enabled = 0;
      @(cycle_done);
      if (quiet) begin
        while (env.reset_cycles > 0 || env.reset_previous) begin
          @(cycle_done);
        end
        check_quiet_reset(where);
      end else begin
        first_cycle_after_reset(where);
      end
      env.mesh.limit_places(CHANNEL_DAT, 0, 0);
      quiet_models();
    end
    if (missed > 0) begin
      $display("short reset: %0d header flits with HOM_WB in slot 0 and a read in slot 1 were not seen", missed);
    end
  endtask

  task automatic run_short_reset();
    string part;
    cycle_limit = 60000;
    if (!$value$plusargs("case=%s", part)) begin
      part = "all";
    end
    start_run(4);
    quiet_models();

    if (part == "all" || part == "snoop") begin
      for (int offset = 0; offset <= 4; offset++) begin
        reset_after_snoop(offset);
      end
    end
    if (part == "all" || part == "done") begin
      for (int offset = 0; offset <= 4; offset++) begin
        reset_after_done(1, offset, 0);
      end
    end
    if (part == "all" || part == "counters") begin
      for (int length = 1; length <= 3; length++) begin
        for (int offset = 0; offset <= 4; offset++) begin
          reset_after_done(length, offset, 1);
        end
      end
    end
    if (part == "all" || part == "traffic") begin
      resets_in_traffic();
    end

    $display("short reset: fresh traffic after the last reset");
    mixed_traffic(32, 600, 150);
    finish_run();
  endtask

  // Reads still waiting for a mesh DAT beat although their home data is in
  function automatic int reads_short_of_beats();
    int count;
    count = 0;
    foreach (env.reference.live[tid]) begin
      tracked_transaction transaction;
      transaction = env.reference.live[tid];
      if (transaction.kind == KIND_READ && transaction.data_in && transaction.beats_out < 2) begin
        count++;
      end
    end
    return count;
  endfunction

  task automatic wait_lines_delivered(string what, int limit);
    longint start;
    start = env.log.cycle;
    while (!env.idle()) begin
      if (env.log.cycle - start > limit) begin
        env.log.error($sformatf("%s did not complete within %0d cycles: %0d mesh DAT beats sent, %0d reads with their home data still short of a beat",
                                what, limit, env.mesh.beats_out, reads_short_of_beats()));
        env.report_state();
        $display("BENCH FAIL");
        $finish;
        return;
      end
      @(cycle_done);
    end
  endtask

  // The mesh stop gives one credit on each output channel and the link layer one HOM credit, each
  // returned in the cycle after its transfer
  task automatic run_one_dat_credit();
    line_t lines[$];
    line_t line;
    longint start;
    cycle_limit = 20000;
    new_environment(4);
    for (int channel = 0; channel < 3; channel++) begin
      env.mesh.capacity[channel] = 1;
    end
    env.mesh.set_credit_latency(1);
    env.link.hom_capacity = 1;
    env.link.hom.latency = 1;
    reset_agent(6, 0);
    read_parameters();
    set_enable(1);
    wait_cycles(12);

    $display("one DAT credit: 32 reads answered with DRS_DATA_S and DRS_DATA_E");
    start = env.log.cycle;
    env.home.exclusive_percent = 0;
    for (int index = 0; index < 32; index++) begin
      env.mesh.issue_read(index % 4, env.fresh_line(), (index % 2 == 1) ? REQ_RD_OWN : REQ_RD_SHARED);
    end
    wait_lines_delivered("32 reads with one mesh DAT credit", 2000);
    $display("one DAT credit: %0d beats in %0d cycles", env.mesh.beats_out, env.log.cycle - start);

    $display("one DAT credit: reads of lines held on this socket, writebacks and dirty snoops");
    for (int index = 0; index < 8; index++) begin
      line = env.fresh_line();
      env.mesh.preload(index % 4, line, env.store.fresh_value());
      env.home.mark_held(line);
      lines.push_back(line);
    end
    for (int index = 0; index < 8; index++) begin
      if (index % 2 == 0) begin
        env.mesh.issue_writeback(index % 4, lines[index]);
      end else begin
        env.home.remote_request(lines[index], HOM_RD_OWN);
      end
      line = env.fresh_line();
      env.home.mark_held(line);
      env.mesh.issue_read((index + 1) % 4, line, REQ_RD_SHARED);
    end
    wait_lines_delivered("writebacks, dirty snoops and snooped reads with one credit a channel", 2000);

    $display("one DAT credit: mixed traffic");
    env.home.exclusive_percent = 30;
    mixed_traffic(32, 1000, 150);
    finish_run();
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    seeded = 0;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    cycle_limit = 60000;
    $display("run %s starting", test_name);
    case (test_name)
      "workload": run_workload();
      "stride": run_stride();
      "chains": run_chains();
      "reserve": run_reserve();
      "credits": run_credits();
      "errors": run_errors();
      "registers": run_registers();
      "reset": run_reset();
      "ordering": run_ordering();
      "random": run_random();
      "model": run_model();
      "short_reset": run_short_reset();
      "one_dat_credit": run_one_dat_credit();
      default: begin
        $display("BENCH FAIL: unknown run %s", test_name);
        $finish;
      end
    endcase
  end

endmodule
