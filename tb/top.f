tb/models/fakeram7_64x256.sv
tb/models/fakeregfile_32x46.sv
tb/models/ICGx1_ASAP7_75t_L.sv
tb/top/cpa_tb_pkg.sv
tb/top/bench_log.sv
tb/top/credit_return.sv
tb/top/tracked_transaction.sv
tb/top/line_lists.sv
tb/top/line_store.sv
tb/top/reference_model.sv
tb/top/caching_agent.sv
tb/top/mesh_stop.sv
tb/top/link_peer.sv
tb/top/home_line.sv
tb/top/remote_home.sv
tb/top/register_master.sv
tb/top/environment.sv
tb/top/cpa_tb.sv
