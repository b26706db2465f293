{
  "generated": "by scripts/design_json.py from designs/opu_cluster_1ghz.json, build/fix/src/rtl and build/fix/src/tb/run_bench.sh; make fix-designs writes it again",
  "top": "opu_cluster",
  "files": [
    "build/fix/src/rtl/opu_pkg.sv",
    "build/fix/src/rtl/bf16_mul.sv",
    "build/fix/src/rtl/bf16_mul_round.sv",
    "build/fix/src/rtl/bf16_round.sv",
    "build/fix/src/rtl/bus_slice_fill.sv",
    "build/fix/src/rtl/bus_slice_wb.sv",
    "build/fix/src/rtl/clock_gate.sv",
    "build/fix/src/rtl/cmd_sequencer.sv",
    "build/fix/src/rtl/fill_intake.sv",
    "build/fix/src/rtl/fp32_add.sv",
    "build/fix/src/rtl/fp32_align.sv",
    "build/fix/src/rtl/fp32_iter_divsqrt.sv",
    "build/fix/src/rtl/fp32_iter_mul.sv",
    "build/fix/src/rtl/lane_lfsr.sv",
    "build/fix/src/rtl/opu_cluster.sv",
    "build/fix/src/rtl/opu_partition.sv",
    "build/fix/src/rtl/param_regs.sv",
    "build/fix/src/rtl/part_control.sv",
    "build/fix/src/rtl/read_sequencer.sv",
    "build/fix/src/rtl/reset_pipe.sv",
    "build/fix/src/rtl/reset_sync.sv",
    "build/fix/src/rtl/ring_head.sv",
    "build/fix/src/rtl/ring_node.sv",
    "build/fix/src/rtl/row_tracker.sv",
    "build/fix/src/rtl/rsqrt_seed.sv",
    "build/fix/src/rtl/sram_256x64.sv",
    "build/fix/src/rtl/staging_ram.sv",
    "build/fix/src/rtl/status_unit.sv",
    "build/fix/src/rtl/step_fp_one_minus.sv",
    "build/fix/src/rtl/step_fp_round.sv",
    "build/fix/src/rtl/step_unit.sv",
    "build/fix/src/rtl/stochastic_round.sv",
    "build/fix/src/rtl/sync_2ff.sv",
    "build/fix/src/rtl/update_lane.sv",
    "build/fix/src/rtl/writeback_packer.sv"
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
        "plusargs": "+test=workload +release=2.2"
      },
      {
        "name": "test=steps",
        "plusargs": "+test=steps +release=2.2"
      },
      {
        "name": "test=core_reset",
        "plusargs": "+test=core_reset +release=2.2"
      },
      {
        "name": "test=ring_reset",
        "plusargs": "+test=ring_reset +release=2.2"
      },
      {
        "name": "test=random_start,verilator+rand+reset+2,verilator+seed+7",
        "plusargs": "+test=random_start +verilator+rand+reset+2 +verilator+seed+7 +release=2.2"
      },
      {
        "name": "test=ring_traffic",
        "plusargs": "+test=ring_traffic +release=2.2"
      },
      {
        "name": "test=framing",
        "plusargs": "+test=framing +release=2.2"
      },
      {
        "name": "test=row_order",
        "plusargs": "+test=row_order +release=2.2"
      },
      {
        "name": "test=edge_values",
        "plusargs": "+test=edge_values +release=2.2"
      },
      {
        "name": "test=commands",
        "plusargs": "+test=commands +release=2.2"
      },
      {
        "name": "test=seed",
        "plusargs": "+test=seed +release=2.2"
      },
      {
        "name": "test=stalls",
        "plusargs": "+test=stalls +release=2.2"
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
      "constraints/opu_cluster_1ghz.sdc"
    ]
  }
}
