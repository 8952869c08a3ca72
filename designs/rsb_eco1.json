{
  "top": "rsb",
  "files": [
    "build/eco1/src/rtl/rsb_pkg.sv",
    "build/eco1/src/rtl/rsb_fifo.sv",
    "build/eco1/src/rtl/rsb_clock_gate.sv",
    "build/eco1/src/rtl/rsb_sync.sv",
    "build/eco1/src/rtl/rsb_reset_select.sv",
    "build/eco1/src/rtl/rsb_reset_sync.sv",
    "build/eco1/src/rtl/rsb_sram_256x128.sv",
    "build/eco1/src/rtl/rsb_sram_64x256.sv",
    "build/eco1/src/rtl/rsb_sram_128x64.sv",
    "build/eco1/src/rtl/rsb_splitter.sv",
    "build/eco1/src/rtl/rsb_header_buffer.sv",
    "build/eco1/src/rtl/rsb_staging.sv",
    "build/eco1/src/rtl/rsb_chain_walker.sv",
    "build/eco1/src/rtl/rsb_rotator.sv",
    "build/eco1/src/rtl/rsb_dma_slice.sv",
    "build/eco1/src/rtl/rsb_dma_planner.sv",
    "build/eco1/src/rtl/rsb_dma_reader.sv",
    "build/eco1/src/rtl/rsb_dma_cutter.sv",
    "build/eco1/src/rtl/rsb_dma_window.sv",
    "build/eco1/src/rtl/rsb_dma_writer.sv",
    "build/eco1/src/rtl/rsb_scoreboard.sv",
    "build/eco1/src/rtl/rsb_ring_node.sv",
    "build/eco1/src/rtl/rsb_core_regs.sv",
    "build/eco1/src/rtl/rsb_mbist.sv",
    "build/eco1/src/rtl/rsb_scan_out_gate.sv",
    "build/eco1/src/rtl/rsb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.941176,
      "target_ns": 0.941176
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
      "build/eco1/src/tb/rsb_memory_fault_pkg.sv",
      "build/eco1/src/tb/rsb_ref_pkg.sv",
      "build/eco1/src/tb/rsb_tb_pkg.sv",
      "build/eco1/src/tb/rsb_tb_parser.sv",
      "build/eco1/src/tb/rsb_tb_host.sv",
      "build/eco1/src/tb/rsb_tb_cluster.sv",
      "build/eco1/src/tb/rsb_tb_pusher.sv",
      "build/eco1/src/tb/rsb_tb_monitor.sv",
      "build/eco1/src/tb/rsb_tb.sv"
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
  "model": "build/eco1/src/tb/rsb_ref_pkg.sv",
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
