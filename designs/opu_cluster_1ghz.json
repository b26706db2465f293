{
  "top": "opu_cluster",
  "files": [
    "build/speed/src/rtl/opu_pkg.sv",
    "build/speed/src/rtl/bf16_mul.sv",
    "build/speed/src/rtl/bf16_mul_round.sv",
    "build/speed/src/rtl/bf16_round.sv",
    "build/speed/src/rtl/bus_slice_fill.sv",
    "build/speed/src/rtl/bus_slice_wb.sv",
    "build/speed/src/rtl/clock_gate.sv",
    "build/speed/src/rtl/cmd_sequencer.sv",
    "build/speed/src/rtl/fill_intake.sv",
    "build/speed/src/rtl/fp32_add.sv",
    "build/speed/src/rtl/fp32_align.sv",
    "build/speed/src/rtl/fp32_iter_divsqrt.sv",
    "build/speed/src/rtl/fp32_iter_mul.sv",
    "build/speed/src/rtl/lane_lfsr.sv",
    "build/speed/src/rtl/opu_cluster.sv",
    "build/speed/src/rtl/opu_partition.sv",
    "build/speed/src/rtl/param_regs.sv",
    "build/speed/src/rtl/part_control.sv",
    "build/speed/src/rtl/read_sequencer.sv",
    "build/speed/src/rtl/reset_pipe.sv",
    "build/speed/src/rtl/reset_sync.sv",
    "build/speed/src/rtl/ring_head.sv",
    "build/speed/src/rtl/ring_node.sv",
    "build/speed/src/rtl/row_tracker.sv",
    "build/speed/src/rtl/rsqrt_seed.sv",
    "build/speed/src/rtl/sram_256x64.sv",
    "build/speed/src/rtl/staging_ram.sv",
    "build/speed/src/rtl/status_unit.sv",
    "build/speed/src/rtl/step_fp_one_minus.sv",
    "build/speed/src/rtl/step_fp_round.sv",
    "build/speed/src/rtl/step_unit.sv",
    "build/speed/src/rtl/stochastic_round.sv",
    "build/speed/src/rtl/sync_2ff.sv",
    "build/speed/src/rtl/update_lane.sv",
    "build/speed/src/rtl/writeback_packer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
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
  "model": "build/speed/src/model/opu_model.py",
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
      "build/speed/src/tb/opu_reference_pkg.sv",
      "build/speed/src/tb/opu_cluster_tb.sv"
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
      "constraints/opu_cluster_1ghz.sdc"
    ]
  }
}
