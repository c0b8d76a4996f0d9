// Review cases for the bank's waiting entries

`timescale 1ns / 1ps

module review_bank_tb;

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

  // Observed traffic
  int hom_wb_count [32];
  int hom_rd_count [32];
  int grant_count [32];
  int cmp_data_count [32];
  int error_count [4];
  int cycle = 0;

  // Credit owed back by the stand-in top, per destination
  int owed [4];
  bit hom_auto = 1'b0;
  int hom_delay = 6;
  int hom_pending_read [$];
  int hom_pending_time [$];
  int initial_hom = 0;
  bit link_auto = 1'b0;
  bit mesh_auto = 1'b1;
  int busy = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (msg_valid) begin
      $display("%0d: msg dest %0d opcode %0d entry %0d line %0h", cycle, msg_dest, msg_opcode, msg_entry, msg_line);
      if (msg_dest == 2 && msg_opcode == HOM_WB) hom_wb_count[msg_entry]++;
      if (msg_dest == 2 && (msg_opcode == HOM_RD_SHARED || msg_opcode == HOM_RD_OWN)) hom_rd_count[msg_entry]++;
      if (msg_dest == 1 && msg_opcode == CMP_WB_GRANT) grant_count[msg_entry]++;
      if (msg_dest == 1 && (msg_opcode == CMP_DATA_S || msg_opcode == CMP_DATA_E)) cmp_data_count[msg_entry]++;
      if (msg_dest != 2) owed[msg_dest]++;
      else begin
        hom_pending_read.push_back(msg_opcode == HOM_RD_SHARED || msg_opcode == HOM_RD_OWN);
        hom_pending_time.push_back(cycle);
      end
    end
    if (csr_error) begin
      $display("%0d: bank error code %0d entry %0d", cycle, csr_error_code, csr_error_entry);
      error_count[csr_error_code]++;
    end
    if (rdat_valid) $display("%0d: line beat stream %0d half %0d entry %0d", cycle, rdat_dest, rdat_half, rdat_entry);
  end

  // Return credits one a cycle per destination, HOM places in order when allowed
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
    end else if (hom_auto && hom_pending_read.size() > 0 && cycle - hom_pending_time[0] >= hom_delay) begin
      pulse[2] = 1'b1;
      mark = hom_pending_read.pop_front();
      void'(hom_pending_time.pop_front());
    end
    msg_credit <= pulse;
    hom_read_credit <= mark;
  end

  // Grant a requesting stream, one line at a time
  always @(posedge clk) begin
    rdat_grant <= 2'b00;
    if (busy > 0) begin
      if (rdat_valid && rdat_half) busy <= 0;
    end else if (link_auto && rdat_request[1]) begin
      rdat_grant <= 2'b10;
      busy <= 1;
    end else if (mesh_auto && rdat_request[0]) begin
      rdat_grant <= 2'b01;
      busy <= 1;
    end
  end

  task automatic tick(int cycles = 1);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic request(logic [3:0] opcode, logic [36:0] line, logic [11:0] txn);
    @(negedge clk);
    req_valid = 1'b1;
    req_opcode = opcode;
    req_node = 8'd3;
    req_txn = txn;
    req_line = line;
    @(negedge clk);
    req_valid = 1'b0;
    tick(4);
  endtask

  task automatic update(logic [1:0] source, logic [3:0] opcode, int entry);
    @(negedge clk);
    upd_valid = 1'b1;
    upd_source = source;
    upd_opcode = opcode;
    upd_entry = 5'(entry);
    @(negedge clk);
    upd_valid = 1'b0;
    tick(4);
  endtask

  task automatic beats(int entry);
    for (int half = 0; half < 2; half++) begin
      @(negedge clk);
      wdat_valid = 1'b1;
      wdat_entry = 5'(entry);
      wdat_half = 1'(half);
      wdat_data = {8{32'(entry * 16 + half)}};
    end
    @(negedge clk);
    wdat_valid = 1'b0;
    tick(3);
  endtask

  task automatic start(int hom_credits = 4);
    rst_n = 1'b0;
    tick(5);
    @(negedge clk);
    rst_n = 1'b1;
    owed[0] = 2;
    owed[1] = 2;
    owed[3] = 2;
    initial_hom = hom_credits;
    tick(20);
  endtask

  string name;

  initial begin
    if (!$value$plusargs("case=%s", name)) name = "held_grant_data";
    start(name == "initial_race" ? 1 : 4);
    case (name)

      // Data beats for a writeback whose grant is held back, while the bank has no send room
      "held_grant_data", "held_grant_cancel": begin
        for (int index = 0; index < 7; index++) request(REQ_WB, 37'h100 + 37'(index), 12'(index));
        tick(20);
        for (int index = 0; index < 3; index++) begin
          beats(index);
          update(SOURCE_MESH_DAT, DAT_LINE_DONE, index);
        end
        tick(10);
        request(REQ_WB, 37'h200, 12'd7);
        tick(20);
        $display("entry 7 grants before the fault: %0d, granted_unsent %0d", grant_count[7], dut.u_pipeline.granted_unsent);
        beats(3);
        update(SOURCE_MESH_DAT, DAT_LINE_DONE, 3);
        tick(10);
        if (name == "held_grant_data") begin
          beats(7);
          update(SOURCE_MESH_DAT, DAT_LINE_DONE, 7);
        end else begin
          update(SOURCE_MESH_RSP, RSP_WB_CANCEL, 7);
        end
        tick(10);
        $display("after the fault: unexpected errors %0d, granted_unsent %0d, entry 7 valid %0d waiting %0d unsent %0d data %0d",
                 error_count[1], dut.u_pipeline.granted_unsent, dut.u_pipeline.entry_valid[7],
                 dut.u_pipeline.entry_waiting[7], dut.u_pipeline.entry_unsent[7], dut.u_pipeline.entry_data_seen[7]);
        link_auto = 1'b1;
        hom_auto = 1'b1;
        tick(300);
        $display("RESULT %s: entry 7 HOM_WB %0d, CMP_WB_GRANT %0d, unexpected errors %0d, granted_unsent %0d",
                 name, hom_wb_count[7], grant_count[7], error_count[1], dut.u_pipeline.granted_unsent);
      end

      // Home data for a read parked without a read place
      "parked_read_drs": begin
        request(REQ_RD_SHARED, 37'h300, 12'd1);
        request(REQ_RD_SHARED, 37'h301, 12'd2);
        tick(10);
        $display("entry 1 parked: unsent %0d, HOM reads so far entry 0 %0d entry 1 %0d",
                 dut.u_pipeline.entry_unsent[1], hom_rd_count[0], hom_rd_count[1]);
        beats(1);
        update(SOURCE_LINK_DRS, DRS_DATA_S, 1);
        tick(20);
        hom_auto = 1'b1;
        tick(100);
        $display("RESULT %s: entry 1 CMP_DATA %0d, HOM_RD %0d, unexpected errors %0d",
                 name, cmp_data_count[1], hom_rd_count[1], error_count[1]);
      end

      // A read's marked place returned before the last initial HOM credit
      "initial_race": begin
        request(REQ_RD_SHARED, 37'h400, 12'd1);
        tick(10);
        hom_auto = 1'b1;
        hom_delay = 0;
        tick(10);
        initial_hom = 3;
        tick(10);
        $display("after reset credits: hom_reads %0d hom_queued %0d credits %0d",
                 dut.u_pipeline.hom_reads, dut.u_pipeline.hom_queued, dut.u_pipeline.message_credits[2]);
        request(REQ_WB, 37'h500, 12'd2);
        tick(10);
        beats(1);
        update(SOURCE_MESH_DAT, DAT_LINE_DONE, 1);
        link_auto = 1'b1;
        request(REQ_RD_SHARED, 37'h600, 12'd3);
        tick(200);
        $display("RESULT %s: entry 1 HOM_WB %0d, entry 2 HOM_RD %0d, hom_reads %0d",
                 name, hom_wb_count[1], hom_rd_count[2], dut.u_pipeline.hom_reads);
      end

      // More granted writebacks than the grant counter holds
      "counter_wrap": begin
        for (int index = 0; index < 10; index++) request(REQ_WB, 37'h700 + 37'(index), 12'(index));
        tick(20);
        beats(0);
        update(SOURCE_MESH_DAT, DAT_LINE_DONE, 0);
        tick(10);
        $display("after one send: granted_unsent %0d with 9 unsent", dut.u_pipeline.granted_unsent);
        request(REQ_WB, 37'h800, 12'd10);
        request(REQ_WB, 37'h801, 12'd11);
        tick(20);
        $display("RESULT %s: grants to entries 10 and 11: %0d %0d while 9 granted writebacks are unsent",
                 name, grant_count[10], grant_count[11]);
      end


      // A parked read whose line gets a writeback before the read place frees
      "parked_read_wb": begin
        request(REQ_RD_SHARED, 37'h900, 12'd1);
        request(REQ_RD_SHARED, 37'h901, 12'd2);
        request(REQ_WB, 37'h901, 12'd3);
        tick(10);
        hom_auto = 1'b1;
        tick(40);
        $display("entry 1 held %0d, entry 2 unsent %0d, HOM_RD entry 1 %0d", dut.u_pipeline.entry_held[1],
                 dut.u_pipeline.entry_unsent[2], hom_rd_count[1]);
        beats(2);
        update(SOURCE_MESH_DAT, DAT_LINE_DONE, 2);
        link_auto = 1'b1;
        tick(60);
        $display("RESULT %s: HOM_WB entry 2 %0d, HOM_RD entry 1 %0d (order in the log)", name, hom_wb_count[2], hom_rd_count[1]);
      end

      // A snoop of a line whose writeback's grant is held back
      "snoop_held_grant": begin
        for (int index = 0; index < 7; index++) request(REQ_WB, 37'h100 + 37'(index), 12'(index));
        tick(20);
        for (int index = 0; index < 3; index++) begin
          beats(index);
          update(SOURCE_MESH_DAT, DAT_LINE_DONE, index);
        end
        tick(10);
        request(REQ_WB, 37'h200, 12'd7);
        beats(3);
        update(SOURCE_MESH_DAT, DAT_LINE_DONE, 3);
        tick(10);
        @(negedge clk);
        snp_valid = 1'b1;
        snp_opcode = SNP_INV;
        snp_node = 8'd9;
        snp_txn = 12'd77;
        snp_line = 37'h200;
        @(negedge clk);
        snp_valid = 1'b0;
        tick(10);
        beats(8);
        update(SOURCE_MESH_DAT, DAT_LINE_DONE, 8);
        update(SOURCE_MESH_RSP, RSP_I_WB, 8);
        tick(20);
        $display("snoop entry 8 held %0d, entry 7 grants %0d", dut.u_pipeline.entry_held[8], grant_count[7]);
        link_auto = 1'b1;
        hom_auto = 1'b1;
        while (grant_count[7] == 0) tick();
        $display("%0d: snoop entry 8 held %0d before the cancel", cycle, dut.u_pipeline.entry_held[8]);
        tick(5);
        update(SOURCE_MESH_RSP, RSP_WB_CANCEL, 7);
        tick(60);
        $display("RESULT %s: entry 7 grants %0d, errors %0d", name, grant_count[7], error_count[1]);
      end

      // Reads of a parked send's line, one every three cycles until its send
      "parked_send_reads": begin
        for (int index = 0; index < 4; index++) request(REQ_WB, 37'h100 + 37'(index), 12'(index));
        tick(20);
        for (int index = 0; index < 4; index++) begin
          beats(index);
          update(SOURCE_MESH_DAT, DAT_LINE_DONE, index);
        end
        tick(10);
        $display("entry 3 parked send: unsent %0d data %0d", dut.u_pipeline.entry_unsent[3], dut.u_pipeline.entry_data_seen[3]);
        for (int index = 0; index < 6; index++) begin
          @(negedge clk);
          req_valid = 1'b1;
          req_opcode = REQ_RD_OWN;
          req_node = 8'd3;
          req_txn = 12'(40 + index);
          req_line = 37'h103;
          @(negedge clk);
          req_valid = 1'b0;
          tick(1);
        end
        link_auto = 1'b1;
        hom_auto = 1'b1;
        tick(100);
        $display("RESULT %s: HOM_WB entry 3 %0d, reads sent %0d %0d %0d", name, hom_wb_count[3], hom_rd_count[4], hom_rd_count[5], hom_rd_count[6]);
      end

      default: $display("unknown case %s", name);
    endcase
    $finish;
  end

endmodule
