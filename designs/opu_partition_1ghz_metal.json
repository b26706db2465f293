{
  "top": "opu_partition",
  "files": [
    "build/metal/src/rtl/opu_pkg.sv",
    "build/metal/src/rtl/bf16_mul.sv",
    "build/metal/src/rtl/bf16_mul_round.sv",
    "build/metal/src/rtl/bf16_round.sv",
    "build/metal/src/rtl/clock_gate.sv",
    "build/metal/src/rtl/fill_intake.sv",
    "build/metal/src/rtl/fp32_add.sv",
    "build/metal/src/rtl/fp32_align.sv",
    "build/metal/src/rtl/lane_lfsr.sv",
    "build/metal/src/rtl/opu_partition.sv",
    "build/metal/src/rtl/param_regs.sv",
    "build/metal/src/rtl/part_control.sv",
    "build/metal/src/rtl/read_sequencer.sv",
    "build/metal/src/rtl/ring_node.sv",
    "build/metal/src/rtl/row_tracker.sv",
    "build/metal/src/rtl/rsqrt_seed.sv",
    "build/metal/src/rtl/sram_256x64.sv",
    "build/metal/src/rtl/staging_ram.sv",
    "build/metal/src/rtl/stochastic_round.sv",
    "build/metal/src/rtl/sync_2ff.sv",
    "build/metal/src/rtl/update_lane.sv",
    "build/metal/src/rtl/writeback_packer.sv"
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
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "spec": "doc/spec.rst",
  "model": "build/metal/src/model/opu_model.py",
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
      "build/metal/src/rtl/bus_slice_fill.sv",
      "build/metal/src/rtl/bus_slice_wb.sv",
      "build/metal/src/rtl/cmd_sequencer.sv",
      "build/metal/src/rtl/fp32_iter_divsqrt.sv",
      "build/metal/src/rtl/fp32_iter_mul.sv",
      "build/metal/src/rtl/opu_cluster.sv",
      "build/metal/src/rtl/reset_pipe.sv",
      "build/metal/src/rtl/reset_sync.sv",
      "build/metal/src/rtl/ring_head.sv",
      "build/metal/src/rtl/status_unit.sv",
      "build/metal/src/rtl/step_fp_one_minus.sv",
      "build/metal/src/rtl/step_fp_round.sv",
      "build/metal/src/rtl/step_unit.sv",
      "build/metal/src/tb/opu_reference_pkg.sv",
      "build/metal/src/tb/opu_cluster_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_part0",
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
    "fakeram_256x64"
  ],
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/opu_partition_1ghz.sdc"
    ]
  }
}
