{
  "generated": "by scripts/design_json.py from designs/opu_cluster.json, build/fix_1.1/src/rtl and build/fix/src/tb/run_bench.sh; make fix-designs writes it again",
  "top": "opu_cluster",
  "files": [
    "build/fix_1.1/src/rtl/opu_pkg.sv",
    "build/fix_1.1/src/rtl/bf16_mul.sv",
    "build/fix_1.1/src/rtl/bf16_mul_round.sv",
    "build/fix_1.1/src/rtl/bf16_round.sv",
    "build/fix_1.1/src/rtl/bus_slice_fill.sv",
    "build/fix_1.1/src/rtl/bus_slice_wb.sv",
    "build/fix_1.1/src/rtl/clock_gate.sv",
    "build/fix_1.1/src/rtl/cmd_sequencer.sv",
    "build/fix_1.1/src/rtl/fill_intake.sv",
    "build/fix_1.1/src/rtl/fp32_add.sv",
    "build/fix_1.1/src/rtl/fp32_align.sv",
    "build/fix_1.1/src/rtl/fp32_iter_divsqrt.sv",
    "build/fix_1.1/src/rtl/fp32_iter_mul.sv",
    "build/fix_1.1/src/rtl/lane_lfsr.sv",
    "build/fix_1.1/src/rtl/opu_cluster.sv",
    "build/fix_1.1/src/rtl/opu_partition.sv",
    "build/fix_1.1/src/rtl/param_regs.sv",
    "build/fix_1.1/src/rtl/part_control.sv",
    "build/fix_1.1/src/rtl/read_sequencer.sv",
    "build/fix_1.1/src/rtl/reset_pipe.sv",
    "build/fix_1.1/src/rtl/reset_sync.sv",
    "build/fix_1.1/src/rtl/ring_head.sv",
    "build/fix_1.1/src/rtl/ring_node.sv",
    "build/fix_1.1/src/rtl/row_tracker.sv",
    "build/fix_1.1/src/rtl/rsqrt_seed.sv",
    "build/fix_1.1/src/rtl/sram_256x64.sv",
    "build/fix_1.1/src/rtl/staging_ram.sv",
    "build/fix_1.1/src/rtl/status_unit.sv",
    "build/fix_1.1/src/rtl/step_fp_one_minus.sv",
    "build/fix_1.1/src/rtl/step_fp_round.sv",
    "build/fix_1.1/src/rtl/step_unit.sv",
    "build/fix_1.1/src/rtl/stochastic_round.sv",
    "build/fix_1.1/src/rtl/sync_2ff.sv",
    "build/fix_1.1/src/rtl/update_lane.sv",
    "build/fix_1.1/src/rtl/writeback_packer.sv"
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
  "model": "build/fix/src/model/opu_model.py",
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
      "build/fix/src/tb/opu_reference_pkg.sv",
      "build/fix/src/tb/opu_cluster_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      {
        "name": "test=workload",
        "plusargs": "+test=workload +release=1.2"
      },
      {
        "name": "test=steps",
        "plusargs": "+test=steps +release=1.2"
      },
      {
        "name": "test=core_reset",
        "plusargs": "+test=core_reset +release=1.2"
      },
      {
        "name": "test=ring_reset",
        "plusargs": "+test=ring_reset +release=1.2"
      },
      {
        "name": "test=random_start,verilator+rand+reset+2,verilator+seed+7",
        "plusargs": "+test=random_start +verilator+rand+reset+2 +verilator+seed+7 +release=1.2"
      },
      {
        "name": "test=ring_traffic",
        "plusargs": "+test=ring_traffic +release=1.2"
      },
      {
        "name": "test=framing",
        "plusargs": "+test=framing +release=1.2"
      },
      {
        "name": "test=row_order",
        "plusargs": "+test=row_order +release=1.2"
      },
      {
        "name": "test=edge_values",
        "plusargs": "+test=edge_values +release=1.2"
      },
      {
        "name": "test=commands",
        "plusargs": "+test=commands +release=1.2"
      },
      {
        "name": "test=seed",
        "plusargs": "+test=seed +release=1.2"
      },
      {
        "name": "test=stalls",
        "plusargs": "+test=stalls +release=1.2"
      }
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
