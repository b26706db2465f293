# Tupira-OPU

Tupira-OPU is the near-bank AdamW update cluster of an HBM4 training-PIM base die: eight
copies of one hardened partition (`opu_partition`) under a shared top (`opu_cluster`), in
ASAP7 at 850 MHz. Each partition stages DRAM row bursts of weight, gradient and both
moments in eight 256x64 SRAMs, runs them through a pipelined AdamW lane with BF16
multiplies, FP32 adds and stochastic rounding, and streams the results back. The top
decodes the PIM controller's commands, derives the bias-corrected learning rate and
carries the parameter set to the partitions over a register ring.

![Routed cluster](runs/images/cluster_route.png)

Both levels are signed off: the sign-off command gives SIGNOFF PASS on the routed partition
(run `p06-partition-signoff-pass`) and on the routed top with the eight partitions merged
(run `c06-cluster-signoff-pass`), and the project's own scripts pass on the same layouts.
Figures below come from the layouts that `make` builds at commit 960684c; each names the
run that made it (records in `runs/`).

## Targets

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Setup at SS, partition, both modes | >= 0 | +84.9 ps (sign-off, extracted) | `p06-partition-signoff-pass` |
| Hold, partition, every corner | >= 0 | +10.4 ps | `p06-partition-signoff-pass` |
| Setup at SS, top (partitions by their views) | >= 0 | +97.1 ps (sign-off, extracted) | `c06-cluster-signoff-pass` |
| Hold, top, every corner | >= 0 | +4.0 ps | `c06-cluster-signoff-pass` |
| Flat timing, both levels, both modes, SS and FF | >= 0 | setup +78.7 ps (func SS), hold +7.6 ps (func FF) | `make flat-timing` on `c05`, `p06` |
| Clock insertion, cluster port to any flop | <= 600 ps | 415.0 ps | `make clock-tree` on `c05` |
| Clock skew, all 59,444 `core_clk` sinks | <= 100 ps | 47.4 ps | `make clock-tree` on `c05` |
| SLVT share | <= 32% | 3.0% partition, 1.5% top, 2.9% cluster | `make targets` on `c05` |
| Partition utilization | 53% | 53.2% | `make targets` on `p06` |
| Plain channels | <= 12 um | 10.1 um | `make targets` on `c05` |
| Static IR, top share at 1.0 x planned | <= 1.6% | 1.33% (VSS) | `c02-floorplan-ir` |
| Static IR, partition share at 1.0 x | <= 0.8% | 0.77% planned power; sign-off ir passes at 14.0 mW | `c02-floorplan-ir`, `p06` |
| Static IR, flat, 1.25 x peak | <= 3% per rail | VDD 1.60%, VSS 1.30% (maps: [VDD](runs/images/flat_ir_VDD.png), [VSS](runs/images/flat_ir_VSS.png)) | `make flat-ir` on `c05` |
| Lane latency, SRAM read to last beat | <= 36 cycles | 31 | `make lane-latency` |
| Scan shift, every chain of both levels | no error | 72 of 72 chains of the cluster, 61,954 flops | `make scan-shift-cluster` on `c05`, `p06` |
| Row-order address match | 1 cycle | 1 cycle (bench assertion) | `test=row_order` |
| Throughput, `lane_row_cycles` | 1,024 | 1,024 | `test=workload` |
| Router violations, DRC | 0 | 0 and 0 at both levels | `p06`, `c06` |
| Peak power, cluster | | 115.8 mW, activity of `test=workload` (13.97 mW a partition; SRAMs at their Liberty energy, an estimate) | `c06`, `p06` |

Size. The requirements estimate about 223,000 instances for the cluster. Sign-off counts
222,973 cells over both levels (`c06`). `make targets` counts 264,744 placed instances,
taps included: eight partitions of 29,360 and a top of 29,864, of which 7,924 are hold
delay cells on the fill ports (`c05`).

## What is closed and what is open

Closed:
- Specification, interface and design review (`doc/`), and the reference model with its
  tests against double-precision AdamW.
- Full-size RTL of both levels, with scan ports, clock gates and synchronizers behind
  their wrappers.
- Testbench of twelve runs, all passing on the RTL, with coverage and mutants passing.
- The partition from RTL to GDS and views, signed off.
- The top from synthesis to GDS and views, signed off, with a clock tree within the
  insertion and skew targets.
- Flat timing, clock tree, flat IR, scan shift through all 72 chains and the floorplan
  targets over both levels, by the project's own scripts.

Open:
- The fill ports' registers are clocked about 35 ps after the mean arrival at FF, because
  the top's strip trees are mostly wire and scale less with the corner than the
  partitions' trees. Each of the 2,312 fill inputs therefore carries a hold delay cell or
  two (`c05`). Clocking those registers nearer the mean has not been tried.
- Hold at the top is met by 4.0 ps at sign-off, against 7.6 ps in the flow's own
  extraction; the margin is thin.
- One surviving mutant (a clock-gate enable of a write-back slot) cannot change any output;
  it is listed in the bench record, not answered by a test.
- DRC ran on sampled windows: 47 of 231 a seed over three seeds at the partition, and 396
  of 1,980 a seed over two seeds at the top. The SRAM is an abstract with its pins only.

## Use

The project needs the `signoff` command (the project's sign-off), the open tools of the
chip machine (Verilator, Yosys, OpenROAD, KLayout) and the synthesis, layout, simulation
and equivalence tools described in [tools/README.rst](tools/README.rst).

| Command | What it does |
| --- | --- |
| `make ci` | The test command: model tests, function checks with mutants at both levels, the partition flow through placement with its gate, equivalence, early sign-off and the floorplan check |
| `make partition` | Partition from RTL to GDS and hand-off views |
| `make cluster` | Top synthesis to GDS and views, and the IR runs |
| `make signoff` | Every level from a clean checkout, then the sign-off command and the project's own checks |

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file |
| `sim/` | Simulation models of the SRAM macro and the clock gate cell |
| `tb/` | Self-checking testbench of `opu_cluster` |
| `model/` | Bit-exact reference model in Python |
| `tests/` | Model tests, unit benches, test inputs (`cases/`) |
| `constraints/` | SDC of each level and mode |
| `flow/` | Floorplan, power grid, placement, clock tree, routing and check scripts |
| `scripts/` | Own checks: lane latency, four-state reset, scan shift, flat timing, clock tree, targets, flat IR |
| `signoff/` | Sign-off configurations, locked limits and the pending list |
| `designs/` | Design descriptions for sign-off |
| `doc/` | Specification, interface, design review, integration notes |
| `runs/` | Run table and run records |
| `tools/` | Everything that names the synthesis, layout, simulation and equivalence tools |
