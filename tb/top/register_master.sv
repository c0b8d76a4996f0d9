// AHB-Lite master for the register port

import cpa_pkg::*;
import cpa_tb_pkg::*;

class register_master;

  typedef struct {
    int id;
    bit write;
    logic [11:0] address;
    logic [31:0] data;
    logic [2:0] size;
    logic [1:0] trans;
    bit select;
    bit ready;
  } access_t;

  bench_log log;

  access_t queue[$];
  bit in_data_phase;
  access_t current;
  bit error_first_cycle;
  bit ignored_phase;
  logic [31:0] write_data;
  int next_id;

  // Results by access ID
  bit done[int];
  logic [31:0] read_data[int];
  bit error_response[int];

  function new(bench_log log);
    this.log = log;
    next_id = 0;
    clear();
  endfunction

  function void clear();
    queue.delete();
    in_data_phase = 0;
    error_first_cycle = 0;
    ignored_phase = 0;
    write_data = '0;
  endfunction

  function bit idle();
    return queue.size() == 0 && !in_data_phase;
  endfunction

  function int request(bit write, logic [11:0] address, logic [31:0] data, logic [2:0] size = 3'd2,
                       logic [1:0] trans = 2'b10, bit select = 1, bit ready = 1);
    access_t access;
    access.id = next_id++;
    access.write = write;
    access.address = address;
    access.data = data;
    access.size = size;
    access.trans = trans;
    access.select = select;
    access.ready = ready;
    queue.push_back(access);
    return access.id;
  endfunction

  // Response of the transfer in its data phase
  function void observe(dut_outputs_t outputs);
    write_data = (in_data_phase && current.write) ? current.data : 32'h0;
    if (ignored_phase) begin
      ignored_phase = 0;
      if (!outputs.ahb_hreadyout || outputs.ahb_hresp) begin
        log.error("register port answered a transfer that it must ignore");
      end
    end
    if (!in_data_phase) begin
      return;
    end
    if (error_first_cycle) begin
      error_first_cycle = 0;
      if (!outputs.ahb_hreadyout || !outputs.ahb_hresp) begin
        log.error($sformatf("register port ERROR response to %03h not completed in its second cycle", current.address));
      end
      finish(outputs.ahb_hrdata, 1);
      return;
    end
    if (outputs.ahb_hreadyout) begin
      if (outputs.ahb_hresp) begin
        log.error($sformatf("register port ERROR response to %03h without its first cycle", current.address));
      end
      finish(outputs.ahb_hrdata, outputs.ahb_hresp);
    end else if (outputs.ahb_hresp) begin
      error_first_cycle = 1;
    end else begin
      log.error($sformatf("register port inserted a wait state for %03h", current.address));
      finish(outputs.ahb_hrdata, 0);
    end
  endfunction

  function void finish(logic [31:0] data, bit error);
    done[current.id] = 1;
    read_data[current.id] = data;
    error_response[current.id] = error;
    in_data_phase = 0;
  endfunction

  // Address phase of the next transfer, and write data of the current one
  function void drive(ref dut_inputs_t inputs, input bit bus_ready);
    inputs.ahb_hsel = 0;
    inputs.ahb_haddr = '0;
    inputs.ahb_htrans = 2'b00;
    inputs.ahb_hwrite = 0;
    inputs.ahb_hsize = 3'd2;
    inputs.ahb_hready = bus_ready;
    inputs.ahb_hwdata = write_data;
    if (queue.size() == 0 || in_data_phase || error_first_cycle) begin
      return;
    end
    begin
      access_t access;
      access = queue.pop_front();
      inputs.ahb_hsel = access.select;
      inputs.ahb_haddr = access.address;
      inputs.ahb_htrans = access.trans;
      inputs.ahb_hwrite = access.write;
      inputs.ahb_hsize = access.size;
      inputs.ahb_hready = access.ready;
      if (access.select && access.ready && access.trans[1]) begin
        current = access;
        in_data_phase = 1;
      end else begin
        done[access.id] = 1;
        read_data[access.id] = 0;
        error_response[access.id] = 0;
        ignored_phase = 1;
      end
    end
  endfunction

endclass
