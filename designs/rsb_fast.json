{
  "top": "rsb",
  "files": [
    "rtl/rsb_pkg.sv",
    "rtl/rsb_fifo.sv",
    "rtl/rsb_clock_gate.sv",
    "rtl/rsb_sync.sv",
    "rtl/rsb_reset_select.sv",
    "rtl/rsb_reset_sync.sv",
    "rtl/rsb_sram_256x128.sv",
    "rtl/rsb_sram_64x256.sv",
    "rtl/rsb_sram_128x64.sv",
    "rtl/rsb_splitter.sv",
    "rtl/rsb_header_buffer.sv",
    "rtl/rsb_staging.sv",
    "rtl/rsb_chain_walker.sv",
    "rtl/rsb_rotator.sv",
    "rtl/rsb_dma_slice.sv",
    "rtl/rsb_dma_planner.sv",
    "rtl/rsb_dma_reader.sv",
    "rtl/rsb_dma_cutter.sv",
    "rtl/rsb_dma_window.sv",
    "rtl/rsb_dma_writer.sv",
    "rtl/rsb_scoreboard.sv",
    "rtl/rsb_ring_node.sv",
    "rtl/rsb_core_regs.sv",
    "rtl/rsb_mbist.sv",
    "rtl/rsb_scan_out_gate.sv",
    "rtl/rsb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.869565,
      "target_ns": 0.869565
    },
    {
      "port": "clk_ring",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rsb_tb",
    "files": [
      "tb/rsb_memory_fault_pkg.sv",
      "tb/rsb_ref_pkg.sv",
      "tb/rsb_tb_pkg.sv",
      "tb/rsb_tb_parser.sv",
      "tb/rsb_tb_host.sv",
      "tb/rsb_tb_cluster.sv",
      "tb/rsb_tb_pusher.sv",
      "tb/rsb_tb_monitor.sv",
      "tb/rsb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=doorbell",
      "+test=idle",
      "+test=quarter",
      "+test=resets",
      "+test=errors",
      "+test=ring",
      "+test=drain",
      "+test=bist",
      "+test=order",
      "+test=order +seed=7 +aw_ready_with_w",
      "+test=stress +seed=540 +aw_ready_with_w"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/rsb_ref_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/rsb.sdc"
    ]
  },
  "goal": {
    "figure": "bench_rx_beats_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
