# Tupira-OPU

Tupira-OPU is the near-bank AdamW update cluster of an HBM4 training-PIM base die: eight
copies of one hardened partition (`opu_partition`) under a shared top (`opu_cluster`), in
ASAP7, at 850 MHz (release 1.1) and 1.0 GHz (release 2.0). Each partition stages DRAM row bursts of weight, gradient and both
moments in eight 256x64 SRAMs, runs them through a pipelined AdamW lane with BF16
multiplies, FP32 adds and stochastic rounding, and streams the results back. The top
decodes the PIM controller's commands, derives the bias-corrected learning rate and
carries the parameter set to the partitions over a register ring.

![Routed cluster, release 1.1](runs/images/cluster_route.png)

The project has two products, both built by make from this repository:

- **Release 2.0**, the 1.0 GHz speed grade: the 1.1 function at `core_clk` 1.000 ns at SS
  0.63 V 100 C, on a new base implemented at both levels from synthesis, with spare cells at
  both levels for later metal-only fixes. It is cycle-identical to 1.1 at the cluster ports.
- **Release 1.1**, 850 MHz: the 1.0 databases with the gradient-guard ECO (tag `v1.1`).

## Release 2.0 (1.0 GHz)

![Routed 2.0 cluster](runs/images/cluster_route_2.0.png)

State from run `r05-release-2.0` (layouts built from a clean clone of d8db435, signed off at
commits cbe0f60 to 4afdf0a, which changed no layout input):

- From a clean clone of commit d8db435 with an empty build folder, `make -j2 signoff
  SIGNOFF_JOBS=10 SIGNOFF_FLAGS_2.0=--record` built 1.0, the 1.1 ECO and 2.0 at both levels,
  and signed off 1.1 again: SIGNOFF PASS at `opu_partition-eco` (30 checks) and
  `opu_cluster-eco` (31 checks), with 1.1's record check held to its own release figures.
  It then stopped in `eco-own-checks`, at a syntax error of the flat IR script. Commit
  cbe0f60 fixed the script; the clone was moved to it (no layout input changed, and no
  stage ran again), and `make eco-own-checks` and `make signoff-1ghz SIGNOFF_JOBS=12
  SIGNOFF_FLAGS_2.0=--record` ran in the same clone.
- 2.0 partition (`opu_partition-1ghz`): record run SIGNOFF PASS, 28 checks; release run
  (`--release`, at commit 55cb793 with the record committed) SIGNOFF PASS, 29 checks, record
  16 of 16.
- 2.0 top (`opu_cluster-1ghz`): record run SIGNOFF PASS, 29 checks; release run (at commit
  4afdf0a, both records committed) SIGNOFF PASS, 30 checks, record 16 of 16.
- Own checks on the 2.0 RTL and layouts (`make -i speed-own-checks`, each line read): all
  pass but two. The clock tree's `core_clk` skew at SS is 111.7 ps, over the 100 ps limit,
  and the four-state reset check does not refuse its bad case `unknown_input` on the 2.0
  RTL. Every other bad case is refused.
- **Not closed:** the clock skew target at SS and the reset check's bad case (below), and
  one uninterrupted `make signoff` from a clean checkout. Release 2.0 is signed off by the
  sign-off command at both levels, but it is not tagged as a release while these stay open;
  see What is open.

What 2.0 changes against 1.1:

- RTL. One patch for speed, `speed/rtl.patch`, on top of the 1.1 patches: `cmd_ready` and
  the command credit, and the status queue's pop, are computed for each case from registered
  state, with the port's bits selecting only at the end. The bench passes 12 of 12 at
  1.176 ns and 1.0 ns with port traces equal to 1.1's, and the 2.0 top RTL is proved
  equivalent to 1.1's by the equivalence tool. The planned second entry in each write-back
  slice was not made, since it is not cycle-neutral (the packer's credit return moves by a
  cycle); that path is closed by layout with a `wb_ready` budget of 680 ps (`s01`, `s02`).
- Constraints. `constraints/*_1ghz.sdc`: `func` at 1,000 ps, the same external delays, and
  partition budgets derived again from the top's flat arrivals (`scripts/partition_budgets.tcl`;
  Tupira-OPU integration notes, section Partition budgets of release 2.0).
- Layout. Same outlines, SRAM places, pins and bump map as 1.x. The partition grid has two
  more M5 pairs at the SRAM columns' inner edges (SG-03). Spare cells: 27 groups (297 cells)
  a partition and 22 groups (242 cells) in the top, named `spare_*`, listed in the hand-off
  (`spare_cells.csv`). Spare flops stay off the scan chains, with D, SI and SE tied low.
  Pictures: [partition](runs/images/partition_route_2.0.png),
  [spare cells, partition](runs/images/spares_partition_2.0.png),
  [spare cells, top](runs/images/spares_cluster_2.0.png).
- Top closure. Write-back slices more than 25 ps late get their own clock branch, the valid
  and taken flops a branch delayed to the mean, and a scripted ECO on the routed top, timed
  one corner a session, put 411 delay cells and 9 SLVT swaps in (`s02`).

### Targets of release 2.0

| Target | Limit | Measured (2.0) | 1.1 | Run |
| --- | --- | --- | --- | --- |
| `core_clk` period | <= 1.000 ns | 1.000 ns | 1.176 ns | sign-off goals, `r05` |
| Setup at SS, partition, both modes | >= 0 | +27.5 ps | +84.9 ps | `r05` record |
| Hold, partition, every corner | >= 0 (aim +10) | +8.4 ps at FF | +10.3 ps | `r05` record |
| Setup at SS, top (partitions by their views) | >= 0 | +12.1 ps | +67.5 ps | `r05` record |
| Hold, top, every corner | >= 0 (aim +5.8) | +7.1 ps at FF | +5.8 ps | `r05` record |
| Top port registers from the mean | <= 50 ps (5% of the period) | 46.6 ps at SS | 41.3 ps (bound 58.8) | sign-off clocks, `r05` |
| Flat timing, both levels, both modes, SS and FF | >= 0 | setup +4.8 ps (func SS), hold +3.3 ps (func FF), +2.5 ps (shift FF) | setup +42.2, hold +8.6 ps | `make speed-own-checks`, `r05` |
| Clock insertion, cluster port to any flop, SS / TT / FF | <= 600 ps | `core_clk` 445.4 / 362.3 / 319.0 ps, `ring_clk` 249.5 / 197.0 / 169.8 ps | 414.4 / 332.1 / 288.6 ps | `make speed-own-checks`, `r05` |
| Clock skew, all `core_clk` flops, SS / TT / FF | <= 100 ps | **111.7 ps at SS: missed**; 96.0 / 89.8 ps at TT / FF, over 59,639 sinks (`ring_clk` 24.7 / 18.4 / 16.9 ps) | 75.5 / 57.4 / 51.4 ps | `make speed-own-checks`, `r05` |
| SLVT share, partition / top / cluster | <= 32% | 9.7 / 4.4 / 9.1% | 3.0 / 2.3 / 3.0% | `make speed-own-checks`, `r05` |
| Partition utilization | 49 to 57% | 54.1%; cell area 5,146 um2 against 4,972 (+3.5%), from synthesis at 1.0 ns (26,160 cells against 25,623), more repair buffers and the 297 spare cells (31,327 placed against 29,402) | 53.2% | `make speed-own-checks`, `r05` |
| Partition die area | <= 20,673 um2 | 20,672 um2 | 20,672 um2 | sign-off goals, `r05` |
| Plain channels | <= 12 um | 10.1 um | 10.1 um | `make speed-own-checks`, `r05` |
| Static IR, partition share at 1.0 x | <= 0.8% | 0.60% (VSS) | 0.66% | sign-off ir, `r05` |
| Static IR, top share at 1.0 x | <= 1.6% | 0.57% (VSS) | 0.54% | sign-off ir, `r05` |
| Static IR, flat, 1.25 x peak, SRAM floor 2.35 mW | <= 3% per rail | VDD 1.28%, VSS 1.45%; SRAMs 29.1% of 134.6 mW | VDD 1.60%, VSS 1.30% | `make speed-own-checks`, `r05` |
| Lane latency, SRAM read to last beat | <= 36 cycles | 31 | 31 | `make lane-latency` on the 2.0 RTL, `r05` |
| Four-state reset | no X after release | 3 of 3 runs, 849,940 checks, 0 faults (its bad case `unknown_input` is not caught on 2.0) | 0 faults | `make reset-x`, `r05` |
| Scan shift, every chain of both levels | no error | partition 8 of 8 chains, 7,038 flops; cluster 72 of 72 chains, 61,970 flops (spare flops off the chains) | 72 of 72, 61,970 flops | `make scan-shift-cluster`, `r05` |
| Throughput, `lane_row_cycles` | 1,024 | 1,024 | 1,024 | sign-off bench, `r05` |
| Router violations, DRC | 0 | 0 and 0 at both levels (sampled windows) | 0 and 0 | `r05` record |
| Spare cells | about 1% of instances | 297 a partition (27 groups), 242 in the top (22 groups) | none | hand-off list, `r05` |
| Peak power, cluster, at TT | | 134.6 mW (16.14 mW a partition) | 115.8 mW | sign-off power, `r05` |

## Release 1.1 (850 MHz)

Release 1.1 adds the gradient guard: a gradient element of 2^64 or more,
infinity or NaN is taken as +0, and STATUS bit 5 (`grad_zeroed`) reports it. The change is
an ECO on the frozen 1.0 databases. A `make signoff` from a clean checkout of commit
d991896 built 1.0, applied the ECO and gave SIGNOFF PASS on the ECO's configurations at both
levels (`opu_partition-eco`, `opu_cluster-eco`), with every own check passing on the ECO's
layouts. `signoff run --release` then passed on the same layouts at both levels at commit
ba7e27d (run `r04-release-1.1`). The tag `v1.1` marks the commit that adds these figures,
which differs from ba7e27d only in documents, run records and the own checks' SPEF fix
(463cf01), after which the own checks ran again. Every figure below comes from that run unless
another run is named; records are in `runs/`. The hand-off views come from `make handoff`,
and the integration notes are in [doc/integration.rst](doc/integration.rst).

### Release 1.1 against 1.0

- RTL. The change is two patches, `eco/rtl.patch` and `eco/bench.patch`, which make
  applies to a copy of `rtl/`, `tb/`, `model/` and `tests/` in `build/eco/src`. `rtl/` and
  `tb/` stay at release 1.0, and `make partition` and `make cluster` still build the 1.0
  databases, which are the ECO's start.
- Partition. The ECO stage (`flow/partition/eco.tcl`) added 50 cells, three of them
  flops, to the routed 1.0 partition before fill. No start cell moved, and 97 nets with a
  new pin were routed again with no violation; sign-off counts 100 rerouted nets
  (`e01-eco-1.1`). A metal-only ECO was not possible, as 1.0 has no spare cells. Picture:
  [ECO cells](runs/images/eco_cells.png).
- Top. Its netlist, placement, clock tree and wires are those of 1.0, which its frozen
  check confirms from the routed 1.0 top. Only the merged GDS and the top's timing views
  were made again.
- Scan. The flag joined partition chain 3 (972 flops) and the second synchronizer stage
  chain 7 (235). The cluster shifts 61,970 flops through its 72 chains.
- Bench. `test=edge_values` runs the guard sequence after the 1.0 edge values, over two
  steps, reading the flag over the ring. Checks for three mutants that outlived the first
  1.1 bench were added to `steps`, `row_order` and `stalls` (`e02-eco-bench`).

### Targets of release 1.1

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Setup at SS, partition, both modes | >= 0 | +84.9 ps (1.0: +84.9) | `r04-release-1.1` |
| Hold, partition, every corner | >= 0 | +10.3 ps (1.0: +10.4) | `r04-release-1.1` |
| Setup at SS, top (partitions by their views) | >= 0 | +67.5 ps (1.0: +67.5) | `r04-release-1.1` |
| Hold, top, every corner | >= 0 | +5.8 ps (fill inputs at FF; 1.0: +5.8) | `r04-release-1.1` |
| ECO, partition: cells added, moved, nets rerouted | <= 50, 0, 107 (ECO plan) | 50, 0, 100 | sign-off frozen, `r04-release-1.1` |
| ECO, top: cells added, moved, nets rerouted | 0, 0, 0 | 0, 0, 0 | sign-off frozen, `r04-release-1.1` |
| Flat timing, both levels, both modes, SS and FF | >= 0 | setup +42.2 ps (func SS), hold +8.6 ps (func FF) | `make levels` in `r04-release-1.1` |
| Clock insertion, cluster port to any flop, SS / TT / FF | <= 600 ps | `core_clk` 414.4 / 332.1 / 288.6 ps, `ring_clk` 262.2 / 205.1 / 175.1 ps | `make levels` in `r04-release-1.1` |
| Clock skew, all 59,452 `core_clk` sinks, SS / TT / FF | <= 100 ps | 75.5 / 57.4 / 51.4 ps (`ring_clk` 24.7 / 17.8 / 15.1 ps) | `make levels` in `r04-release-1.1` |
| Top port registers from the mean | <= 58.8 ps | 41.3 ps at SS (1.0: 41.2 / 33.1 / 29.4 ps at SS / TT / FF) | sign-off clocks, `r04-release-1.1` |
| SLVT share | <= 32% | 3.0% partition, 2.3% top, 3.0% cluster | `make levels` in `r04-release-1.1` |
| Partition utilization | 53% | 53.2% | `make levels` in `r04-release-1.1` |
| Partition die area | <= 20,673 um2 | 20,672 um2 | sign-off goals, `r04-release-1.1` |
| Plain channels | <= 12 um | 10.1 um | `make levels` in `r04-release-1.1` |
| Static IR, top share at 1.0 x | <= 1.6% | 0.54% at the floorplan's feed points | sign-off ir, `r04-release-1.1` |
| Static IR, partition share at 1.0 x | <= 0.8% | 0.66% | sign-off ir, `r04-release-1.1` |
| Static IR, flat, 1.25 x peak | <= 3% per rail | VDD 1.60%, VSS 1.30%, SRAMs 30.4% of the power | `make levels` in `r04-release-1.1` |
| Lane latency, SRAM read to last beat | <= 36 cycles | 31 | `make lane-latency` on the patched RTL, `r04-release-1.1` |
| Scan shift, every chain of both levels | no error | 72 of 72 chains, 61,970 flops | `make scan-shift-cluster` in `r04-release-1.1` |
| Throughput, `lane_row_cycles` | 1,024 | 1,024 | `test=workload` |
| Router violations, DRC | 0 | 0 and 0 at both levels | `r04-release-1.1` |
| Peak power, cluster | | 115.8 mW at TT, activity of `test=workload` (13.98 mW a partition; SRAMs at their Liberty energy, an estimate) | `r04-release-1.1` |

Size. The requirements estimate about 223,000 instances for the cluster. Sign-off counts
222,557 cells over both levels. `make targets` counts 259,095 placed instances, taps
included: eight partitions of 29,410 and a top of 23,815 (`r04-release-1.1`).

## What is closed and what is open

Closed, release 2.0:
- Specification, interface, integration notes and design review (`doc/`) of release 2.0,
  with the review findings SG-01 to SG-05 each covered by a test or run.
- The speed patch, cycle-neutral at the ports: the locked bench passes at 1.0 ns in
  sign-off (RTL and gate level on the 2.0 netlists), with coverage and mutants on the 2.0
  source; the bench also passes at 0.9935 ns, off the ring clock's grid (`make
  bench-offgrid`, evidence beside sign-off and not a sign-off run).
- Both 2.0 levels built from synthesis from a clean checkout and given SIGNOFF PASS at
  1.0 ns with `--record` (`r05`), with the figures committed in `runs/signoff.csv`.
- Release 1.1 signed off again, unchanged, from the same clean checkout, held to its own
  record.
- The own checks on the 2.0 RTL and layouts, as listed in the targets table (`r05`), except
  the two items under Open.

Open, release 2.0:
- Clock skew over all `core_clk` flops at SS is 111.7 ps, over the 100 ps limit (96.0 and
  89.8 ps at TT and FF). The spread lies in the top's own flops: the latest is a top spare
  flop, `spare_g20_flop` (445.4 ps), clocked from its neighbourhood's leaf, and the earliest
  the valid flop of fill slice 5 (333.7 ps) on the valid and taken flops' own branch. Both
  are 2.0 changes; no fix was tried (`r05`). Sign-off's clocks check, which bounds the port
  registers' offset from their mean, passed.
- One uninterrupted `make signoff` from a clean checkout has not been run: the run of `r05`
  stopped at a syntax error of the flat IR script (fixed in cbe0f60), and its 2.0 part then
  stopped at the reset check's bad case below; the remaining targets ran by hand in the same
  clone.
- The reset check's bad case `unknown_input` (`cmd_valid` left X) is not caught on the 2.0
  RTL, where `cmd_ready` no longer depends on the port through logic: a listed miss of the
  check, which makes `make speed-own-checks` and `make signoff` stop there (`r05`).
- The second entry in each write-back slice that the plan named was not made, since it is
  not cycle-neutral; `wb_ready` is closed by layout with a 680 ps budget, and the
  partition's worst setup path starts there (+27.5 ps).
- Hold is +8.4 ps at the partition, under the aim of +10 ps; the top reaches +7.1 ps, above
  1.1's +5.8 ps. The top's port registers reach 46.6 ps of the 50 ps bound.
- The top's results respond chaotically to small changes of the clock branches (`s02`).
- Spare flops stay off the scan chains, so they are not tested by scan.
- DRC runs on sampled windows (47 of 231 at the partition, 396 of 1,980 at the top, one draw
  each). The SRAM is an abstract with its pins only, its timing view is typical only, and
  power comes from a simulation without cell delays.

Closed, release 1.1:
- Specification, interface and design review of release 1.1, with the change's review
  findings EC-01 to EC-04 each covered by a test or run, and the reference model with its
  tests against double-precision AdamW and the guard.
- Release 1.1 as an ECO on the frozen 1.0 databases: both levels signed off from a clean
  checkout with their frozen checks, the release bars passing (`r04`), and again from the
  clean checkout of `r05`.
- Flat timing, clock tree at every corner, flat IR, scan shift through all 72 chains, lane
  latency, four-state reset, the floorplan targets and the hand-off LEF's pins, on the ECO's
  RTL and layouts, by the project's own scripts, each seen to fail on a bad input (again in
  `r05`, with the same figures).

Open, release 1.1:
- Top hold is +5.8 ps at sign-off, under the aim of +10 ps, as in 1.0. The 5% derates on
  the clock path that a port shares with the reference register are not given back, which
  costs about 30 ps at FF, and 1,045 fill inputs stay under +10 ps (`c07`). A hold ECO at
  the top was not tried, since 1.1 keeps the top frozen.
- The top's port registers reach 41.2 ps of the 58.8 ps bound at SS, since the fill
  registers are clocked early and the mean follows them.
- The flow's own final report reads top hold -3.1 ps at FF, because a stage times both
  corners in one session with one reference register; sign-off times one corner a session.
- Mutants. One 1.1 survivor is open: the stochastic rounding of m (`stochastic_round.sv`,
  the NaN test of an infinite m1) shows only for a c1 outside (0, 1], which a START never
  gives and which only a ring write of c1 between a broadcast and its arm could bring; the
  bench does not aim that race. Two survivors are argued equivalent and get no test, and
  the top's one survivor (a clock-gate enable of a write-back slot) cannot change any
  output (`e02-eco-bench`). A set of the flag without a valid element cannot be told apart
  at the ports. On the 2.0 source the mutant scores are 90% and 100% (partition) and 100%
  and 95% (top); its survivors were not compared one by one with those of 1.1.
- The release run is two commands after `make signoff`, since the record has to be
  committed between the record run and the release run.
- The ECO's hold buffers on the flag (three BUFx2) were sized by hand from the first try,
  and 1.1 has no spare cells for a later metal-only ECO.
- DRC runs on sampled windows. At the ECO partition seven draws (the sign-off run's and
  seeds 2 to 7, which are evidence and not sign-off runs) cover 124 of its 231 windows with
  no violation; whether each window with an ECO cell was drawn was not checked. The top was
  drawn once, 396 of its 1,980 windows.

## Release 1.0

Release 1.0 is commit 865f098, tagged `v1.0` (run `r03-release-1.0`). Its RTL and bench are
`rtl/` and `tb/`, and `make signoff-1.0` signs its layouts off again with the 1.0
configurations (`signoff/opu_partition.toml`, `signoff/opu_cluster.toml`).

## Use

The project needs the `signoff` command (the project's sign-off), the open tools of the
chip machine (Verilator, Yosys, OpenROAD, KLayout) and the synthesis, layout, simulation
and equivalence tools described in [tools/README.rst](tools/README.rst).

| Command | What it does |
| --- | --- |
| `make ci` | The test command: model tests of 1.0, 1.1 and 2.0, function checks with mutants at both levels on the 2.0 source, lock and design of every configuration, the 2.0 partition flow through placement with its gate, floorplan and scan check, equivalence, early sign-off, each also refusing its bad case |
| `make partition`, `make cluster` | 1.0 partition and top from RTL to GDS and views (the 1.1 ECO's start) |
| `make eco` | Release 1.1: the patched sources, their synthesis, the ECO stage on the 1.0 partition, its fill, GDS and views, and the top's GDS and views with them |
| `make speed` | Release 2.0: the 2.0 sources (`speed/rtl.patch` on the 1.1 sources) and both levels from synthesis to GDS and views, with pictures |
| `make handoff` | Each grade's GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC, in `build/handoff/1.1` and `build/handoff/2.0` (with `spare_cells.csv`), after the LEF pin check |
| `make signoff` | 1.0, the 1.1 ECO and 2.0, then the sign-off command and own checks of 1.1 and then of 2.0; `SIGNOFF_FLAGS`, `SIGNOFF_FLAGS_1.1` and `SIGNOFF_FLAGS_2.0` pass `--record` or `--release` through (`make signoff-1.0` for release 1.0) |
| `make signoff-1ghz`, `make speed-own-checks` | The 2.0 sign-off of both levels and the own checks on the 2.0 layouts |
| `make bench-offgrid` | The locked bench at a core period of 0.9935 ns, off the ring clock's grid (evidence beside sign-off) |
| `make release-pictures-2.0` | The committed 2.0 pictures in `runs/images` |

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog of release 1.0, one module per file |
| `eco/` | Release 1.1 as patches of the RTL, and of the bench and models |
| `speed/` | Release 2.0's patch of the 1.1 RTL for speed |
| `sim/` | Simulation models of the SRAM macro and the clock gate cell |
| `tb/` | Self-checking testbench of `opu_cluster`, release 1.0 |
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
