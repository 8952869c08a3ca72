-v $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
tb/models/fakeram_256x128.sv
tb/models/fakeram7_64x256.sv
tb/models/fakeram7_128x64.sv
tb/rsb_memory_fault_pkg.sv
tb/rsb_ref_pkg.sv
tb/rsb_tb_pkg.sv
tb/rsb_tb_parser.sv
tb/rsb_tb_host.sv
tb/rsb_tb_cluster.sv
tb/rsb_tb_pusher.sv
tb/rsb_tb_monitor.sv
tb/rsb_tb.sv
