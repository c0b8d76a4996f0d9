// Wait of a parked read under a steady stream of new reads

`timescale 1ns / 1ps

module review_starve_tb;

  import cpa_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = ~clk;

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
  logic hom_read_credit = 1'b0;
  logic [1:0] rdat_grant = '0;

  logic [1:0] scan_out;
  logic req_credit, snp_credit, upd_credit, wdat_credit;
  logic msg_valid;
  logic [1:0] msg_dest;
  logic [3:0] msg_opcode;
  logic [4:0] msg_entry;
  logic [7:0] msg_node;
  logic [11:0] msg_txn;
  logic [36:0] msg_line;
  logic [1:0] rdat_request;
  logic rdat_valid, rdat_dest, rdat_half;
  logic [4:0] rdat_entry;
  logic [7:0] rdat_node;
  logic [11:0] rdat_txn;
  logic [255:0] rdat_data;
  logic [5:0] csr_occupancy;
  logic csr_request_accepted, csr_snoop_accepted, csr_error;
  logic [1:0] csr_error_code;
  logic [4:0] csr_error_entry;

  cpa_bank dut (.*, .scan_en(1'b0), .scan_in(2'b00));

  int cycle = 0;
  int interval = 4;
  int hom_delay = 6;
  int home_delay = 10;
  int limit = 4000;
  int reads_sent = 0;
  int sent_by_entry [32];
  int victim_sent = -1;
  int victim_parked = -1;
  logic [36:0] victim_line = 37'h1_0000;

  // Credits the bank has returned
  int req_credits = 0;
  int upd_credits = 0;
  int wdat_credits = 0;

  // Stand-in top: places owed back
  int owed [4];
  int hom_pending_read [$];
  int hom_pending_time [$];
  int initial_hom = 0;

  // Stand-in home and requester: updates due, with beats for home data
  int due_time [$];
  int due_entry [$];
  int due_kind [$];

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (req_credit) req_credits++;
    if (upd_credit) upd_credits++;
    if (wdat_credit) wdat_credits++;
    if (msg_valid) begin
      if (msg_dest != 2) owed[msg_dest]++;
      else begin
        hom_pending_read.push_back(msg_opcode == HOM_RD_SHARED || msg_opcode == HOM_RD_OWN);
        hom_pending_time.push_back(cycle);
      end
      if (msg_dest == 2 && (msg_opcode == HOM_RD_SHARED || msg_opcode == HOM_RD_OWN)) begin
        reads_sent++;
        sent_by_entry[msg_entry]++;
        if (msg_line == victim_line) victim_sent = cycle;
        due_time.push_back(cycle + home_delay);
        due_entry.push_back(msg_entry);
        due_kind.push_back(0);
      end
      if (msg_dest == 1 && (msg_opcode == CMP_DATA_S || msg_opcode == CMP_DATA_E)) begin
        due_time.push_back(cycle + 4);
        due_entry.push_back(msg_entry);
        due_kind.push_back(1);
      end
    end
    if (csr_error) $display("%0d: bank error code %0d entry %0d", cycle, csr_error_code, csr_error_entry);
  end

  // Return credits one a cycle per destination
  always @(posedge clk) begin
    logic [3:0] pulse;
    logic mark;
    pulse = '0;
    mark = 1'b0;
    for (int dest = 0; dest < 4; dest++) begin
      if (dest != 2 && owed[dest] > 0) begin
        pulse[dest] = 1'b1;
        owed[dest]--;
      end
    end
    if (initial_hom > 0) begin
      pulse[2] = 1'b1;
      initial_hom--;
    end else if (hom_pending_read.size() > 0 && cycle - hom_pending_time[0] >= hom_delay) begin
      pulse[2] = 1'b1;
      mark = hom_pending_read.pop_front();
      void'(hom_pending_time.pop_front());
    end
    msg_credit <= pulse;
    hom_read_credit <= mark;
  end

  // Take every mesh line at once
  int busy = 0;
  always @(posedge clk) begin
    rdat_grant <= 2'b00;
    if (busy > 0) begin
      if (rdat_valid && rdat_half) busy <= 0;
    end else if (rdat_request[0]) begin
      rdat_grant <= 2'b01;
      busy <= 1;
    end
  end

  // Drive due home data (two beats, then the update) and acknowledgements
  initial begin
    forever begin
      @(negedge clk);
      upd_valid = 1'b0;
      wdat_valid = 1'b0;
      if (due_time.size() > 0 && due_time[0] <= cycle && upd_credits > 0 && wdat_credits >= 2) begin
        int entry;
        int kind;
        entry = due_entry.pop_front();
        kind = due_kind.pop_front();
        void'(due_time.pop_front());
        if (kind == 0) begin
          for (int half = 0; half < 2; half++) begin
            wdat_valid = 1'b1;
            wdat_entry = 5'(entry);
            wdat_half = 1'(half);
            wdat_credits--;
            @(negedge clk);
          end
          wdat_valid = 1'b0;
        end
        upd_valid = 1'b1;
        upd_source = kind == 0 ? SOURCE_LINK_DRS : SOURCE_MESH_RSP;
        upd_opcode = kind == 0 ? DRS_DATA_S : RSP_ACK;
        upd_entry = 5'(entry);
        upd_credits--;
      end
    end
  end

  int next_line = 0;

  initial begin
    void'($value$plusargs("interval=%d", interval));
    void'($value$plusargs("hom_delay=%d", hom_delay));
    void'($value$plusargs("home_delay=%d", home_delay));
    void'($value$plusargs("limit=%d", limit));
    rst_n = 1'b0;
    repeat (5) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    owed[0] = 2;
    owed[1] = 2;
    owed[3] = 2;
    initial_hom = 4;
    repeat (20) @(negedge clk);

    // One read takes the read place, the victim parks, then a new read every interval cycles
    for (int index = 0; index < 100000 && cycle < limit; index++) begin
      while (req_credits == 0) @(negedge clk);
      req_valid = 1'b1;
      req_opcode = REQ_RD_SHARED;
      req_node = 8'd3;
      req_txn = 12'(index);
      req_line = index == 1 ? victim_line : 37'h100 + 37'(next_line);
      next_line++;
      req_credits--;
      @(negedge clk);
      req_valid = 1'b0;
      if (index == 1) begin
        repeat (6) @(negedge clk);
        victim_parked = dut.u_pipeline.entry_unsent[1] ? cycle : -1;
      end
      repeat (interval - 1) @(negedge clk);
      if (victim_sent >= 0) break;
    end
    repeat (50) @(negedge clk);
    $display("RESULT interval %0d hom_delay %0d home_delay %0d: victim parked at %0d, sent at %0d, reads sent %0d by cycle %0d, occupancy %0d",
             interval, hom_delay, home_delay, victim_parked, victim_sent, reads_sent, cycle, csr_occupancy);
    $display("parked reads at the end: %b, oldest parked since cycle %0d", dut.u_pipeline.entry_unsent & ~dut.u_pipeline.entry_is_writeback & dut.u_pipeline.entry_valid, victim_parked);
    for (int entry = 0; entry < 32; entry++) if (sent_by_entry[entry] > 0) $display("entry %0d sent %0d reads", entry, sent_by_entry[entry]);
    $display("victim on offer %0d cycles, of them with a read place free %0d", offered, offered_with_room);
    $finish;
  end

  int offered = 0;
  int offered_with_room = 0;
  always @(posedge clk) begin
    if (dut.u_pipeline.deferred_valid && dut.u_pipeline.deferred_entry == 5'd1 && dut.u_pipeline.entry_unsent[1]) begin
      offered++;
      if (dut.u_pipeline.read_room) offered_with_room++;
    end
  end

endmodule
