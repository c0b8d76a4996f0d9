// Bank line data

module cpa_bank_line_data
  import cpa_pkg::*;
#(
  parameter int LINE_QUEUE_DEPTH = 4,
  localparam int LINE_COUNT_BITS = $clog2(LINE_QUEUE_DEPTH + 1)
) (
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       scan_en,

  // Beats in
  input  logic                       wdat_valid,
  input  logic [ENTRY_BITS-1:0]      wdat_entry,
  input  logic                       wdat_half,
  input  logic [DATA_BITS-1:0]       wdat_data,
  output logic                       wdat_credit,

  // Line reads queued by S2
  input  logic                       line_push,
  input  logic [ENTRY_BITS-1:0]      line_push_entry,
  input  logic                       line_push_stream,
  input  logic [NODE_BITS-1:0]       line_push_node,
  input  logic [TXN_BITS-1:0]        line_push_txn,
  output logic [LINE_COUNT_BITS-1:0] mesh_line_count,
  output logic [LINE_COUNT_BITS-1:0] link_line_count,
  output logic                       read_done,
  output logic [ENTRY_BITS-1:0]      read_done_entry,

  // Entries that still take line data
  input  logic [(1<<ENTRY_BITS)-1:0] line_open,

  // Lines out
  output logic [1:0]                 rdat_request,
  input  logic [1:0]                 rdat_grant,
  output logic                       rdat_valid,
  output logic                       rdat_dest,
  output logic                       rdat_half,
  output logic [ENTRY_BITS-1:0]      rdat_entry,
  output logic [NODE_BITS-1:0]       rdat_node,
  output logic [TXN_BITS-1:0]        rdat_txn,
  output logic [DATA_BITS-1:0]       rdat_data
);

  localparam int BEAT_BITS = ENTRY_BITS + 1 + DATA_BITS;
  localparam int MESH_READ_BITS = ENTRY_BITS + NODE_BITS + TXN_BITS;

  typedef enum logic [1:0] {
    BUFFER_EMPTY,
    BUFFER_FILL,
    BUFFER_READY,
    BUFFER_SEND
  } buffer_state_t;

  logic                    write_waiting;
  logic [BEAT_BITS-1:0]    write_head;
  logic [ENTRY_BITS-1:0]   write_entry;
  logic                    write_half;
  logic [DATA_BITS-1:0]    write_data;
  logic                    write_keep;
  logic                    sram_write;
  logic                    sram_enable;
  logic [5:0]              sram_address;
  logic [DATA_BITS-1:0]    sram_read_data;
  logic                    read_low;
  logic                    read_high;
  logic                    read_stream;
  logic                    high_stream;
  logic                    capture_low;
  logic                    capture_high;
  logic                    capture_stream;
  logic                    reading_link;
  logic [1:0]              grant;
  logic [1:0]              grant_taken;
  logic                    send_stream;
  logic [1:0]              shift;
  logic [1:0]              can_read;
  logic [1:0]              in_side;
  logic                    out_held;
  logic                    move;
  logic                    evict;
  logic                    reload;
  logic                    reload_stream;
  logic                    capture_side;

  // Beat buffer, loaded from the pins
  cpa_bank_queue #(
    .WIDTH (BEAT_BITS),
    .DEPTH (BANK_WDAT_DEPTH)
  ) u_write_buffer (
    .clk      (clk),
    .reset    (reset),
    .scan_en  (scan_en),
    .in_valid (wdat_valid),
    .in_data  ({wdat_entry, wdat_half, wdat_data}),
    .pop      (write_waiting && !read_high && !reload),
    .waiting  (write_waiting),
    .head     (write_head),
    .credit   (wdat_credit)
  );

  assign {write_entry, write_half, write_data} = write_head;

  // Lines waiting to be read, a queue for each stream in header order. The line in a stream's
  // output buffer is the head of its queue, and leaves the queue when its grant is taken. The
  // link stream sends only the entry with its line, so its queue holds nothing else.
  logic [MESH_READ_BITS-1:0]        mesh_head;
  logic [1:0][ENTRY_BITS-1:0]       head_entry;
  logic [1:0][LINE_COUNT_BITS-1:0]  queue_count;

  cpa_bank_fifo #(
    .WIDTH (MESH_READ_BITS),
    .DEPTH (LINE_QUEUE_DEPTH)
  ) u_mesh_queue (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .push             (line_push && line_push_stream == 1'(STREAM_MESH)),
    .push_data        ({line_push_entry, line_push_node, line_push_txn}),
    .push_second      (1'b0),
    .push_second_data ('0),
    .pop              (grant_taken[STREAM_MESH]),
    .head             (mesh_head),
    .count            (queue_count[STREAM_MESH])
  );

  cpa_bank_fifo #(
    .WIDTH (ENTRY_BITS),
    .DEPTH (LINE_QUEUE_DEPTH)
  ) u_link_queue (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .push             (line_push && line_push_stream == 1'(STREAM_LINK)),
    .push_data        (line_push_entry),
    .push_second      (1'b0),
    .push_second_data ('0),
    .pop              (grant_taken[STREAM_LINK]),
    .head             (head_entry[STREAM_LINK]),
    .count            (queue_count[STREAM_LINK])
  );

  assign head_entry[STREAM_MESH] = mesh_head[MESH_READ_BITS-1 -: ENTRY_BITS];
  assign mesh_line_count = queue_count[STREAM_MESH];
  assign link_line_count = queue_count[STREAM_LINK];

  // Each stream has an output buffer of its own, so that a line waiting for one stream's grant
  // never holds up the other stream
  buffer_state_t [1:0]                  buffer_state;

  // Read into an empty buffer whose queue has a line, taking the streams in turn
  always_comb begin
    for (int stream = 0; stream < 2; stream++) begin
      can_read[stream] = buffer_state[stream] == BUFFER_EMPTY && queue_count[stream] != '0;
    end
  end

  assign read_stream = can_read[STREAM_LINK] && (!can_read[STREAM_MESH] || !reading_link);

  always_ff @(posedge clk) begin
    if (reset) begin
      reading_link <= 1'b0;
    end else if (read_low) begin
      reading_link <= read_stream;
    end
  end

  // Drop a beat for an entry that no longer takes data, so that a stray beat cannot
  // overwrite a line that still waits to be read
  assign write_keep = line_open[write_entry];
  assign sram_write = write_waiting && write_keep && !read_high && !reload;

  // Memory port: the high half of a granted line, then writes, then the low half of a new line.
  // A buffer holds only the low half while its line waits for the grant. The high half is read
  // when the grant is taken, in time for the second beat.
  assign read_high = grant_taken != 2'b00;
  assign high_stream = grant_taken[STREAM_LINK];
  assign read_low = !read_high && !reload && can_read != 2'b00 && !write_waiting;
  assign sram_enable = sram_write | read_low | read_high | reload;

  always_comb begin
    logic [ENTRY_BITS-1:0] entry;
    entry = head_entry[read_high ? high_stream : reload ? reload_stream : read_stream];
    sram_address = (write_waiting && !read_high && !reload) ? {write_entry, write_half} : {entry, read_high};
  end

  cpa_sram_line u_sram (
    .clk          (clk),
    .enable       (sram_enable),
    .write_enable (sram_write),
    .address      (sram_address),
    .write_data   (write_data),
    .read_data    (sram_read_data)
  );

  // Grants are registered here, and the crossbar never grants a bank twice before its second beat
  always_comb begin
    for (int stream = 0; stream < 2; stream++) begin
      grant_taken[stream] = buffer_state[stream] == BUFFER_READY && grant[stream];
      shift[stream] = buffer_state[stream] == BUFFER_SEND;
    end
  end

  // Entry may be freed once its line leaves
  assign read_done = grant_taken != 2'b00;
  assign read_done_entry = head_entry[grant_taken[STREAM_LINK]];

  // Line buffers: the output register drives the pins, and the side buffer holds the low half
  // of a second waiting line. A new line goes to the output register when it is free. When
  // the line in the side buffer is granted first, it moves to the output register, and a
  // line of the other stream waiting there is read again into the side buffer in the next
  // cycle, ahead of the write beats.
  always_comb begin
    out_held = 1'b0;
    for (int stream = 0; stream < 2; stream++) begin
      out_held = out_held || (buffer_state[stream] != BUFFER_EMPTY && !in_side[stream]);
    end
  end

  assign move = grant_taken != 2'b00 && in_side[high_stream];
  assign evict = move && buffer_state[!high_stream] != BUFFER_EMPTY;

  logic                 out_clock;
  logic                 side_clock;
  logic [DATA_BITS-1:0] out_inverse;
  logic [DATA_BITS-1:0] side;

  cpa_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (move || (capture_low && !capture_side) || capture_high || reset),
    .test_enable (scan_en),
    .clock_out   (out_clock)
  );

  cpa_clock_gate u_side_gate (
    .clk         (clk),
    .enable      ((capture_low && capture_side) || reset),
    .test_enable (scan_en),
    .clock_out   (side_clock)
  );

  // Invert the memory's data ahead of the select, and keep that net. The flops have only an
  // inverted output, so the side buffer then feeds the select directly. Left free, synthesis
  // inverts behind the select instead and needs a second inverter behind every side buffer flop.
  (* keep *) logic [DATA_BITS-1:0] read_inverse;
  logic [DATA_BITS-1:0]            side_inverse;

  assign read_inverse = ~sram_read_data;
  assign side_inverse = ~side;

  always_ff @(posedge out_clock) begin
    out_inverse <= (side_inverse & {DATA_BITS{move}}) | (read_inverse & {DATA_BITS{~move}});
  end

  always_ff @(posedge side_clock) begin
    side <= sram_read_data;
  end

  assign rdat_data = ~out_inverse;

  // Take the line header from the head of its queue as the grant is taken
  always_ff @(posedge clk) begin
    if (grant_taken != 2'b00) begin
      rdat_entry <= head_entry[grant_taken[STREAM_LINK]];
      rdat_node <= grant_taken[STREAM_LINK] ? '0 : mesh_head[NODE_BITS+TXN_BITS-1:TXN_BITS];
      rdat_txn <= grant_taken[STREAM_LINK] ? '0 : mesh_head[TXN_BITS-1:0];
    end
  end

  assign rdat_dest = send_stream;

  // Read, request, then send both beats after the grant
  always_ff @(posedge clk) begin
    if (reset) begin
      buffer_state <= {BUFFER_EMPTY, BUFFER_EMPTY};
      capture_low <= 1'b0;
      capture_high <= 1'b0;
      capture_stream <= 1'b0;
      capture_side <= 1'b0;
      reload <= 1'b0;
      reload_stream <= 1'b0;
      in_side <= 2'b00;
      grant <= 2'b00;
      rdat_request <= 2'b00;
      send_stream <= 1'b0;
      rdat_valid <= 1'b0;
      rdat_half <= 1'b0;
    end else begin
      grant <= rdat_grant;
      capture_low <= read_low || reload;
      capture_high <= read_high;
      capture_stream <= reload ? reload_stream : read_low ? read_stream : high_stream;
      capture_side <= reload || out_held;
      reload <= evict;
      reload_stream <= !high_stream;
      rdat_valid <= grant_taken != 2'b00 || shift != 2'b00;
      rdat_half <= shift != 2'b00;
      if (grant_taken != 2'b00) begin
        send_stream <= grant_taken[STREAM_LINK];
      end
      for (int stream = 0; stream < 2; stream++) begin
        if (read_low && read_stream == 1'(stream)) begin
          rdat_request[stream] <= 1'b1;
        end else if (grant_taken[stream]) begin
          rdat_request[stream] <= 1'b0;
        end
        if (read_low && read_stream == 1'(stream)) begin
          in_side[stream] <= out_held;
        end else if (grant_taken[stream]) begin
          in_side[stream] <= 1'b0;
        end else if (evict && high_stream != 1'(stream)) begin
          in_side[stream] <= 1'b1;
        end
        case (buffer_state[stream])
          BUFFER_EMPTY: begin
            if (read_low && read_stream == 1'(stream)) begin
              buffer_state[stream] <= BUFFER_FILL;
            end
          end
          BUFFER_FILL: begin
            if (evict && high_stream != 1'(stream)) begin
              buffer_state[stream] <= BUFFER_FILL;
            end else if (capture_low && capture_stream == 1'(stream)) begin
              buffer_state[stream] <= BUFFER_READY;
            end
          end
          BUFFER_READY: begin
            if (grant_taken[stream]) begin
              buffer_state[stream] <= BUFFER_SEND;
            end else if (evict && high_stream != 1'(stream)) begin
              buffer_state[stream] <= BUFFER_FILL;
            end
          end
          default: begin
            buffer_state[stream] <= BUFFER_EMPTY;
          end
        endcase
      end
    end
  end

endmodule
