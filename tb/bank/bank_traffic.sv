// Bank bench agents and home

package bank_traffic_pkg;

  import cpa_pkg::*;
  import bank_report_pkg::*;
  import bank_random_pkg::*;
  import bank_txn_pkg::*;
  import bank_item_pkg::*;
  import bank_ports_pkg::*;
  import bank_checker_pkg::*;

  // Play the on-die caching agents and the remote homes behind the top:
  // answer every header the bank sends, and make new traffic
  class bank_traffic;
    bank_random rng;
    bank_ports ports;
    bank_checker model;
    int now;

    // Delays of the home and of the on-die agents
    int home_min = 2;
    int home_max = 16;
    int agent_min = 1;
    int agent_max = 8;

    // Random traffic
    bit generate_traffic;
    int new_percent = 30;
    int read_weight = 50;
    int wb_weight = 20;
    int snoop_weight = 30;
    int dirty_percent = 30;
    int max_open = 40;
    int max_snoops = 8;
    int budget;
    logic [36:0] lines [$];

    // Writeback in flight from an on-die agent, by line
    bank_txn agent_wb [logic [36:0]];
    int next_request_txn;
    int next_snoop_txn;

    function new(bank_random rng, bank_ports ports, bank_checker model);
      this.rng = rng;
      this.ports = ports;
      this.model = model;
    endfunction

    function void clear();
      agent_wb.delete();
    endfunction

    // Make new local requests and snoops
    function bank_txn read(logic [3:0] opcode, logic [36:0] line);
      bank_txn t = model.create(KIND_READ, opcode, 8'(rng.range(1, 200)), 12'(next_request_txn++), line);
      bank_item item = new(PORT_REQ, t);
      ports.req_queue.push_back(item);
      return t;
    endfunction

    function bank_txn writeback(logic [36:0] line);
      bank_txn t = model.create(KIND_WB, REQ_WB, 8'(rng.range(1, 200)), 12'(next_request_txn++), line);
      bank_item item = new(PORT_REQ, t);
      ports.req_queue.push_back(item);
      if (wb_in_flight(line) == null) agent_wb[line] = t;
      return t;
    endfunction

    function bank_txn snoop(logic [3:0] opcode, logic [36:0] line);
      bank_txn t = model.create(KIND_SNOOP, opcode, 8'(rng.range(201, 255)), 12'(next_snoop_txn++), line);
      bank_item item = new(PORT_SNP, t);
      ports.snp_queue.push_back(item);
      return t;
    endfunction

    // Queue updates, after the data beats they report
    function bank_item update(bank_txn owner, logic [1:0] source, logic [3:0] opcode, int entry);
      bank_item item = new(PORT_UPD, owner);
      item.source = source;
      item.opcode = opcode;
      item.entry = 5'(entry);
      ports.upd_queue.push_back(item);
      return item;
    endfunction

    function void beats(bank_item report, int entry, logic [255:0] data [2]);
      bank_item low = new(PORT_WDAT, report.owner);
      bank_item high = new(PORT_WDAT, report.owner);
      low.entry = 5'(entry);
      low.half = 0;
      low.data = data[0];
      high.entry = 5'(entry);
      high.half = 1;
      high.data = data[1];
      high.after.push_back(low);
      ports.wdat_queue.push_back(low);
      ports.wdat_queue.push_back(high);
      report.after.push_back(low);
      report.after.push_back(high);
    endfunction

    // Send the home's data for a read
    function void send_drs(bank_txn t);
      bank_item report;
      t.drs_opcode = (t.opcode == REQ_RD_OWN || rng.chance(30)) ? DRS_DATA_E : DRS_DATA_S;
      t.data[0] = rng.data();
      t.data[1] = rng.data();
      t.drs_started = now;
      report = new(PORT_UPD, t);
      report.source = SOURCE_LINK_DRS;
      report.opcode = t.drs_opcode;
      report.entry = 5'(t.entry);
      beats(report, t.entry, t.data);
      ports.upd_queue.push_back(report);
    endfunction

    function bank_item send_ack(bank_txn t);
      t.ack_queued = 1;
      return update(t, SOURCE_MESH_RSP, RSP_ACK, t.entry);
    endfunction

    function void send_wb_data(bank_txn t);
      bank_item report;
      t.data[0] = rng.data();
      t.data[1] = rng.data();
      t.data_queued = 1;
      report = new(PORT_UPD, t);
      report.source = SOURCE_MESH_DAT;
      report.opcode = DAT_LINE_DONE;
      report.entry = 5'(t.entry);
      beats(report, t.entry, t.data);
      ports.upd_queue.push_back(report);
    endfunction

    function void send_cancel(bank_txn t);
      t.data_queued = 1;
      void'(update(t, SOURCE_MESH_RSP, RSP_WB_CANCEL, t.entry));
    endfunction

    function void send_ndr(bank_txn t);
      t.ndr_queued = 1;
      void'(update(t, SOURCE_LINK_NDR, NDR_WB_DONE, t.entry));
    endfunction

    // Send one on-die response for a snoop, with the line when dirty
    function bank_item send_response(bank_txn t, logic [3:0] response);
      bank_item header;
      t.response = response;
      t.response_queued = 1;
      if (t.dirty()) begin
        bank_item report = new(PORT_UPD, t);
        bit header_first = rng.chance(50);
        t.data[0] = rng.data();
        t.data[1] = rng.data();
        report.source = SOURCE_MESH_DAT;
        report.opcode = DAT_LINE_DONE;
        report.entry = 5'(t.entry);
        if (header_first) header = update(t, SOURCE_MESH_RSP, response, t.entry);
        beats(report, t.entry, t.data);
        ports.upd_queue.push_back(report);
        if (!header_first) header = update(t, SOURCE_MESH_RSP, response, t.entry);
      end else begin
        header = update(t, SOURCE_MESH_RSP, response, t.entry);
      end
      return header;
    endfunction

    // Send an update for an entry that no transaction of the bench owns
    function bank_item stray(logic [1:0] source, logic [3:0] opcode, int entry, bit with_data = 0);
      bank_txn owner = model.create(KIND_STRAY, opcode, 0, 0, 0);
      bank_item report = new(PORT_UPD, owner);
      report.source = source;
      report.opcode = opcode;
      report.entry = 5'(entry);
      if (with_data) begin
        logic [255:0] data [2];
        data[0] = rng.data();
        data[1] = rng.data();
        beats(report, entry, data);
      end
      ports.upd_queue.push_back(report);
      return report;
    endfunction

    function bank_txn wb_in_flight(logic [36:0] line);
      if (!agent_wb.exists(line)) return null;
      if (agent_wb[line].retired >= 0 || agent_wb[line].cancel_driven >= 0) return null;
      return agent_wb[line];
    endfunction

    // Tell whether the agent has seen its grant and owes the data
    function bit committed(bank_txn w);
      return w.grant_seen >= 0 && now >= w.grant_seen && !w.cancel_pending;
    endfunction

    // A home sends no snoop of a line between its data for a read and the
    // acknowledgement, and no data while its snoop of the line is in transit.
    function bit snoop_allowed(logic [36:0] line);
      foreach (model.open_txns[index]) begin
        bank_txn t = model.open_txns[index];
        if (t.kind == KIND_READ && t.line == line && t.drs_started >= 0 && t.ack_forwarded < 0) return 0;
      end
      return 1;
    endfunction

    function bit data_allowed(logic [36:0] line);
      foreach (model.open_txns[index]) begin
        bank_txn t = model.open_txns[index];
        if (t.kind == KIND_SNOOP && t.line == line && t.forwarded < 0) return 0;
      end
      return 1;
    endfunction

    function bit wait_delay(bank_txn t, int low, int high);
      if (t.due < 0) t.due = now + rng.range(low, high);
      if (now < t.due) return 0;
      t.due = -1;
      return 1;
    endfunction

    // Answer what the bank has sent
    function void step();
      bank_txn pending [$] = model.open_txns;
      foreach (pending[index]) begin
        bank_txn t = pending[index];
        case (t.kind)
          KIND_READ: act_read(t);
          KIND_WB: act_writeback(t);
          KIND_SNOOP: act_snoop(t);
          default: ;
        endcase
      end
      if (generate_traffic && budget > 0) make_traffic();
    endfunction

    function void act_read(bank_txn t);
      if (t.home_sent >= 0 && t.drs_started < 0 && !t.hold_home && data_allowed(t.line)) begin
        if (wait_delay(t, home_min, home_max)) send_drs(t);
      end
      if (t.completion >= 0 && t.line_delivered >= 0 && !t.ack_queued && !t.hold_agent) begin
        if (wait_delay(t, agent_min, agent_max)) void'(send_ack(t));
      end
    endfunction

    function void act_writeback(bank_txn t);
      if (t.granted >= 0 && t.grant_seen < 0) begin
        t.grant_seen = now + (t.grant_delay >= 0 ? t.grant_delay : rng.range(agent_min, agent_max));
      end
      if (t.grant_seen >= 0 && now >= t.grant_seen && !t.data_queued && !t.hold_agent) begin
        if (t.cancel_pending) send_cancel(t);
        else if (wait_delay(t, 0, agent_max)) send_wb_data(t);
      end
      if (t.wb_sent >= 0 && t.wb_line >= 0 && !t.ndr_queued && !t.hold_home) begin
        if (wait_delay(t, home_min, home_max)) send_ndr(t);
      end
    endfunction

    function void act_snoop(bank_txn t);
      logic [3:0] response;
      if (t.forwarded >= 0 && t.delivered < 0) t.delivered = now + rng.range(agent_min, agent_max);
      if (t.delivered < 0 || now < t.delivered || t.response_queued || t.hold_agent) return;

      // Answer from the line held by an agent with a writeback in flight
      if (wb_in_flight(t.line) != null) begin
        bank_txn w = wb_in_flight(t.line);
        if (t.forced_response >= 0) begin
          response = 4'(t.forced_response);
        end else if (!committed(w) && !w.cancel_pending) begin
          response = rng.chance(50) ? RSP_I_WB : RSP_S_WB;
        end else begin
          response = RSP_I;
        end
        if (response == RSP_I_WB || response == RSP_S_WB) w.cancel_pending = 1;
      end else if (t.forced_response >= 0) begin
        response = 4'(t.forced_response);
      end else if (rng.chance(dirty_percent)) begin
        response = rng.chance(50) ? RSP_I_WB : RSP_S_WB;
      end else begin
        response = rng.chance(50) ? RSP_I : RSP_S;
      end
      void'(send_response(t, response));
    endfunction

    // Make random new transactions over a few lines
    function void make_traffic();
      int pick;
      logic [36:0] line;
      int snoops = 0;
      if (!rng.chance(new_percent) || lines.size() == 0) return;
      if (model.open_txns.size() >= max_open) return;
      foreach (model.open_txns[index]) begin
        if (model.open_txns[index].kind == KIND_SNOOP) snoops++;
      end
      line = lines[rng.range(0, lines.size() - 1)];
      pick = rng.range(1, read_weight + wb_weight + snoop_weight);
      if (pick <= read_weight) begin
        void'(read(rng.chance(50) ? REQ_RD_SHARED : REQ_RD_OWN, line));
        budget--;
      end else if (pick <= read_weight + wb_weight) begin
        if (wb_in_flight(line) != null) return;
        void'(writeback(line));
        budget--;
      end else begin
        if (snoops >= max_snoops || !snoop_allowed(line)) return;
        void'(snoop(rng.chance(50) ? SNP_DATA : SNP_INV, line));
        budget--;
      end
    endfunction

    function void add_lines(int count);
      for (int index = 0; index < count; index++) begin
        bit [31:0] high = rng.next();
        lines.push_back({high[4:0], rng.next()});
      end
    endfunction
  endclass

endpackage
