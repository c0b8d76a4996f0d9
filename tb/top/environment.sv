// Bench environment around the agent

import cpa_pkg::*;
import cpa_tb_pkg::*;

class environment;

  bench_log log;
  line_store store;
  reference_model reference;
  mesh_stop mesh;
  link_peer link;
  remote_home home;
  register_master registers;

  // Reset state
  int reset_cycles;
  bit reset_previous;
  bit started;
  bit reset_with_traffic;
  bit first_flit_pending;

  // Outputs of the last cycle, and whether any transfer out of the agent is an error
  dut_outputs_t last_outputs;
  bit quiet_expected;
  string quiet_where;

  // Scan inputs
  bit scan_enable;

  // Fresh line addresses
  line_t next_line;

  function new(int agent_count);
    log = new();
    store = new();
    reference = new(log);
    mesh = new(log, reference, store, agent_count);
    link = new(log, reference);
    home = new(log, store, link);
    link.home = home;
    mesh.home = home;
    registers = new(log);
    reset_cycles = 0;
    reset_previous = 0;
    started = 0;
    reset_with_traffic = 0;
    first_flit_pending = 0;
    quiet_expected = 0;
    quiet_where = "";
    scan_enable = 0;
    next_line = {8'h5a, 32'h0};
  endfunction

  // Unused line addresses, spread over the banks
  function line_t fresh_line();
    next_line = next_line + 40'd1;
    return next_line;
  endfunction

  // Take a whole group of eight lines, since the bank depends on the low three bits
  function line_t fresh_line_in_bank(int bank);
    line_t base;
    base = (next_line | 40'h7) + 40'd1;
    next_line = base + 40'd7;
    return line_in_bank(base, bank);
  endfunction

  function void skip_lines(int count);
    next_line = next_line + 40'(count);
  endfunction

  // Reset the agent, and its peers too unless alone
  function void start_reset(int cycles, bit alone);
    reset_cycles = cycles;
    if (alone) begin
      reference.clear();
      reference.stale_expected = 1;
      mesh.drop_unsent_requests();
      mesh.drop_broken_lines();
      link.snoop_queue.delete();
      registers.clear();
    end else begin
      reference.clear();
      mesh.reset_all();
      link.clear_queues();
      home.clear();
      registers.clear();
      store.clear();
    end
  endfunction

  // Reset the agent and its peers at the next edge. The peers see rst_n low only at that edge, so
  // they still drive the transfers they had for it, and then drop them with everything else.
  function void reset_at_next_edge(int cycles);
    reset_cycles = cycles;
    reset_with_traffic = 1;
  endfunction

  // Forget the transactions left over from before a reset of the agent alone
  function void forget_old_epoch();
    mesh.clear_queues();
    foreach (mesh.agents[index]) begin
      caching_agent agent;
      agent = mesh.agents[index];
      agent.clear();
    end
    link.clear_queues();
    home.clear();
    store.clear();
  endfunction

  function bit idle();
    return reference.idle() && mesh.idle() && link.idle() && home.idle() && registers.idle();
  endfunction

  function void report_state();
    int held[3];
    for (int channel = 0; channel < 3; channel++) begin
      credit_return channel_credits;
      channel_credits = mesh.credits[channel];
      held[channel] = channel_credits.held;
    end
    $display("  mesh idle %0d link idle %0d home idle %0d (active lines %0d, snoops %0d, reads %0d)",
             mesh.idle(), link.idle(), home.idle(), home.active.num(), home.snoop_lines.num(), home.read_lines.num());
    $display("  mesh credits held by the agent: SNP %0d RSP %0d DAT %0d", held[0], held[1], held[2]);
    $display("  mesh queues: request %0d response %0d data %0d snoop %0d, credits %0d %0d %0d",
             mesh.request_queue.size(), mesh.response_queue.size(), mesh.data_queue.size(), mesh.snoop_queue.size(),
             mesh.request_credits, mesh.response_credits, mesh.data_credits);
    $display("  link queues: SNP %0d NDR %0d DRS %0d, credits %0d %0d %0d, HOM held %0d due %0d",
             link.snoop_queue.size(), link.done_queue.size(), link.data_queue.size(),
             link.credits[CLASS_SNP], link.credits[CLASS_NDR], link.credits[CLASS_DRS], link.hom.held, link.hom.due.size());
    reference.report_open();
  endfunction

  // Every valid and credit output is low while the reset acts
  function void check_quiet(dut_outputs_t outputs);
    if (outputs.mesh_in_req_credit !== 1'b0 || outputs.mesh_in_rsp_credit !== 1'b0 || outputs.mesh_in_dat_credit !== 1'b0 ||
        outputs.mesh_out_snp_valid !== 1'b0 || outputs.mesh_out_rsp_valid !== 1'b0 || outputs.mesh_out_dat_valid !== 1'b0 ||
        outputs.link_rx_credit !== 4'b0 || outputs.link_tx_valid !== 1'b0 || outputs.ahb_hreadyout !== 1'b1) begin
      log.error("an output transfer, credit or register wait while rst_n was low");
    end
  endfunction

  // No transfer out of the agent while the run expects none
  function void check_silent(dut_outputs_t outputs);
    if (outputs.mesh_out_snp_valid) begin
      log.error($sformatf("%s: mesh SNP %024h", quiet_where, outputs.mesh_out_snp_hdr));
    end
    if (outputs.mesh_out_rsp_valid) begin
      log.error($sformatf("%s: mesh RSP %024h", quiet_where, outputs.mesh_out_rsp_hdr));
    end
    if (outputs.mesh_out_dat_valid) begin
      log.error($sformatf("%s: mesh DAT beat with tag %06h", quiet_where, outputs.mesh_out_dat_tag));
    end
    if (outputs.link_tx_valid) begin
      log.error($sformatf("%s: link flit %064h", quiet_where, outputs.link_tx_flit));
    end
  endfunction

  // A data flit left over from before a reset shows itself by set reserved slot bits or a slot of
  // another class than HOM
  function void check_header_flit(flit_t flit);
    for (int position = 0; position < 2; position++) begin
      slot_t slot;
      slot = flit[position*SLOT_BITS +: SLOT_BITS];
      if (slot[SLOT_ACK_TID_LSB-1:HDR_BITS] != '0 || (slot[SLOT_VALID_BIT] && slot[SLOT_CLASS_LSB +: 2] != CLASS_HOM)) begin
        log.error($sformatf("the first link flit after the reset is not a header flit: %064h", flit));
        return;
      end
    end
  endfunction

  // No control output is unknown once reset has acted
  function void check_known(dut_outputs_t outputs);
    if ($isunknown({outputs.mesh_in_req_credit, outputs.mesh_in_rsp_credit, outputs.mesh_in_dat_credit,
                    outputs.mesh_out_snp_valid, outputs.mesh_out_rsp_valid, outputs.mesh_out_dat_valid,
                    outputs.link_rx_credit, outputs.link_tx_valid, outputs.ahb_hreadyout, outputs.ahb_hresp})) begin
      log.error("a valid, credit or register handshake output is unknown");
    end
    if ((outputs.mesh_out_snp_valid === 1'b1 && $isunknown(outputs.mesh_out_snp_hdr)) ||
        (outputs.mesh_out_rsp_valid === 1'b1 && $isunknown(outputs.mesh_out_rsp_hdr)) ||
        (outputs.mesh_out_dat_valid === 1'b1 && $isunknown({outputs.mesh_out_dat_tag, outputs.mesh_out_dat_data})) ||
        (outputs.link_tx_valid === 1'b1 && $isunknown(outputs.link_tx_flit))) begin
      log.error("an output transfer carries unknown bits");
    end
  endfunction

  // Print every transfer out of the agent
  function void trace(dut_outputs_t outputs);
    if (outputs.mesh_out_snp_valid) begin
      log.note($sformatf("mesh SNP out %024h", outputs.mesh_out_snp_hdr));
    end
    if (outputs.mesh_out_rsp_valid) begin
      log.note($sformatf("mesh RSP out %024h", outputs.mesh_out_rsp_hdr));
    end
    if (outputs.mesh_out_dat_valid) begin
      log.note($sformatf("mesh DAT out tag %06h", outputs.mesh_out_dat_tag));
    end
    if (outputs.link_tx_valid) begin
      log.note($sformatf("link TX %064h", outputs.link_tx_flit));
    end
  endfunction

  // One clock cycle: check the outputs, run the models, choose the inputs
  function void step(dut_outputs_t outputs, output dut_inputs_t inputs);
    log.cycle++;
    last_outputs = outputs;
    inputs = '0;
    inputs.rst_n = 1;
    inputs.ahb_hready = 1;
    inputs.ahb_hsize = 3'd2;
    inputs.scan_en = scan_enable;
    inputs.scan_in = scan_enable ? 8'($urandom) : 8'h0;
    if (reset_previous) begin
      check_quiet(outputs);
    end else if (started) begin
      check_known(outputs);
    end

    // Hold the reset, with the peers' credit counters cleared
    if (reset_cycles > 0) begin
      if (reset_with_traffic) begin
        reset_with_traffic = 0;
        mesh.drive(inputs);
        link.drive(inputs);
        start_reset(reset_cycles, 0);
        first_flit_pending = 1;
      end
      reset_cycles--;
      inputs.rst_n = 0;
      mesh.clear_credits();
      link.clear_credits();
      reset_previous = 1;
      started = 1;
      return;
    end
    if (!started) begin
      return;
    end
    if (reset_previous) begin
      mesh.start_credits();
      link.start_credits();
    end
    reset_previous = 0;

    if (log.verbose) begin
      trace(outputs);
    end
    if (quiet_expected) begin
      check_silent(outputs);
    end
    if (first_flit_pending && outputs.link_tx_valid) begin
      first_flit_pending = 0;
      check_header_flit(outputs.link_tx_flit);
    end
    mesh.observe(outputs);
    link.observe(outputs);
    registers.observe(outputs);

    mesh.generate_traffic();
    home.step();

    mesh.drive(inputs);
    link.drive(inputs);
    registers.drive(inputs, outputs.ahb_hreadyout);
  endfunction

endclass
