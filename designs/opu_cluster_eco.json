{
  "top": "opu_cluster",
  "files": [
    "build/eco/src/rtl/opu_pkg.sv",
    "build/eco/src/rtl/bf16_mul.sv",
    "build/eco/src/rtl/bf16_mul_round.sv",
    "build/eco/src/rtl/bf16_round.sv",
    "build/eco/src/rtl/bus_slice_fill.sv",
    "build/eco/src/rtl/bus_slice_wb.sv",
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/cmd_sequencer.sv",
    "build/eco/src/rtl/fill_intake.sv",
    "build/eco/src/rtl/fp32_add.sv",
    "build/eco/src/rtl/fp32_align.sv",
    "build/eco/src/rtl/fp32_iter_divsqrt.sv",
    "build/eco/src/rtl/fp32_iter_mul.sv",
    "build/eco/src/rtl/lane_lfsr.sv",
    "build/eco/src/rtl/opu_cluster.sv",
    "build/eco/src/rtl/opu_partition.sv",
    "build/eco/src/rtl/param_regs.sv",
    "build/eco/src/rtl/part_control.sv",
    "build/eco/src/rtl/read_sequencer.sv",
    "build/eco/src/rtl/reset_pipe.sv",
    "build/eco/src/rtl/reset_sync.sv",
    "build/eco/src/rtl/ring_head.sv",
    "build/eco/src/rtl/ring_node.sv",
    "build/eco/src/rtl/row_tracker.sv",
    "build/eco/src/rtl/rsqrt_seed.sv",
    "build/eco/src/rtl/sram_256x64.sv",
    "build/eco/src/rtl/staging_ram.sv",
    "build/eco/src/rtl/status_unit.sv",
    "build/eco/src/rtl/step_fp_one_minus.sv",
    "build/eco/src/rtl/step_fp_round.sv",
    "build/eco/src/rtl/step_unit.sv",
    "build/eco/src/rtl/stochastic_round.sv",
    "build/eco/src/rtl/sync_2ff.sv",
    "build/eco/src/rtl/update_lane.sv",
    "build/eco/src/rtl/writeback_packer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "spec": "doc/spec.rst",
  "model": "build/eco/src/model/opu_model.py",
  "platform": "asap7",
  "goal": {
    "figure": "lane_row_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "bench": {
    "top": "opu_cluster_tb",
    "files": [
      "build/eco/src/tb/opu_reference_pkg.sv",
      "build/eco/src/tb/opu_cluster_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=steps",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=random_start +verilator+rand+reset+2 +verilator+seed+7",
      "+test=ring_traffic",
      "+test=framing",
      "+test=row_order",
      "+test=edge_values",
      "+test=commands",
      "+test=seed",
      "+test=stalls"
    ]
  },
  "macros": [
    "fakeram_256x64",
    "opu_partition"
  ],
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/opu_cluster.sdc"
    ]
  }
}
