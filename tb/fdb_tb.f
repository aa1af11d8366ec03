rtl/fdb_pkg.sv
rtl/fdb_home_pkg.sv
rtl/fdb_cache.sv
rtl/fdb_cache_counters.sv
rtl/fdb_cache_install.sv
rtl/fdb_cache_inval.sv
rtl/fdb_cache_issue.sv
rtl/fdb_cache_lane.sv
rtl/fdb_cache_mcam.sv
rtl/fdb_cache_queue.sv
rtl/fdb_cache_table.sv
rtl/fdb_clock_gate.sv
rtl/fdb_home.sv
rtl/fdb_home_counters.sv
rtl/fdb_home_fifo.sv
rtl/fdb_home_host.sv
rtl/fdb_home_inv_queue.sv
rtl/fdb_home_learn_age.sv
rtl/fdb_home_notify_queue.sv
rtl/fdb_home_secded_decode.sv
rtl/fdb_home_secded_encode.sv
rtl/fdb_home_shard.sv
rtl/fdb_home_stream_in.sv
rtl/fdb_home_stream_out.sv
rtl/fdb_home_sweep.sv
rtl/fdb_home_write_buffer.sv
rtl/fdb_reset_sync.sv
rtl/fdb_ring_node.sv
rtl/fdb_sram_256x128.sv
rtl/fdb_sram_256x64.sv
rtl/fdb_sram_64x256.sv
rtl/fdb_sync_bit.sv
rtl/fdb_top.sv
rtl/fdb_top_destination.sv
rtl/fdb_top_fill_network.sv
rtl/fdb_top_invalidate_network.sv
rtl/fdb_top_request_network.sv
rtl/fdb_top_round_robin.sv
rtl/fdb_top_source.sv
rtl/macros/fakeram7_64x256.sv
rtl/macros/fakeram_256x128.sv
rtl/macros/fakeram_256x64.sv
$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
tb/fdb_model_pkg.sv
tb/fdb_tb.sv
