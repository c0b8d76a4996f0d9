// Bank bench port model

package bank_ports_pkg;

  import cpa_pkg::*;
  import bank_report_pkg::*;
  import bank_random_pkg::*;
  import bank_txn_pkg::*;
  import bank_item_pkg::*;

  // Bank inputs driven by the bench
  typedef struct {
    logic req_valid;
    logic [3:0] req_opcode;
    logic [7:0] req_node;
    logic [11:0] req_txn;
    logic [36:0] req_line;
    logic snp_valid;
    logic [3:0] snp_opcode;
    logic [7:0] snp_node;
    logic [11:0] snp_txn;
    logic [36:0] snp_line;
    logic upd_valid;
    logic [1:0] upd_source;
    logic [3:0] upd_opcode;
    logic [4:0] upd_entry;
    logic wdat_valid;
    logic [4:0] wdat_entry;
    logic wdat_half;
    logic [255:0] wdat_data;
    logic [3:0] msg_credit;
    logic hom_read_credit;
    logic [1:0] rdat_grant;
  } bank_in_t;

  // Bank outputs sampled by the bench
  typedef struct {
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
  } bank_out_t;

  // Play the top's side of the bank ports: input queues with credits, the
  // header queues that return msg_credit, and the two line streams
  class bank_ports;
    bank_random rng;
    int now;

    // Input queues and the credits the bank has returned
    bank_item req_queue [$];
    bank_item snp_queue [$];
    bank_item upd_queue [$];
    bank_item wdat_queue [$];
    int credits [4];
    int credit_limit [4];
    int valid_percent [4];
    bank_item driven_items [$];
    int last_drive = -1;

    // Header queues of the top, BANK_HOM_SLOTS places for link HOM and BANK_MSG_SLOTS for the others
    int slots_used [4];
    int hom_reads;
    int release_dest [$];
    int release_step [$];
    bit release_read [$];
    int initial_credits [4];
    bit credit_enable [4];
    int release_min;
    int hom_other_delay = 0;
    int hom_read_delay = 0;
    bit hom_free_in_order = 1;
    int release_max;

    // Line streams
    bit grant_enable [2];
    int grant_percent;
    int stream_busy;
    int granted_step;
    int beats;
    int last_line_step;
    logic [1:0] request;
    int grants [2];

    // Observations of the current step
    bit msg_seen;
    logic [1:0] msg_dest;
    logic [3:0] msg_opcode;
    logic [4:0] msg_entry;
    logic [7:0] msg_node;
    logic [11:0] msg_txn;
    logic [36:0] msg_line;
    bit line_seen;
    int line_stream;
    logic [4:0] line_entry;
    logic [7:0] line_node;
    logic [11:0] line_txn;
    logic [255:0] line_data [2];
    int beat_step;

    function new(bank_random rng);
      this.rng = rng;
      credit_limit[PORT_REQ] = BANK_QUEUE_DEPTH;
      credit_limit[PORT_SNP] = BANK_QUEUE_DEPTH;
      credit_limit[PORT_UPD] = BANK_QUEUE_DEPTH;
      credit_limit[PORT_WDAT] = BANK_WDAT_DEPTH;
      foreach (valid_percent[port]) valid_percent[port] = 100;
      foreach (credit_enable[dest]) credit_enable[dest] = 1;
      grant_enable[0] = 1;
      grant_enable[1] = 1;
      grant_percent = 100;
      release_min = 0;
      release_max = 2;
      clear();
    endfunction

    // Drop everything, as the top does in the cycle it sees rst_n low
    function void clear();
      req_queue.delete();
      snp_queue.delete();
      upd_queue.delete();
      wdat_queue.delete();
      foreach (credits[port]) credits[port] = 0;
      foreach (slots_used[dest]) slots_used[dest] = places(dest);
      foreach (initial_credits[dest]) initial_credits[dest] = 0;
      hom_reads = 0;
      release_dest.delete();
      release_step.delete();
      release_read.delete();
      stream_busy = -1;
      beats = 0;
      granted_step = -100;
      last_line_step = -100;
      request = 0;
      msg_seen = 0;
      line_seen = 0;
    endfunction

    function int places(int dest);
      return dest == DEST_LINK_HOM ? BANK_HOM_SLOTS : BANK_MSG_SLOTS;
    endfunction

    // Return every header credit one a cycle once reset ends
    function void start();
      foreach (initial_credits[dest]) initial_credits[dest] = places(dest);
    endfunction

    function int queued();
      return req_queue.size() + snp_queue.size() + upd_queue.size() + wdat_queue.size();
    endfunction

    // Take the outputs of one cycle
    function void sample(bank_out_t out);
      msg_seen = 0;
      line_seen = 0;

      // Count returned credits
      take_credit(PORT_REQ, out.req_credit, "req");
      take_credit(PORT_SNP, out.snp_credit, "snp");
      take_credit(PORT_UPD, out.upd_credit, "upd");
      take_credit(PORT_WDAT, out.wdat_credit, "wdat");

      // Take a header into its top queue
      if (out.msg_valid === 1'b1) begin
        int dest = int'(out.msg_dest);
        bit read = dest == DEST_LINK_HOM && (out.msg_opcode == HOM_RD_SHARED || out.msg_opcode == HOM_RD_OWN);
        if (slots_used[dest] >= places(dest)) begin
          bank_report::fail($sformatf("msg_valid to destination %0d with no free place in its queue", dest));
        end
        if (read && hom_reads >= BANK_HOM_READ_SLOTS) begin
          bank_report::fail($sformatf("a read takes a link HOM place while %0d reads hold places", hom_reads));
        end
        slots_used[dest]++;
        hom_reads += read;
        release_dest.push_back(dest);
        release_step.push_back(now + rng.range(release_min, release_max)
                               + (dest == DEST_LINK_HOM && !read ? hom_other_delay : 0)
                               + (read ? hom_read_delay : 0));
        release_read.push_back(read);
        msg_seen = 1;
        msg_dest = out.msg_dest;
        msg_opcode = out.msg_opcode;
        msg_entry = out.msg_entry;
        msg_node = out.msg_node;
        msg_txn = out.msg_txn;
        msg_line = out.msg_line;
      end

      // Collect line beats after a grant
      if (out.rdat_valid === 1'b1) begin
        if (stream_busy < 0) begin
          bank_report::fail("rdat_valid without a grant");
        end else if (int'(out.rdat_dest) != stream_busy) begin
          bank_report::fail($sformatf("rdat_dest %0d after a grant of stream %0d", out.rdat_dest, stream_busy));
        end else if (beats == 0) begin
          if (out.rdat_half !== 1'b0) bank_report::fail("first beat of a line is not the low half");
          beats = 1;
          beat_step = now;
          line_entry = out.rdat_entry;
          line_node = out.rdat_node;
          line_txn = out.rdat_txn;
          line_data[0] = out.rdat_data;
        end else begin
          if (out.rdat_half !== 1'b1) bank_report::fail("second beat of a line is not the high half");
          if (out.rdat_entry !== line_entry || out.rdat_node !== line_node || out.rdat_txn !== line_txn) begin
            bank_report::fail("the two beats of a line name different entries or requesters");
          end
          line_data[1] = out.rdat_data;
          line_seen = 1;
          line_stream = stream_busy;
          stream_busy = -1;
          beats = 0;
          last_line_step = now;
        end
      end else if (stream_busy >= 0) begin
        if (beats == 1) begin
          bank_report::fail("the second beat of a line does not follow the first");
          stream_busy = -1;
          beats = 0;
        end else if (now - granted_step > 12) begin
          bank_report::fail($sformatf("no line within 12 cycles of a grant of stream %0d", stream_busy));
          stream_busy = -1;
        end
      end
      request = out.rdat_request;
    endfunction

    function void take_credit(int port, logic credit, string name);
      if (credit === 1'b1) begin
        credits[port]++;
        if (credits[port] > credit_limit[port]) begin
          bank_report::fail($sformatf("%s_credit returns more than %0d credits", name, credit_limit[port]));
          credits[port] = credit_limit[port];
        end
      end
    endfunction

    // Count a stream request only when no line of that stream is under way
    function bit request_settled(int stream);
      return request[stream] === 1'b1 && stream_busy < 0 && now > last_line_step + 1 && now > granted_step + 14;
    endfunction

    // Choose the inputs of the next cycle
    function void drive(output bank_in_t in);
      bank_item item;
      in = '{default: '0};
      driven_items.delete();

      // Drive a new local request
      if (req_queue.size() > 0 && credits[PORT_REQ] > 0 && rng.chance(valid_percent[PORT_REQ])) begin
        item = req_queue.pop_front();
        credits[PORT_REQ]--;
        in.req_valid = 1;
        in.req_opcode = item.owner.opcode;
        in.req_node = item.owner.node;
        in.req_txn = item.owner.txn;
        in.req_line = item.owner.line;
        mark(item);
      end

      // Drive a new snoop
      if (snp_queue.size() > 0 && credits[PORT_SNP] > 0 && rng.chance(valid_percent[PORT_SNP])) begin
        item = snp_queue.pop_front();
        credits[PORT_SNP]--;
        in.snp_valid = 1;
        in.snp_opcode = item.owner.opcode;
        in.snp_node = item.owner.node;
        in.snp_txn = item.owner.txn;
        in.snp_line = item.owner.line;
        mark(item);
      end

      // Drive line data, beats of different lines interleaved
      if (credits[PORT_WDAT] > 0 && rng.chance(valid_percent[PORT_WDAT])) begin
        int chosen = -1;
        int eligible = 0;
        foreach (wdat_queue[index]) begin
          if (wdat_queue[index].ready(now) && eligible < 3) begin
            eligible++;
            if (chosen < 0 || rng.chance(35)) chosen = index;
          end
        end
        if (chosen >= 0) begin
          item = wdat_queue[chosen];
          wdat_queue.delete(chosen);
          credits[PORT_WDAT]--;
          in.wdat_valid = 1;
          in.wdat_entry = item.entry;
          in.wdat_half = item.half;
          in.wdat_data = item.data;
          mark(item);
        end
      end

      // Drive updates in order, each after the beats it reports
      if (upd_queue.size() > 0 && credits[PORT_UPD] > 0 && upd_queue[0].ready(now) && rng.chance(valid_percent[PORT_UPD])) begin
        item = upd_queue.pop_front();
        credits[PORT_UPD]--;
        in.upd_valid = 1;
        in.upd_source = item.source;
        in.upd_opcode = item.opcode;
        in.upd_entry = item.entry;
        mark(item);
      end

      // Return header credits, one a cycle for each queue. The link HOM queue frees its places in
      // order unless a case lets reads and other messages leave apart, as the top's two HOM
      // queues of a bank do, and the others in any order.
      for (int dest = 0; dest < 4; dest++) begin
        if (initial_credits[dest] > 0) begin
          initial_credits[dest]--;
          slots_used[dest]--;
          in.msg_credit[dest] = 1;
        end else if (credit_enable[dest]) begin
          foreach (release_dest[index]) begin
            if (release_dest[index] == dest && release_step[index] <= now) begin
              hom_reads -= release_read[index];
              if (dest == DEST_LINK_HOM) in.hom_read_credit = release_read[index];
              release_dest.delete(index);
              release_step.delete(index);
              release_read.delete(index);
              slots_used[dest]--;
              in.msg_credit[dest] = 1;
              break;
            end
            if (release_dest[index] == dest && dest == DEST_LINK_HOM && hom_free_in_order) begin
              break;
            end
          end
        end
      end

      // Grant one line at a time
      if (stream_busy < 0 && now > last_line_step) begin
        int first = rng.range(0, 1);
        for (int turn = 0; turn < 2; turn++) begin
          int stream = first ^ turn;
          if (stream_busy < 0 && request[stream] === 1'b1 && grant_enable[stream] && rng.chance(grant_percent)) begin
            in.rdat_grant[stream] = 1;
            stream_busy = stream;
            granted_step = now;
            beats = 0;
            grants[stream]++;
          end
        end
      end
    endfunction

    function void mark(bank_item item);
      item.driven = now;
      last_drive = now;
      driven_items.push_back(item);
    endfunction
  endclass

endpackage
