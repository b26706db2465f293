# Tupira-OPU

Tupira-OPU is the near-bank AdamW update cluster of an HBM4 training-PIM base die: eight
copies of one hardened partition (`opu_partition`) under a shared top (`opu_cluster`), in
ASAP7 at 850 MHz. Each partition stages DRAM row bursts of weight, gradient and both
moments in eight 256x64 SRAMs, runs them through a pipelined AdamW lane with BF16
multiplies, FP32 adds and stochastic rounding, and streams the results back. The top
decodes the PIM controller's commands, derives the bias-corrected learning rate and
carries the parameter set to the partitions over a register ring.

![Routed cluster](runs/images/cluster_route.png)

This is release 1.0. A `make signoff` from a clean checkout of commit 6fdf220 built both
levels and gave SIGNOFF PASS on each, and `signoff run --release` then passed on the same
layouts at both levels at commit 865f098, tagged `v1.0` (run `r03-release-1.0`). Every figure below comes from that run
unless another run is named; records are in `runs/`. The hand-off views come from
`make handoff`, and the integration notes are in [doc/integration.rst](doc/integration.rst).

## Targets

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Setup at SS, partition, both modes | >= 0 | +84.9 ps (sign-off, extracted) | `r03-release-1.0` |
| Hold, partition, every corner | >= 0 | +10.4 ps | `r03-release-1.0` |
| Setup at SS, top (partitions by their views) | >= 0 | +67.5 ps | `r03-release-1.0` |
| Hold, top, every corner | >= 0 | +5.8 ps (fill inputs at FF) | `r03-release-1.0` |
| Flat timing, both levels, both modes, SS and FF | >= 0 | setup +41.7 ps (func SS), hold +8.6 ps (func FF) | `make flat-timing` in `r03-release-1.0` |
| Clock insertion, cluster port to any flop, SS / TT / FF | <= 600 ps | `core_clk` 414.4 / 332.1 / 288.6 ps, `ring_clk` 262.1 / 205.1 / 175.1 ps | `make clock-tree` in `r03-release-1.0` |
| Clock skew, all 59,444 `core_clk` sinks, SS / TT / FF | <= 100 ps | 75.5 / 57.4 / 51.4 ps (`ring_clk` 24.7 / 17.8 / 15.0 ps) | `make clock-tree` in `r03-release-1.0` |
| Top port registers from the mean, SS / TT / FF | <= 58.8 ps | 41.2 / 33.1 / 29.4 ps | sign-off clocks, `r03-release-1.0` |
| SLVT share | <= 32% | 3.0% partition, 2.3% top, 3.0% cluster | `make targets` in `r03-release-1.0` |
| Partition utilization | 53% | 53.2% | `make targets` in `r03-release-1.0` |
| Partition die area | <= 20,673 um2 | 20,672 um2 | sign-off goals, `r03-release-1.0` |
| Plain channels | <= 12 um | 10.1 um | `make targets` in `r03-release-1.0` |
| Static IR, top share at 1.0 x | <= 1.6% | 0.54% at the floorplan's feed points (0.53% in the release run, at stale ones; see Open) | `signoff run --only ir` on the `r03-release-1.0` layouts |
| Static IR, partition share at 1.0 x | <= 0.8% | 0.66% | sign-off ir, `r03-release-1.0` |
| Static IR, flat, 1.25 x peak | <= 3% per rail | VDD 1.60%, VSS 1.30%, SRAMs 30.4% of the power (maps: [VDD](runs/images/flat_ir_VDD.png), [VSS](runs/images/flat_ir_VSS.png)) | `make flat-ir` in `r03-release-1.0` |
| Lane latency, SRAM read to last beat | <= 36 cycles | 31 | `make lane-latency` in `r03-release-1.0` |
| Scan shift, every chain of both levels | no error | 72 of 72 chains, 61,954 flops | `make scan-shift-cluster` in `r03-release-1.0` |
| Row-order address match | 1 cycle | 1 cycle (bench assertion) | `test=row_order` |
| Throughput, `lane_row_cycles` | 1,024 | 1,024 | `test=workload` |
| Router violations, DRC | 0 | 0 and 0 at both levels | `r03-release-1.0` |
| Peak power, cluster | | 115.8 mW at TT, activity of `test=workload` (13.97 mW a partition; SRAMs at their Liberty energy, an estimate) | `r03-release-1.0` |

Size. The requirements estimate about 223,000 instances for the cluster. Sign-off counts
222,973 cells over both levels. `make targets` counts 258,695 placed instances, taps
included: eight partitions of 29,360 and a top of 23,815 (`r03-release-1.0`). The top's
hold delay cells fell from 7,924 to 2,788, of which 2,312 are the fill ports' own input
buffers (`c07-fill-port-branches`).

## What is closed and what is open

Closed:
- Specification, interface and design review (`doc/`), and the reference model with its
  tests against double-precision AdamW.
- Full-size RTL of both levels, with scan ports, clock gates and synchronizers behind
  their wrappers, and a testbench of twelve runs with coverage and mutants passing.
- Both levels from RTL to GDS and hand-off views by `make`, signed off from a clean
  checkout, with the release bars passing.
- The fill inputs' hold at its cause: their port registers hang on branches of their own
  ahead of the strip flops, and the top's chains are ordered by clock leaf (`c07`).
- Flat timing, clock tree at every corner, flat IR, scan shift through all 72 chains, the
  floorplan targets and the hand-off LEF's pins, by the project's own scripts, each seen to
  fail on a bad input.

Open:
- Top hold is +5.8 ps at sign-off, under the aim of +10 ps. The 5% derates on the clock
  path that a port shares with the reference register are not given back, which costs about
  30 ps at FF, and 1,045 fill inputs stay under +10 ps (`c07`). Four tree attempts are
  recorded; a further delay cell on each of those inputs, or a hold ECO after routing, was
  not tried.
- The top's port registers reach 41.2 ps of the 58.8 ps bound at SS, since the fill
  registers are clocked early and the mean follows them.
- The flow's own final report reads top hold -3.1 ps at FF, because a stage times both
  corners in one session with one reference register; sign-off times one corner a session.
- The top's sign-off IR check in `r03-release-1.0` fed the grid at a committed table of
  feed points from an earlier floorplan (384 VDD points, some off the pads), not at the 400
  VDD and 372 VSS points that the release floorplan writes. The table now holds the
  floorplan's points; on the release layouts, `signoff run --only ir` with it (a check, not a sign-off run) passes at 0.54% VDD and 0.51% VSS, against 0.53% and 0.51% before.
- One surviving mutant (a clock-gate enable of a write-back slot) cannot change any output;
  it is listed in the bench record, not answered by a test.
- DRC runs on sampled windows. At the partition four draws cover 108 of its 231 windows,
  with no violation; the top's release layout was drawn once, 396 of 1,980 windows. The SRAM is an
  abstract with its pins only, its timing view is typical only, and power comes from a
  simulation without cell delays.

## Use

The project needs the `signoff` command (the project's sign-off), the open tools of the
chip machine (Verilator, Yosys, OpenROAD, KLayout) and the synthesis, layout, simulation
and equivalence tools described in [tools/README.rst](tools/README.rst).

| Command | What it does |
| --- | --- |
| `make ci` | The test command: model tests, function checks with mutants at both levels, the partition flow through placement with its gate, equivalence, early sign-off and the floorplan check |
| `make partition` | Partition from RTL to GDS and hand-off views |
| `make cluster` | Top synthesis to GDS and views, and the IR runs |
| `make handoff` | Both levels' GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC in `build/handoff`, after the LEF pin check |
| `make signoff` | Every level, then the sign-off command and the project's own checks; `SIGNOFF_FLAGS=--record` or `--release` pass through |

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file |
| `sim/` | Simulation models of the SRAM macro and the clock gate cell |
| `tb/` | Self-checking testbench of `opu_cluster` |
| `model/` | Bit-exact reference model in Python |
| `tests/` | Model tests, unit benches, test inputs (`cases/`) |
| `constraints/` | SDC of each level and mode |
| `flow/` | Floorplan, power grid, placement, clock tree, routing, hand-off and check scripts |
| `scripts/` | Own checks: lane latency, four-state reset, scan shift, flat timing, clock tree, targets, flat IR, LEF pins, DRC windows |
| `signoff/` | Sign-off configurations and locked limits |
| `designs/` | Design descriptions for sign-off |
| `doc/` | Specification, interface, design review, integration notes |
| `runs/` | Run table and run records |
| `tools/` | Everything that names the synthesis, layout, simulation and equivalence tools |
