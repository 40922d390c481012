{
  "top": "hendaye_tcd",
  "files": [
    "rtl/tcd_pkg.sv",
    "rtl/sim/fakeram_256x128.sv",
    "rtl/sim/fakeregfile_128x64.sv",
    "rtl/tcd_sram_sp_256x128.sv",
    "rtl/tcd_sram_1r1w_128x64.sv",
    "rtl/tcd_clock_gate.sv",
    "rtl/tcd_clock_mux.sv",
    "rtl/tcd_reset_pipe.sv",
    "rtl/tcd_pass_pipe.sv",
    "rtl/tcd_dequantizer.sv",
    "rtl/tcd_bit_aligner.sv",
    "rtl/tcd_topology_decoder.sv",
    "rtl/tcd_vertex_store.sv",
    "rtl/tcd_output_fifo.sv",
    "rtl/tcd_lane.sv",
    "rtl/tcd_slot_table.sv",
    "rtl/tcd_request_queue.sv",
    "rtl/tcd_late_select.sv",
    "rtl/tcd_fill_engine.sv",
    "rtl/tcd_cache_arbiter.sv",
    "rtl/tcd_cache_ram.sv",
    "rtl/tcd_cluster_cache.sv",
    "rtl/tcd_event_counters.sv",
    "rtl/tcd_axi_regs.sv",
    "rtl/hendaye_tcd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "aclk",
      "period_ns": 1.818,
      "target_ns": 1.818
    },
    {
      "port": "scan_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "s_axi_aresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "tcd_tb",
    "files": [
      "tb/tcd_tb_tester.sv",
      "tb/tcd_tb_l1.sv",
      "tb/tcd_tb_axi.sv",
      "tb/tcd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=l1_errors",
      "+test=core_reset",
      "+test=reset_length +verilator+rand+reset+2",
      "+test=reset_apart +order=axi_first +lead=2 +gap=3 +then=registers +verilator+rand+reset+2 +verilator+seed+2",
      "+test=reset_apart +order=axi_first +lead=5 +gap=10 +then=malformed +verilator+rand+reset+2 +verilator+seed+3",
      "+test=reset_apart +order=axi_first +lead=3 +gap=6 +then=back_to_back +verilator+rand+reset+2 +verilator+seed+8",
      "+test=reset_apart +order=core_first +lead=2 +gap=10 +then=axi_reset +verilator+rand+reset+2 +verilator+seed+9",
      "+test=reset_apart +order=core_first +lead=5 +gap=3 +then=review_cases +verilator+rand+reset+2 +verilator+seed+6",
      "+test=reset_apart +order=core_first +lead=4 +gap=7 +then=cache_order +verilator+rand+reset+2 +verilator+seed+7"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tcd_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cluster_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
