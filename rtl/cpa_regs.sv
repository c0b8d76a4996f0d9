// Register port

module cpa_regs
  import cpa_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic status_rst_n,

  // AHB-Lite slave
  input  logic ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0] ahb_htrans,
  input  logic ahb_hwrite,
  input  logic [2:0] ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic ahb_hready,
  output logic ahb_hreadyout,
  output logic ahb_hresp,
  output logic [31:0] ahb_hrdata,

  output logic enable,

  // Bank counters and errors
  input  logic [BANKS-1:0][5:0] bank_occupancy,
  input  logic [BANKS-1:0] bank_request_accepted,
  input  logic [BANKS-1:0] bank_snoop_accepted,
  input  logic [BANKS-1:0] bank_error,
  input  logic [BANKS-1:0][1:0] bank_error_code,
  input  logic [BANKS-1:0][ENTRY_BITS-1:0] bank_error_entry,

  // Unit events
  input  logic ingress_bad_opcode,
  input  logic link_bad_opcode,
  input  logic tx_line,
  input  logic rx_line
);

  localparam int WORD_BITS = 5;
  localparam int LAST_WORD = int'(REG_PARAMS) / 4;

  // Every access is a word access, so the size and the byte address bits are not used,
  // and only the top transfer-type bit tells an active transfer from IDLE and BUSY
  // verilator lint_off UNUSEDSIGNAL
  logic [2:0] size_unused;
  logic [11:0] address;
  logic [1:0] transfer;
  logic [31:0] write_data;
  // verilator lint_on UNUSEDSIGNAL

  assign size_unused = ahb_hsize;
  assign address = ahb_haddr;
  assign transfer = ahb_htrans;
  assign write_data = ahb_hwdata;

  // Take the address phase
  logic accept;
  logic mapped;
  logic data_phase;
  logic data_write;
  logic [WORD_BITS-1:0] data_word;
  logic error_first;
  logic error_second;

  assign accept = ahb_hsel & ahb_hready & transfer[1];
  assign mapped = address[11:2] <= 10'(LAST_WORD);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_phase <= 1'b0;
      data_write <= 1'b0;
      data_word <= '0;
      error_first <= 1'b0;
      error_second <= 1'b0;
    end else begin
      error_second <= error_first;
      if (error_first) begin
        error_first <= 1'b0;
        data_phase <= 1'b0;
      end else if (ahb_hready) begin
        data_phase <= accept & mapped;
        error_first <= accept & !mapped;
        data_write <= ahb_hwrite;
        data_word <= address[2 +: WORD_BITS];
      end else begin
        data_phase <= 1'b0;
      end
    end
  end

  assign ahb_hreadyout = !error_first;
  assign ahb_hresp = error_first | error_second;

  // Register the bank and unit inputs after their band crossing
  // These, the counters and the errors are reset with the port registers, not with the pin,
  // so that events of units that run on for a few cycles after a short reset are not kept.
  logic [BANKS-1:0][5:0] occupancy;
  logic [BANKS-1:0] request_accepted;
  logic [BANKS-1:0] snoop_accepted;
  logic [BANKS-1:0] error_pulse;
  logic [BANKS-1:0][1:0] error_code;
  logic [BANKS-1:0][ENTRY_BITS-1:0] error_entry;
  logic bad_from_mesh;
  logic bad_from_link;
  logic line_sent;
  logic line_received;

  always_ff @(posedge clk) begin
    if (!status_rst_n) begin
      occupancy <= '0;
      request_accepted <= '0;
      snoop_accepted <= '0;
      error_pulse <= '0;
      bad_from_mesh <= 1'b0;
      bad_from_link <= 1'b0;
      line_sent <= 1'b0;
      line_received <= 1'b0;
    end else begin
      occupancy <= bank_occupancy;
      request_accepted <= bank_request_accepted;
      snoop_accepted <= bank_snoop_accepted;
      error_pulse <= bank_error;
      bad_from_mesh <= ingress_bad_opcode;
      bad_from_link <= link_bad_opcode;
      line_sent <= tx_line;
      line_received <= rx_line;
    end
  end

  always_ff @(posedge clk) begin
    error_code <= bank_error_code;
    error_entry <= bank_error_entry;
  end

  // Count events
  logic [31:0] requests;
  logic [31:0] snoops;
  logic [31:0] tx_lines;
  logic [31:0] rx_lines;
  logic [3:0] request_count;
  logic [3:0] snoop_count;

  always_comb begin
    request_count = '0;
    snoop_count = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      request_count = request_count + 4'(request_accepted[bank]);
      snoop_count = snoop_count + 4'(snoop_accepted[bank]);
    end
  end

  always_ff @(posedge clk) begin
    if (!status_rst_n) begin
      requests <= '0;
      snoops <= '0;
      tx_lines <= '0;
      rx_lines <= '0;
    end else begin
      requests <= requests + 32'(request_count);
      snoops <= snoops + 32'(snoop_count);
      tx_lines <= tx_lines + 32'(line_sent);
      rx_lines <= rx_lines + 32'(line_received);
    end
  end

  // Total the occupancy
  logic [8:0] open_entries;
  logic idle;

  always_ff @(posedge clk) begin
    if (!status_rst_n) begin
      open_entries <= '0;
      idle <= 1'b1;
    end else begin
      open_entries <= 9'(occupancy[0]) + 9'(occupancy[1]) + 9'(occupancy[2]) + 9'(occupancy[3])
                      + 9'(occupancy[4]) + 9'(occupancy[5]) + 9'(occupancy[6]) + 9'(occupancy[7]);
      idle <= occupancy == '0;
    end
  end

  // Collect errors
  logic [3:0] error;
  logic [3:0] error_set;
  logic [3:0] error_clear;
  logic [3:0] error_kept;
  logic error_found;
  logic [3:0] first_bit;
  logic [TID_BITS-1:0] first_tid;
  logic info_valid;
  logic [3:0] info_bit;
  logic [TID_BITS-1:0] info_tid;

  assign error_clear = data_phase && data_write && data_word == WORD_BITS'(REG_ERROR / 4) ? write_data[3:0] : 4'd0;
  assign error_kept = error & ~error_clear;

  // Map bank error codes to error bits
  logic [BANKS-1:0] error_known;
  logic [BANKS-1:0][3:0] error_bit;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      error_known[bank] = error_pulse[bank];
      case (error_code[bank])
        BANK_ERROR_STALE: error_bit[bank] = 4'(ERROR_STALE);
        BANK_ERROR_UNEXPECTED: error_bit[bank] = 4'(ERROR_UNEXPECTED);
        BANK_ERROR_SNOOP_WINDOW: error_bit[bank] = 4'(ERROR_SNOOP_WINDOW);
        default: begin
          error_bit[bank] = '0;
          error_known[bank] = 1'b0;
        end
      endcase
    end
  end

  // Take the lowest bank first, then a bad opcode
  always_comb begin
    error_set = '0;
    error_found = 1'b0;
    first_bit = '0;
    first_tid = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      if (error_known[bank]) begin
        error_set[error_bit[bank][1:0]] = 1'b1;
        if (!error_found) begin
          error_found = 1'b1;
          first_bit = error_bit[bank];
          first_tid = {BANK_BITS'(bank), error_entry[bank]};
        end
      end
    end
    if (bad_from_mesh || bad_from_link) begin
      error_set[ERROR_BAD_OPCODE] = 1'b1;
      if (!error_found) begin
        error_found = 1'b1;
        first_bit = 4'(ERROR_BAD_OPCODE);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!status_rst_n) begin
      error <= '0;
      info_valid <= 1'b0;
      info_bit <= '0;
      info_tid <= '0;
    end else begin
      error <= error_kept | error_set;
      if (error_kept == '0 && error_found) begin
        info_valid <= 1'b1;
        info_bit <= first_bit;
        info_tid <= first_tid;
      end else if ((error_kept | error_set) == '0) begin
        info_valid <= 1'b0;
        info_bit <= '0;
        info_tid <= '0;
      end
    end
  end

  // Write the control register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= 1'b0;
    end else if (data_phase && data_write && data_word == WORD_BITS'(REG_CTRL / 4)) begin
      enable <= write_data[0];
    end
  end

  // Select read data
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (data_word)
      WORD_BITS'(REG_CTRL / 4): read_value = {31'd0, enable};
      WORD_BITS'(REG_STATUS / 4): read_value = {15'd0, open_entries, 7'd0, idle};
      WORD_BITS'(REG_ERROR / 4): read_value = {28'd0, error};
      WORD_BITS'(REG_ERROR_INFO / 4): read_value = {info_valid, 15'd0, info_tid, 4'd0, info_bit};
      WORD_BITS'(REG_REQUESTS / 4): read_value = requests;
      WORD_BITS'(REG_SNOOPS / 4): read_value = snoops;
      WORD_BITS'(REG_TX_LINES / 4): read_value = tx_lines;
      WORD_BITS'(REG_RX_LINES / 4): read_value = rx_lines;
      WORD_BITS'(REG_PARAMS / 4): read_value = {12'd0, 4'(BANKS), 4'd0, 4'(SNOOP_RESERVE), 2'd0, 6'(ENTRIES)};
      default: begin
        for (int bank = 0; bank < BANKS; bank++) begin
          if (data_word == WORD_BITS'(int'(REG_OCCUPANCY) / 4 + bank)) begin
            read_value = {26'd0, occupancy[bank]};
          end
        end
      end
    endcase
  end

  assign ahb_hrdata = data_phase && !data_write ? read_value : 32'd0;

endmodule
