// Mesh stop and its on-die caching agents

import cpa_pkg::*;
import cpa_tb_pkg::*;

typedef class remote_home;

class mesh_stop;

  bench_log log;
  reference_model reference;
  line_store store;
  remote_home home;
  caching_agent agents[$];
  int agent_of_node[int];

  // Toward the agent under test, with the credits it has returned
  timed_header_t request_queue[$];
  timed_header_t response_queue[$];
  timed_beat_t data_queue[$];
  int request_credits;
  int response_credits;
  int data_credits;

  // From the agent under test: buffer places, and the credits it holds and is owed
  int capacity[3];
  credit_return credits[3];

  // Snoops waiting for the caching agents, and grants the mesh delivers late
  timed_header_t snoop_queue[$];
  header_t held_grants[$];

  // Behaviour
  int snoop_delay_min;
  int snoop_delay_max;
  int ack_delay_max;
  bit hold_acks;
  int writeback_delay_min;
  int writeback_delay_max;
  bit hold_writeback_data;
  bit hold_grants;
  int beat_gap_max;
  int data_first_percent;
  bit noise;

  // Random traffic
  line_t traffic_lines[$];
  int traffic_percent;
  int writeback_percent;
  int own_percent;
  int agent_limit;

  // Line timing for the figures, and acceptance counts
  bit record_lines;
  longint in_line_cycles[$];
  longint out_line_cycles[$];
  int grants_seen;
  int snoops_seen;
  int requests_sent;
  longint last_grant_cycle;

  // Transfers out of the agent under test on mesh RSP and DAT
  int responses_out;
  int beats_out;

  function new(bench_log log, reference_model reference, line_store store, int agent_count);
    this.log = log;
    this.reference = reference;
    this.store = store;
    for (int index = 0; index < agent_count; index++) begin
      add_agent();
    end
    foreach (capacity[channel]) begin
      capacity[channel] = 8;
      credits[channel] = new();
    end
    snoop_delay_min = 0;
    snoop_delay_max = 0;
    ack_delay_max = 0;
    hold_acks = 0;
    writeback_delay_min = 0;
    writeback_delay_max = 0;
    hold_writeback_data = 0;
    hold_grants = 0;
    beat_gap_max = 0;
    data_first_percent = 0;
    noise = 1;
    traffic_percent = 0;
    writeback_percent = 20;
    own_percent = 40;
    agent_limit = 16;
    record_lines = 0;
    clear_counts();
    clear_queues();
    clear_credits();
  endfunction

  function void add_agent();
    caching_agent agent;
    logic [NODE_BITS-1:0] node;
    node = 8'(8'h15 + 73 * agents.size());
    agent = new(log, store, node);
    agent_of_node[int'(node)] = agents.size();
    agents.push_back(agent);
  endfunction

  function void clear_counts();
    in_line_cycles.delete();
    out_line_cycles.delete();
    grants_seen = 0;
    snoops_seen = 0;
    requests_sent = 0;
    last_grant_cycle = -1;
    responses_out = 0;
    beats_out = 0;
  endfunction

  function void clear_queues();
    request_queue.delete();
    response_queue.delete();
    data_queue.delete();
    snoop_queue.delete();
    held_grants.delete();
  endfunction

  // Clear every credit counter in the cycle the reset is seen
  function void clear_credits();
    request_credits = 0;
    response_credits = 0;
    data_credits = 0;
    for (int channel = 0; channel < 3; channel++) begin
      credit_return channel_credits;
      channel_credits = credits[channel];
      channel_credits.clear();
    end
  endfunction

  // Give the agent its credits once the reset ends
  function void start_credits();
    for (int channel = 0; channel < 3; channel++) begin
      credit_return channel_credits;
      channel_credits = credits[channel];
      for (int count = 0; count < capacity[channel]; count++) begin
        channel_credits.due.push_back(log.cycle);
      end
    end
  endfunction

  function void reset_all();
    clear_queues();
    clear_credits();
    foreach (agents[index]) begin
      caching_agent agent;
      agent = agents[index];
      agent.clear();
    end
  endfunction

  // Settings for every agent or channel
  function void preload(int agent, line_t line, line_data_t data);
    caching_agent owner;
    owner = agents[agent];
    owner.preload_modified(line, data);
  endfunction

  function void set_cancel_writebacks(bit value);
    foreach (agents[index]) begin
      caching_agent agent;
      agent = agents[index];
      agent.cancel_writebacks = value;
    end
  endfunction

  function void set_withhold(int channel, bit value);
    credit_return channel_credits;
    channel_credits = credits[channel];
    channel_credits.withhold = value;
  endfunction

  function void set_credit_delay(int delay);
    for (int channel = 0; channel < 3; channel++) begin
      credit_return channel_credits;
      channel_credits = credits[channel];
      channel_credits.delay_max = delay;
    end
  endfunction

  // Return each credit that many cycles after its transfer at the earliest
  function void set_credit_latency(int latency);
    for (int channel = 0; channel < 3; channel++) begin
      credit_return channel_credits;
      channel_credits = credits[channel];
      channel_credits.latency = latency;
    end
  endfunction

  // Let the agent hold at most that many credits of a channel (0 for no limit), each returned that
  // many cycles after its transfer
  function void limit_places(int channel, int places, int latency);
    credit_return channel_credits;
    channel_credits = credits[channel];
    channel_credits.set_places(places);
    channel_credits.latency = latency;
  endfunction

  function int held_credits(int channel);
    credit_return channel_credits;
    channel_credits = credits[channel];
    return channel_credits.held;
  endfunction

  function void add_credits(int channel, int count);
    credit_return channel_credits;
    channel_credits = credits[channel];
    for (int index = 0; index < count; index++) begin
      channel_credits.due.push_back(log.cycle);
    end
  endfunction

  // The last writeback of the line has been granted, whether it is still open or not
  function bit granted(int agent, line_t line);
    caching_agent owner;
    owner = agents[agent];
    return owner.granted_tid.exists(line);
  endfunction

  function bit completed(int agent, line_t line);
    caching_agent owner;
    owner = agents[agent];
    return owner.completed_tid.exists(line);
  endfunction

  function int agent_tid(int agent, line_t line);
    caching_agent owner;
    owner = agents[agent];
    if (owner.pending.exists(line) && owner.pending[line].tid >= 0) begin
      return owner.pending[line].tid;
    end
    return owner.granted_tid.exists(line) ? owner.granted_tid[line] : -1;
  endfunction

  // Drop requests that were never sent when the agent under test is reset alone
  function void drop_unsent_requests();
    foreach (request_queue[index]) begin
      if (!request_queue[index].raw) begin
        header_t header;
        int agent;
        caching_agent owner;
        header = request_queue[index].header;
        agent = agent_of_node[int'(node_of(header))];
        owner = agents[agent];
        owner.pending.delete(line_of(header));
        owner.line_of_txn.delete(int'(txn_of(header)));
        owner.outstanding--;
      end
    end
    request_queue.delete();
  endfunction

  // Drop second beats whose first beat left before a reset of the agent alone
  function void drop_broken_lines();
    for (int index = data_queue.size() - 1; index >= 0; index--) begin
      bit first_queued;
      if (!data_queue[index].tag[TID_BITS]) begin
        continue;
      end
      first_queued = 0;
      for (int earlier = 0; earlier < index; earlier++) begin
        if (data_queue[earlier].tag == {1'b0, data_queue[index].tag[TID_BITS-1:0]}) begin
          first_queued = 1;
        end
      end
      if (!first_queued) begin
        data_queue.delete(index);
      end
    end
  endfunction

  function bit idle();
    if (request_queue.size() != 0 || response_queue.size() != 0 || data_queue.size() != 0 || snoop_queue.size() != 0 ||
        held_grants.size() != 0) begin
      return 0;
    end
    foreach (agents[index]) begin
      caching_agent agent;
      agent = agents[index];
      if (agent.outstanding != 0) begin
        return 0;
      end
    end
    return 1;
  endfunction

  function bit queues_empty();
    return request_queue.size() == 0 && response_queue.size() == 0 && data_queue.size() == 0 && snoop_queue.size() == 0;
  endfunction

  function int random_delay(int low, int high);
    if (high <= low) begin
      return low;
    end
    return low + int'($urandom_range(high - low));
  endfunction

  // Directed traffic
  function void issue_read(int agent, line_t line, logic [3:0] opcode, int txn = -1);
    timed_header_t item;
    item.header = agents[agent].start_read(line, opcode, txn);
    item.ready = log.cycle;
    item.raw = 0;
    request_queue.push_back(item);
    home.read_sent(item.header);
  endfunction

  function void issue_writeback(int agent, line_t line);
    timed_header_t item;
    item.header = agents[agent].start_writeback(line);
    item.ready = log.cycle;
    item.raw = 0;
    request_queue.push_back(item);
  endfunction

  function void inject_request(header_t header);
    timed_header_t item;
    item.header = header;
    item.ready = log.cycle;
    item.raw = 1;
    request_queue.push_back(item);
  endfunction

  function void inject_response(header_t header);
    timed_header_t item;
    item.header = header;
    item.ready = log.cycle;
    item.raw = 1;
    response_queue.push_back(item);
  endfunction

  function void inject_beat(logic [MESH_IN_TAG_BITS-1:0] tag, beat_t data);
    timed_beat_t item;
    item.tag = tag;
    item.data = data;
    item.ready = log.cycle;
    item.raw = 1;
    data_queue.push_back(item);
  endfunction

  function void queue_response(header_t header, longint ready);
    timed_header_t item;
    item.header = header;
    item.ready = ready;
    item.raw = 0;
    response_queue.push_back(item);
  endfunction

  function void queue_line(line_data_t data, int tid, longint ready);
    timed_beat_t item;
    item.raw = 0;
    item.tag = {1'b0, 8'(tid)};
    item.data = data[DATA_BITS-1:0];
    item.ready = ready;
    data_queue.push_back(item);
    item.tag = {1'b1, 8'(tid)};
    item.data = data[2*DATA_BITS-1:DATA_BITS];
    item.ready = ready + random_delay(0, beat_gap_max);
    data_queue.push_back(item);
  endfunction

  function void release_acks();
    foreach (response_queue[index]) begin
      if (response_queue[index].ready == longint'(-1)) begin
        response_queue[index].ready = log.cycle;
      end
    end
  endfunction

  // Deliver the held grants of one caching agent, or of all for a negative agent
  function void release_grants(int agent);
    for (int index = 0; index < held_grants.size(); ) begin
      if (agent < 0 || agent_of_node[int'(node_of(held_grants[index]))] == agent) begin
        header_t header;
        header = held_grants[index];
        held_grants.delete(index);
        deliver_grant(header);
      end else begin
        index++;
      end
    end
  endfunction

  function void release_writeback_data();
    foreach (data_queue[index]) begin
      if (data_queue[index].ready == longint'(-1)) begin
        data_queue[index].ready = log.cycle;
      end
    end
  endfunction

  // Outputs of the agent under test
  function void take_credit(int channel, string name);
    credit_return channel_credits;
    channel_credits = credits[channel];
    if (!channel_credits.take()) begin
      log.error($sformatf("mesh %s transfer without a credit", name));
    end
    channel_credits.schedule(log.cycle);
  endfunction

  function void observe(dut_outputs_t outputs);
    if (outputs.mesh_in_req_credit) begin
      request_credits++;
      if (request_credits > MESH_REQ_CREDITS) begin
        log.error("mesh REQ credits returned beyond MESH_REQ_CREDITS");
      end
    end
    if (outputs.mesh_in_rsp_credit) begin
      response_credits++;
      if (response_credits > MESH_RSP_CREDITS) begin
        log.error("mesh RSP credits returned beyond MESH_RSP_CREDITS");
      end
    end
    if (outputs.mesh_in_dat_credit) begin
      data_credits++;
      if (data_credits > MESH_DAT_CREDITS) begin
        log.error("mesh DAT credits returned beyond MESH_DAT_CREDITS");
      end
    end

    if (outputs.mesh_out_snp_valid) begin
      timed_header_t item;
      take_credit(CHANNEL_SNP, "SNP");
      reference.snoop_out(outputs.mesh_out_snp_hdr);
      item.header = outputs.mesh_out_snp_hdr;
      item.ready = log.cycle + random_delay(snoop_delay_min, snoop_delay_max);
      item.raw = 0;
      snoop_queue.push_back(item);
      snoops_seen++;
    end
    if (outputs.mesh_out_rsp_valid) begin
      responses_out++;
      take_credit(CHANNEL_RSP, "RSP");
      reference.mesh_response_out(outputs.mesh_out_rsp_hdr);
      deliver_response(outputs.mesh_out_rsp_hdr);
    end
    if (outputs.mesh_out_dat_valid) begin
      beats_out++;
      take_credit(CHANNEL_DAT, "DAT");
      reference.mesh_data_out(outputs.mesh_out_dat_tag, outputs.mesh_out_dat_data);
      deliver_beat(outputs.mesh_out_dat_tag, outputs.mesh_out_dat_data);
    end
  endfunction

  function bit known_node(logic [NODE_BITS-1:0] node, output int agent);
    if (!agent_of_node.exists(int'(node))) begin
      log.error($sformatf("mesh message for node %02h, which is not an on-die agent", node));
      agent = 0;
      return 0;
    end
    agent = agent_of_node[int'(node)];
    return 1;
  endfunction

  function void complete_read(int agent, line_t line);
    int tid;
    tid = agents[agent].finish_read(line);
    queue_response(make_header(RSP_ACK, 8'(tid), '0, '0, '0),
                   hold_acks ? longint'(-1) : log.cycle + random_delay(0, ack_delay_max));
  endfunction

  function void deliver_response(header_t header);
    int agent;
    line_t line;
    line_data_t data;
    if (!known_node(node_of(header), agent)) begin
      return;
    end
    case (opcode_of(header))
      CMP_DATA_S, CMP_DATA_E: begin
        if (agents[agent].completion(header, line)) begin
          complete_read(agent, line);
        end
      end
      CMP_WB_GRANT: begin
        if (hold_grants) begin
          held_grants.push_back(header);
        end else begin
          deliver_grant(header);
        end
      end
      default: ;
    endcase
  endfunction

  function void deliver_grant(header_t header);
    int agent;
    int action;
    line_t line;
    line_data_t data;
    agent = agent_of_node[int'(node_of(header))];
    grants_seen++;
    last_grant_cycle = log.cycle;
    action = agents[agent].grant(header, data, line);
    if (action == 1) begin
      home.writeback_left(line, int'(tid_of(header)));
      queue_line(data, tid_of(header),
                 hold_writeback_data ? longint'(-1) : log.cycle + random_delay(writeback_delay_min, writeback_delay_max));
    end else if (action == 0) begin
      queue_response(make_header(RSP_WB_CANCEL, tid_of(header), '0, '0, '0), log.cycle + random_delay(0, ack_delay_max));
    end
  endfunction

  function void deliver_beat(logic [MESH_OUT_TAG_BITS-1:0] tag, beat_t data);
    int agent;
    line_t line;
    if (tag[MESH_OUT_TAG_BITS-1] && record_lines) begin
      out_line_cycles.push_back(log.cycle);
    end
    if (!known_node(tag[TXN_BITS +: NODE_BITS], agent)) begin
      return;
    end
    if (agents[agent].data_beat(tag, data, line)) begin
      complete_read(agent, line);
    end
  endfunction

  // Answer a snoop for every caching agent at once
  function void answer_snoop(header_t header);
    bit dirty;
    bit kept;
    line_data_t data;
    line_t line;
    logic [3:0] opcode;
    logic [3:0] response;
    longint header_ready;
    longint data_ready;
    dirty = 0;
    kept = 0;
    data = '0;
    line = line_of(header);
    opcode = opcode_of(header);
    foreach (agents[index]) begin
      caching_agent agent;
      agent = agents[index];
      agent.snoop(line, opcode, dirty, data, kept);
    end
    if (dirty) begin
      if (data != store.golden_of(line)) begin
        log.error($sformatf("bench: dirty data of line %010h is not its last value", line));
      end
      response = (opcode == SNP_INV) ? RSP_I_WB : RSP_S_WB;
    end else begin
      response = kept ? RSP_S : RSP_I;
    end
    header_ready = log.cycle;
    data_ready = log.cycle;
    if (dirty && int'($urandom_range(99)) < data_first_percent) begin
      header_ready = log.cycle + random_delay(1, 3);
    end else if (dirty) begin
      data_ready = log.cycle + random_delay(0, 3);
    end
    queue_response(make_header(response, tid_of(header), '0, '0, '0), header_ready);
    if (dirty) begin
      queue_line(data, tid_of(header), data_ready);
    end
  endfunction

  // Random operations by the caching agents
  function void generate_traffic();
    if (traffic_lines.size() == 0 || traffic_percent == 0) begin
      return;
    end
    foreach (agents[index]) begin
      line_t line;
      line_state_t current;
      caching_agent agent;
      agent = agents[index];
      if (int'($urandom_range(99)) >= traffic_percent || agent.outstanding >= agent_limit) begin
        continue;
      end
      line = traffic_lines[$urandom_range(traffic_lines.size() - 1)];
      if (agent.busy(line)) begin
        continue;
      end
      current = agent.state_of(line);
      case (current)
        LINE_M: begin
          if (int'($urandom_range(99)) < writeback_percent * 3) begin
            issue_writeback(index, line);
          end
        end
        LINE_E: agent.silent_write(line);
        LINE_S: begin
          if (int'($urandom_range(99)) < own_percent) begin
            issue_read(index, line, REQ_RD_OWN);
          end
        end
        default: issue_read(index, line, (int'($urandom_range(99)) < own_percent) ? REQ_RD_OWN : REQ_RD_SHARED);
      endcase
    end
  endfunction

  function header_t add_noise(header_t original, bit request);
    header_t header;
    header = original;
    if (!noise) begin
      return header;
    end
    header[HDR_LINE_LSB-1:0] = 24'($urandom);
    if (request) begin
      header[HDR_TID_LSB +: TID_BITS] = 8'($urandom);
    end else begin
      header[HDR_NODE_LSB +: NODE_BITS] = 8'($urandom);
      header[HDR_TXN_LSB +: TXN_BITS] = 12'($urandom);
      header[HDR_LINE_LSB +: LINE_BITS] = {$urandom, 8'($urandom)};
    end
    return header;
  endfunction

  // Inputs of the agent under test
  function void drive(ref dut_inputs_t inputs);
    // Answer snoops that are due
    while (snoop_queue.size() > 0 && snoop_queue[0].ready <= log.cycle) begin
      answer_snoop(snoop_queue[0].header);
      void'(snoop_queue.pop_front());
    end

    // Send one request
    inputs.mesh_in_req_valid = 0;
    inputs.mesh_in_req_hdr = '0;
    if (request_credits > 0 && request_queue.size() > 0 && request_queue[0].ready <= log.cycle) begin
      timed_header_t item;
      item = request_queue.pop_front();
      inputs.mesh_in_req_valid = 1;
      inputs.mesh_in_req_hdr = item.header;
      if (!item.raw) begin
        inputs.mesh_in_req_hdr = add_noise(item.header, 1);
        reference.request_in(item.header);
      end
      request_credits--;
      requests_sent++;
    end

    // Send the first response that is due
    inputs.mesh_in_rsp_valid = 0;
    inputs.mesh_in_rsp_hdr = '0;
    if (response_credits > 0) begin
      foreach (response_queue[index]) begin
        if (response_queue[index].ready <= log.cycle && response_queue[index].ready >= 0) begin
          timed_header_t item;
          item = response_queue[index];
          response_queue.delete(index);
          inputs.mesh_in_rsp_valid = 1;
          inputs.mesh_in_rsp_hdr = item.header;
          if (!item.raw) begin
            inputs.mesh_in_rsp_hdr = add_noise(item.header, 0);
            reference.response_in(item.header);
          end
          response_credits--;
          break;
        end
      end
    end

    // Send the first data beat that is due
    inputs.mesh_in_dat_valid = 0;
    inputs.mesh_in_dat_data = '0;
    inputs.mesh_in_dat_tag = '0;
    if (data_credits > 0) begin
      foreach (data_queue[index]) begin
        if (data_queue[index].ready <= log.cycle && data_queue[index].ready >= 0) begin
          timed_beat_t item;
          item = data_queue[index];
          data_queue.delete(index);
          inputs.mesh_in_dat_valid = 1;
          inputs.mesh_in_dat_data = item.data;
          inputs.mesh_in_dat_tag = item.tag;
          if (!item.raw) begin
            reference.data_in(item.tag, item.data);
          end

          if (item.tag[TID_BITS] && record_lines) begin
            in_line_cycles.push_back(log.cycle);
          end
          data_credits--;
          break;
        end
      end
    end

    // Return credits to the agent, one a cycle for each channel
    inputs.mesh_out_snp_credit = credits[CHANNEL_SNP].pulse(log.cycle);
    inputs.mesh_out_rsp_credit = credits[CHANNEL_RSP].pulse(log.cycle);
    inputs.mesh_out_dat_credit = credits[CHANNEL_DAT].pulse(log.cycle);
  endfunction

endclass
