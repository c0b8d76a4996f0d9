tb/models/fakeram7_64x256.sv
tb/models/fakeregfile_32x46.sv
tb/models/ICGx1_ASAP7_75t_L.sv
tb/bank/bank_report.sv
tb/bank/bank_random.sv
tb/bank/bank_txn.sv
tb/bank/bank_item.sv
tb/bank/bank_ports.sv
tb/bank/bank_checker.sv
tb/bank/bank_traffic.sv
tb/bank/bank_env.sv
tb/bank/cpa_bank_tb.sv
