// Link layer peer

import cpa_pkg::*;
import cpa_tb_pkg::*;

typedef class remote_home;

class link_peer;

  bench_log log;
  reference_model reference;
  remote_home home;

  // Toward the agent under test: class queues and the credits it has returned
  link_message_t snoop_queue[$];
  link_message_t home_queue[$];
  link_message_t done_queue[$];
  link_message_t data_queue[$];
  int credits[4];
  int credit_limit[4];
  flit_t data_flits[$];
  link_message_t data_message;
  int gap_percent;
  int pack_mode;
  int slot_one_percent;
  int rotate;
  bit noise;
  int hom_credit_allowance;

  // From the agent under test: HOM buffer places, and the credits it holds and is owed
  int hom_capacity;
  credit_return hom;

  // Header flit waiting for its data flits
  int expect_data;
  flit_t data_seen[2];
  header_t pending_header[$];
  bit pending_data[$];
  longint pending_seq[$];
  longint pending_cycle;
  longint seq;

  // Line timing for the figures
  bit record_lines;
  longint tx_line_cycles[$];
  longint rx_line_cycles[$];

  // Last cycle in which a slot of each class was driven
  longint slot_cycle[4];

  function new(bench_log log, reference_model reference);
    this.log = log;
    this.reference = reference;
    credit_limit[CLASS_SNP] = LINK_SNP_CREDITS;
    credit_limit[CLASS_HOM] = 0;
    credit_limit[CLASS_NDR] = LINK_NDR_CREDITS;
    credit_limit[CLASS_DRS] = LINK_DRS_CREDITS;
    gap_percent = 0;
    pack_mode = 0;
    slot_one_percent = 0;
    rotate = 0;
    noise = 1;
    hom_credit_allowance = 0;
    hom_capacity = 8;
    hom = new();
    seq = 0;
    record_lines = 0;
    foreach (slot_cycle[link_class]) begin
      slot_cycle[link_class] = -1;
    end
    clear_queues();
    clear_credits();
  endfunction

  // Class queues by class number
  function int queue_size(int link_class);
    case (link_class)
      CLASS_SNP: return snoop_queue.size();
      CLASS_HOM: return home_queue.size();
      CLASS_NDR: return done_queue.size();
      default: return data_queue.size();
    endcase
  endfunction

  function link_message_t queue_at(int link_class, int index);
    case (link_class)
      CLASS_SNP: return snoop_queue[index];
      CLASS_HOM: return home_queue[index];
      CLASS_NDR: return done_queue[index];
      default: return data_queue[index];
    endcase
  endfunction

  function link_message_t queue_pop(int link_class);
    case (link_class)
      CLASS_SNP: return snoop_queue.pop_front();
      CLASS_HOM: return home_queue.pop_front();
      CLASS_NDR: return done_queue.pop_front();
      default: return data_queue.pop_front();
    endcase
  endfunction

  function void queue_push(link_message_t message);
    case (message.link_class)
      CLASS_SNP: snoop_queue.push_back(message);
      CLASS_HOM: home_queue.push_back(message);
      CLASS_NDR: done_queue.push_back(message);
      default: data_queue.push_back(message);
    endcase
  endfunction

  function void clear_queues();
    snoop_queue.delete();
    home_queue.delete();
    done_queue.delete();
    data_queue.delete();
    data_flits.delete();
    expect_data = 0;
    pending_header.delete();
    pending_data.delete();
    pending_seq.delete();
  endfunction

  function void clear_credits();
    foreach (credits[link_class]) begin
      credits[link_class] = 0;
    end
    hom.clear();
    data_flits.delete();
    expect_data = 0;
    pending_header.delete();
    pending_data.delete();
    pending_seq.delete();
  endfunction

  function void start_credits();
    for (int count = 0; count < hom_capacity; count++) begin
      hom.due.push_back(log.cycle);
    end
  endfunction

  function bit idle();
    return snoop_queue.size() == 0 && home_queue.size() == 0 && done_queue.size() == 0 && data_queue.size() == 0 &&
           data_flits.size() == 0 && expect_data == 0;
  endfunction

  // Nothing but snoops left to send
  function bit responses_idle();
    return done_queue.size() == 0 && data_queue.size() == 0 && data_flits.size() == 0 && expect_data == 0;
  endfunction

  function void send(link_class_t link_class, header_t header, bit has_data, line_data_t data, longint ready);
    link_message_t message;
    message.link_class = link_class;
    message.header = header;
    message.has_data = has_data;
    message.data = data;
    message.ready = ready;
    message.raw = 0;
    queue_push(message);
  endfunction

  // Send the NDR messages held back by a slow home in the next cycle
  function void release_done();
    foreach (done_queue[index]) begin
      done_queue[index].ready = log.cycle;
    end
  endfunction

  function void inject(link_class_t link_class, header_t header, bit has_data, line_data_t data);
    link_message_t message;
    message.link_class = link_class;
    message.header = header;
    message.has_data = has_data;
    message.data = data;
    message.ready = log.cycle;
    message.raw = 1;
    queue_push(message);
  endfunction

  // Outputs of the agent under test
  function void observe(dut_outputs_t outputs);
    foreach (credits[link_class]) begin
      if (outputs.link_rx_credit[link_class]) begin
        if (link_class == CLASS_HOM) begin
          if (hom_credit_allowance > 0) begin
            hom_credit_allowance--;
          end else begin
            log.error("link HOM receive credit returned");
          end
        end else begin
          credits[link_class]++;
          if (credits[link_class] > credit_limit[link_class]) begin
            log.error($sformatf("link class %0d credits returned beyond %0d", link_class, credit_limit[link_class]));
          end
        end
      end
    end

    if (expect_data > 0) begin
      if (!outputs.link_tx_valid) begin
        log.error("link data flit missing in the cycle after its header or first data flit");
        expect_data = 0;
        deliver();
      end else begin
        data_seen[2 - expect_data] = outputs.link_tx_flit;
        expect_data--;
        if (expect_data == 0) begin
          deliver();
        end
      end
    end else if (outputs.link_tx_valid) begin
      header_flit(outputs.link_tx_flit);
    end
  endfunction

  function void header_flit(flit_t flit);
    slot_t slot;
    int data_slots;
    header_t header;
    bit needs_data;

    // Apply the acknowledgement fields before the slots
    for (int position = 0; position < 2; position++) begin
      slot = flit[position*SLOT_BITS +: SLOT_BITS];
      if (slot[SLOT_ACK_VALID_BIT]) begin
        seq++;
        reference.link_ack_out(slot[SLOT_ACK_TID_LSB +: TID_BITS], seq);
        home.ack(slot[SLOT_ACK_TID_LSB +: TID_BITS]);
      end
    end

    // Take the slots in order
    data_slots = 0;
    pending_cycle = log.cycle;
    for (int position = 0; position < 2; position++) begin
      slot = flit[position*SLOT_BITS +: SLOT_BITS];
      if (slot[SLOT_ACK_TID_LSB-1:HDR_BITS] != '0) begin
        log.error($sformatf("link slot %0d with reserved bits %05h", position, slot[SLOT_ACK_TID_LSB-1:HDR_BITS]));
      end
      if (!slot[SLOT_VALID_BIT]) begin
        if (slot[SLOT_DATA_BIT]) begin
          log.error($sformatf("link slot %0d announces data without a message", position));
        end
        continue;
      end
      if (slot[SLOT_CLASS_LSB +: 2] != CLASS_HOM) begin
        log.error($sformatf("link slot %0d of class %0d from the agent", position, slot[SLOT_CLASS_LSB +: 2]));
      end
      if (!hom.take()) begin
        log.error("link HOM message without a credit");
      end
      header = slot[HDR_BITS-1:0];
      needs_data = opcode_of(header) == HOM_WB || opcode_of(header) == HOM_RSP_I_WB || opcode_of(header) == HOM_RSP_S_WB;
      if (slot[SLOT_DATA_BIT] != needs_data) begin
        log.error($sformatf("link HOM opcode %0d with data flag %0d", opcode_of(header), slot[SLOT_DATA_BIT]));
      end
      if (slot[SLOT_DATA_BIT]) begin
        data_slots++;
        if (record_lines) begin
          tx_line_cycles.push_back(log.cycle);
        end
      end
      seq++;
      pending_header.push_back(header);
      pending_data.push_back(slot[SLOT_DATA_BIT]);
      pending_seq.push_back(seq);
    end
    if (data_slots > 1) begin
      log.error("link header flit with two data messages");
    end
    if (data_slots > 0) begin
      expect_data = 2;
    end else begin
      deliver();
    end
  endfunction

  // Hand the flit's messages to the home in slot order
  function void deliver();
    line_data_t data;
    data = {data_seen[1], data_seen[0]};
    foreach (pending_header[index]) begin
      reference.link_hom_out(pending_header[index], pending_data[index], pending_data[index] ? data : '0,
                             pending_seq[index], pending_cycle);
      home.receive(pending_header[index], pending_data[index] ? data : '0);
      hom.schedule(log.cycle);
    end
    pending_header.delete();
    pending_data.delete();
    pending_seq.delete();
  endfunction

  // Inputs of the agent under test
  function void drive(ref dut_inputs_t inputs);
    inputs.link_rx_valid = 0;
    inputs.link_rx_flit = '0;
    inputs.link_tx_credit = '0;

    // Return HOM credits, one a cycle
    inputs.link_tx_credit[CLASS_HOM] = hom.pulse(log.cycle);

    // Data flits of the last data message
    if (data_flits.size() > 0) begin
      if (gap_percent > 0 && int'($urandom_range(99)) < gap_percent) begin
        return;
      end
      inputs.link_rx_valid = 1;
      inputs.link_rx_flit = data_flits.pop_front();
      if (data_flits.size() == 0 && !data_message.raw) begin
        reference.link_in(data_message);
      end
      return;
    end
    if (gap_percent > 0 && int'($urandom_range(99)) < gap_percent / 2) begin
      return;
    end
    header_flit_out(inputs);
  endfunction

  function bit can_send(int link_class, bit data_used, int needed);
    if (queue_size(link_class) < needed) begin
      return 0;
    end
    for (int index = 0; index < needed; index++) begin
      if (queue_at(link_class, index).ready > log.cycle) begin
        return 0;
      end
    end
    if (queue_at(link_class, 0).has_data && data_used) begin
      return 0;
    end
    if (link_class == CLASS_HOM) begin
      return 1;
    end
    return credits[link_class] >= needed;
  endfunction

  function slot_t take_slot(int link_class, ref bit data_used);
    link_message_t message;
    header_t header;
    message = queue_pop(link_class);
    slot_cycle[link_class] = log.cycle;
    if (link_class != CLASS_HOM) begin
      credits[link_class]--;
    end
    header = message.header;
    if (noise && !message.raw) begin
      header[HDR_LINE_LSB-1:0] = 24'($urandom);
      if (link_class == CLASS_SNP) begin
        header[HDR_TID_LSB +: TID_BITS] = 8'($urandom);
      end else begin
        header[HDR_NODE_LSB +: NODE_BITS] = 8'($urandom);
        header[HDR_TXN_LSB +: TXN_BITS] = 12'($urandom);
        header[HDR_LINE_LSB +: LINE_BITS] = {$urandom, 8'($urandom)};
      end
    end
    if (message.has_data) begin
      data_used = 1;
      data_message = message;
      data_flits.push_back(message.data[DATA_BITS-1:0]);
      data_flits.push_back(message.data[2*DATA_BITS-1:DATA_BITS]);
      if (record_lines) begin
        rx_line_cycles.push_back(log.cycle);
      end
    end else if (!message.raw) begin
      reference.link_in(message);
    end
    return make_slot(1, link_class_t'(link_class), message.has_data, 0, '0, header);
  endfunction

  function void header_flit_out(ref dut_inputs_t inputs);
    slot_t slots[2];
    bit data_used;
    int order[4];
    int filled;
    int first;
    slots[0] = '0;
    slots[1] = '0;
    data_used = 0;
    filled = 0;

    // Two snoops in every header flit
    if (pack_mode == 1) begin
      if (can_send(CLASS_SNP, 0, 2)) begin
        slots[0] = take_slot(CLASS_SNP, data_used);
        slots[1] = take_slot(CLASS_SNP, data_used);
        inputs.link_rx_valid = 1;
        inputs.link_rx_flit = {slots[1], slots[0]};
      end
      return;
    end

    // Otherwise take classes in a rotating order
    order[0] = CLASS_SNP;
    order[1] = CLASS_DRS;
    order[2] = CLASS_NDR;
    order[3] = CLASS_HOM;
    if (pack_mode == 2) begin
      first = int'($urandom_range(1));
    end else begin
      first = (int'($urandom_range(99)) < slot_one_percent) ? 1 : 0;
    end
    for (int position = first; position < 2; position++) begin
      for (int step = 0; step < 4; step++) begin
        int link_class;
        link_class = order[(rotate + step) % 4];
        if (can_send(link_class, data_used, 1)) begin
          slots[position] = take_slot(link_class, data_used);
          filled++;
          break;
        end
      end
      if (pack_mode == 2 && filled > 0) begin
        break;
      end
    end
    rotate = (rotate + 1) % 3;
    if (filled > 0) begin
      inputs.link_rx_valid = 1;
      inputs.link_rx_flit = {slots[1], slots[0]};
    end
  endfunction

endclass
