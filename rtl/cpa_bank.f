rtl/cpa_pkg.sv
rtl/cpa_clock_gate.sv
rtl/cpa_sram_state.sv
rtl/cpa_sram_line.sv
rtl/cpa_bank_fifo.sv
rtl/cpa_bank_queue.sv
rtl/cpa_bank_entry.sv
rtl/cpa_bank_line_data.sv
rtl/cpa_bank_pipeline.sv
rtl/cpa_bank.sv
