# Tupira-OPU

Tupira-OPU is the near-bank AdamW update cluster of an HBM4 training-PIM base die: eight
copies of one hardened partition (`opu_partition`) under a shared top (`opu_cluster`), in
ASAP7, at 850 MHz (release 1.1) and 1.0 GHz (release 2.1, a metal-only revision of 2.0).
Each partition stages DRAM row bursts of weight, gradient and both
moments in eight 256x64 SRAMs, runs them through a pipelined AdamW lane with BF16
multiplies, FP32 adds and stochastic rounding, and streams the results back. The top
decodes the PIM controller's commands, derives the bias-corrected learning rate and
carries the parameter set to the partitions over a register ring.

![Routed cluster, release 1.1](runs/images/cluster_route.png)

The project has two products, both built by make from this repository:

- **Release 2.1**, the 1.0 GHz product: release 2.0 with one rule of the step record
  changed (`ERR_PARAM` is reported ahead of `ERR_FILL`) and a revision field in the head's
  `CONFIG` [11:8], both made in metal on the final 2.0 top with existing gates and spare
  cells. Base layers, clock tree, scan chains, pins and the partition are those of 2.0.
- **Release 1.1**, 850 MHz: the 1.0 databases with the gradient-guard ECO (tag `v1.1`).

Release 2.0, the 1.0 GHz speed grade built from synthesis (tag `v2.0`), stays buildable as
2.1's start and is signed off again against its record by `make signoff`.

## Release 2.1 (1.0 GHz, metal-only revision of 2.0)

![Cells of the 2.1 change at the spine's west end](runs/images/metal_eco_2.1.png)

The picture (`make release-pictures-2.1`) marks the four cells that the change rewired.

State from run `r09-release-2.1` (a clean clone of cd312cc, the commit tagged `v2.1`, with
an empty build folder):

- One call of `make -j2 signoff SIGNOFF_JOBS=7` ended with status 0 after 4 h 27 min. It
  built 1.0, the 1.1 ECO, 2.0 and the 2.1 metal change, ran all six sign-off runs, each
  held to its grade's committed record, ran every own check of 1.1, 2.0 and 2.1 one grade
  at a time, and compared 2.1's clock and flat timing figures with 2.0's. Every own check
  passed and every bad case was refused.
- In that call, 1.1 and 2.0 gave SIGNOFF PASS at both levels (1.1 partition 30 checks, top
  31; 2.0 partition 29, top 30; record 16 of 16 each), and so did the 2.1 top
  (`opu_cluster-1ghz-metal`, 31 checks, record 16 of 16). Frozen 16 of 16: base layers,
  placement, clock tree, pins, pin order, outline and V4 to M9 unchanged, 0 cells added,
  removed, moved or resized, 9 nets rerouted.
- 2.1 top release run (`--release`), same clone and layouts: SIGNOFF PASS, 31 checks,
  lock 43 files, frozen 16 of 16, goals 9 of 9, record 16 of 16.
- 2.1 partition (`opu_partition-1ghz-metal`): SIGNOFF OPEN in the call. Every check but the
  frozen one and the five goals that it measures passes (28, lock and record 16 of 16 among
  them, with setup +27.5 ps and hold +8.4 ps, as 2.0); these are open under `tool:` rows,
  because sign-off will not compare a layout with itself (it compares the two DEFs'
  hashes), and the 2.1 partition is the 2.0 partition byte for byte. Tried again with
  sign-off 1.6d before the `r09` call: the same stop; in `r08` the 2.0 database as start was
  refused for its newer schema. Its release run fails on that point alone
  (SIGNOFF FAIL, 28 checks passed, failed only frozen and goals). The 2.1 partition is therefore not signed off by the sign-off
  command under its own name; `make metal-partition-same` stands in, and the same layout is
  signed off as 2.0's partition, the run that the 2.1 top's levels check reads.
- Every final DEF and GDS of 1.0, 1.1, 2.0 and 2.1 in this run is byte-identical to the
  development build's, where `m01` made the 2.1 top, as in `r07` and `r08`.
- The tag `v2.1` marks cd312cc, the commit that this run built and signed off. Later
  commits add only run records, excerpts and documents.

What 2.1 changes against 2.0:

- Record rule. When a step ends with a framing error and a partition armed without a
  committed parameter set, in one partition or in two, the record gives `ERR_PARAM` (5) with
  the fill error bits [23:16] set, where 1.1 and 2.0 give `ERR_FILL` (4). Codes, format,
  accept cycles, latencies and record timing are unchanged, and `RECORD` shows the same
  record. The host rule that holds on every grade (after `ERR_FILL`, read each partition's
  STATUS bit 4 before resending) and the handling of mixed releases are in the interface and
  the integration notes.
- Revision. The head's `CONFIG` reads 1 in [11:8] (0 in 1.1 and 2.0).
- Sources. `metal/rtl.patch` on the 2.0 sources, and `metal/bench.patch` for the bench,
  the model and the unit benches, applied by make in `build/metal/src`.
- Metal change (`m01-metal-eco-2.1`). `make metal` synthesizes the 2.1 top with the 2.0
  settings, finds the six register inputs that differ from 2.0 (bit 0 of the record code in
  the status queue and last record, bit 8 of the head's read data), and proves each against
  the 2.1 synthesis after the edit. The step code's gate `_27157_` takes the parameter net
  on both inputs. Two spare gates of group `g10` (`spare_g10_nor1`, `spare_g10_nand1`, 10.1
  and 11.9 um from the logic they join) and the bit's old inverter form the `CONFIG`
  select. No cell is added, removed, moved or resized, and no spare flop is used.
- Masks. Nine nets were routed again, on M1 to M3, with every other wire held as it was.
  Three of them lose one short M4 segment and two V3 vias each that 2.0 had, so the masks
  that change are M1, V1, M2, V2, M3, V3 and M4; V4 and M5 up are unchanged, as the frozen
  check confirms. The change list is in the hand-off (`changes.csv`).
- Hand-off. Every grade's hand-off now has one SDC for each level, mode and corner, with
  that corner's reference register written in, checked alone against the project's
  constraints (design review MR-05).

### Targets of release 2.1

Measured on the 2.1 layouts of `r09-release-2.1` (byte-identical to `r07` and `r08`); 2.0 from `r06-release-2.0`, equal in `r09`.

| Target | Limit | Measured (2.1) | 2.0 | Run |
| --- | --- | --- | --- | --- |
| `core_clk` period | <= 1.000 ns | 1.000 ns | 1.000 ns | sign-off goals |
| Setup at SS, top (partitions by their views) | >= +11.3 ps (2.0 less 1 ps) | +12.3 ps | +12.3 ps | `opu_cluster-1ghz-metal` |
| Hold, top, every corner | >= +4.3 ps (2.0 less 1 ps) | +5.3 ps at FF | +5.3 ps | `opu_cluster-1ghz-metal` |
| Setup at SS, partition | >= +26.5 ps | +27.5 ps | +27.5 ps | `opu_partition-1ghz-metal` |
| Hold, partition, every corner | >= +7.4 ps | +8.4 ps at FF | +8.4 ps | `opu_partition-1ghz-metal` |
| Cells added, removed, moved, resized, top | 0 | 0, 0, 0, 0 | | sign-off frozen |
| Nets rerouted, top | <= 9 (the ECO's list) | 9, on M1 to M3 | | sign-off frozen |
| Frozen: base layers, placement, clock tree, pins, pin order, outline, V4 to M9, top | unchanged | 0 changes (16 of 16) | | sign-off frozen |
| Partition unchanged | DEF and GDS equal to 2.0's | equal (sign-off's frozen check cannot judge it, see open items) | | `make metal-partition-same` |
| Top port registers from the mean | <= 50 ps | 42.1 ps at SS | 42.1 ps | sign-off clocks |
| Clock insertion and skew, all `core_clk` flops, SS / TT / FF | equal to 2.0's | 428.9 / 350.5 / 310.2 ps, skew 82.8 / 78.1 / 79.5 ps | the same | `make metal-compare` |
| Flat timing, both levels, both modes, SS and FF | within 1 ps of 2.0's | setup +4.7 ps (func SS), hold +2.8 ps (func FF), 0 unconstrained | +5.3, +2.8 | `make metal-compare` |
| Static IR, top and partition share at 1.0 x | <= 1.6%, <= 0.8% | 0.57%, 0.60% | 0.57%, 0.60% | sign-off ir |
| Static IR, flat, 1.25 x peak | <= 3% per rail | VDD 1.28%, VSS 1.45% | the same | `make levels` |
| Peak power, cluster, at TT | | 134.5 mW | 134.5 mW | sign-off power |
| Lane latency, reset, scan shift | as 2.0 | 31 cycles; 0 faults in 1,001,140 checks; 72 of 72 chains, 61,970 flops | the same | own checks |
| Record rows reached by the 2.1 bench | every row | neither 43, framing only 7, parameter only 1, both 2 | | `make bench-metal` |
| Hand-off SDCs, every grade | each alone within 0.1 ps of the project's | 12 of 12 for 1.1, 2.0 and 2.1, 0.000 ps | | `make handoff` |
| Router violations, DRC | 0 | 0 and 0; the 7 windows that hold an edit all drawn; two further draws in `r08` (seeds 2 and 3, evidence, not sign-off) 0, each with all 7 | 0 and 0 | sign-off, `make metal-drc-windows` |


## Release 2.0 (1.0 GHz, 2.1's start)

Release 2.0 is the base of 2.1 and is built and signed off again by `make signoff`, held
to its own record. Its section below is that of its release.

![Routed 2.0 cluster](runs/images/cluster_route_2.0.png)

State from run `r06-release-2.0` (layouts built from a clean clone of b667f18; record of the
2.0 top committed in 6149ef6, which changed no layout input; release runs at 6149ef6):

- From a clean clone of commit b667f18 with an empty build folder, one call of `make -j2
  signoff SIGNOFF_JOBS=10 SIGNOFF_FLAGS_2.0=--record` ended with status 0 after 160 minutes.
  It built 1.0, the 1.1 ECO and 2.0 at both levels, signed off 1.1 (SIGNOFF PASS at
  `opu_partition-eco`, 30 checks, and `opu_cluster-eco`, 31 checks, each held to 1.1's own
  record, 16 of 16), ran every own check of 1.1, signed off both 2.0 levels with `--record`,
  ran every own check of 2.0, and gathered both hand-offs.
- 2.0 partition (`opu_partition-1ghz`): record run SIGNOFF PASS, 28 checks; release run
  (`--release`) SIGNOFF PASS, 29 checks, record 16 of 16.
- 2.0 top (`opu_cluster-1ghz`): record run SIGNOFF PASS, 29 checks; release run
  (`--release`) SIGNOFF PASS, 30 checks, record 16 of 16.
- Own checks on the 2.0 RTL and layouts: all pass, and every bad case is refused, the
  reset check's `unknown_input` included. The clock skew over all `core_clk` flops is
  82.8 ps at SS (limit 100 ps) after the clock ECO of run `s03`.
- The tag `v2.0` marks the commit that completes these records. It differs from b667f18 only
  in run records, documents, the committed sign-off figures and CI's package install, none of
  them a layout input.
- Release 2.0 is signed off by the sign-off command at both levels. What stays open is listed
  under What is open: among it, top hold (+5.3 ps) under its aim of +5.8 ps, and the
  partition's (+8.4 ps) under +10 ps.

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
  one corner a session, put delay cells and SLVT swaps in (`s02`). A scripted clock ECO on
  the routed top, ahead of the hold ECO, moves spare flops that sat alone on late strip
  leaves up their tree and delays the two earliest fill valid flops, which took the skew at
  SS from 111.7 to 82.8 ps; the hold ECO then put 378 delay cells and 9 SLVT swaps in
  (`s03`).

### Targets of release 2.0

| Target | Limit | Measured (2.0) | 1.1 | Run |
| --- | --- | --- | --- | --- |
| `core_clk` period | <= 1.000 ns | 1.000 ns | 1.176 ns | sign-off goals, `r06` |
| Setup at SS, partition, both modes | >= 0 | +27.5 ps | +84.9 ps | `r06` record |
| Hold, partition, every corner | >= 0 (aim +10) | +8.4 ps at FF (aim not reached) | +10.3 ps | `r06` record |
| Setup at SS, top (partitions by their views) | >= 0 | +12.3 ps | +67.5 ps | `r06` record |
| Hold, top, every corner | >= 0 (aim +5.8) | +5.3 ps at FF (aim not reached) | +5.8 ps | `r06` record |
| Top port registers from the mean | <= 50 ps (5% of the period) | 42.1 ps at SS | 41.3 ps (bound 58.8) | sign-off clocks, `r06` |
| Flat timing, both levels, both modes, SS and FF | >= 0, every endpoint timed | setup +5.3 ps (func SS), hold +2.8 ps (func FF and shift FF), 0 unconstrained | setup +42.2, hold +8.6 ps | `make speed-own-checks`, `r06` |
| Clock insertion, cluster port to any flop, SS / TT / FF | <= 600 ps | `core_clk` 428.9 / 350.5 / 310.2 ps, `ring_clk` 249.5 / 197.0 / 169.8 ps | 414.4 / 332.1 / 288.6 ps | `make speed-own-checks`, `r06` |
| Clock skew, all `core_clk` flops, SS / TT / FF | <= 100 ps | 82.8 / 78.1 / 79.5 ps over 59,639 sinks (`ring_clk` 24.7 / 18.4 / 16.9 ps) | 75.5 / 57.4 / 51.4 ps | `make speed-own-checks`, `r06` |
| SLVT share, partition / top / cluster | <= 32% | 9.7 / 4.4 / 9.1% | 3.0 / 2.3 / 3.0% | `make speed-own-checks`, `r06` |
| Partition utilization | 49 to 57% | 54.1%; cell area 5,146 um2 against 4,972 (+3.5%), from synthesis at 1.0 ns (26,160 cells against 25,623), more repair buffers and the 297 spare cells (31,327 placed against 29,402) | 53.2% | `make speed-own-checks`, `r06` |
| Partition die area | <= 20,673 um2 | 20,672 um2 | 20,672 um2 | sign-off goals, `r06` |
| Plain channels | <= 12 um | 10.1 um | 10.1 um | `make speed-own-checks`, `r06` |
| Static IR, partition share at 1.0 x | <= 0.8% | 0.60% (VSS) | 0.66% | sign-off ir, `r06` |
| Static IR, top share at 1.0 x | <= 1.6% | 0.57% (VSS) | 0.54% | sign-off ir, `r06` |
| Static IR, flat, 1.25 x peak, SRAM floor 2.35 mW | <= 3% per rail | VDD 1.28%, VSS 1.45%; SRAMs 29.1% of 134.5 mW | VDD 1.60%, VSS 1.30% | `make speed-own-checks`, `r06` |
| Lane latency, SRAM read to last beat | <= 36 cycles | 31 | 31 | `make lane-latency` on the 2.0 RTL, `r06` |
| Four-state reset | no X after release, idle levels held | 3 of 3 runs, 1,001,140 checks, 0 faults; bad cases `early` and `unknown_input` refused | 0 faults | `make reset-x`, `r06` |
| Scan shift, every chain of both levels | no error | partition 8 of 8 chains, 7,038 flops; cluster 72 of 72 chains, 61,970 flops (spare flops off the chains) | 72 of 72, 61,970 flops | `make scan-shift-cluster`, `r06` |
| Throughput, `lane_row_cycles` | 1,024 | 1,024 | 1,024 | sign-off bench, `r06` |
| Router violations, DRC | 0 | 0 and 0 at both levels (sampled windows) | 0 and 0 | `r06` record |
| Spare cells | about 1% of instances | 297 a partition (27 groups), 242 in the top (22 groups) | none | hand-off list, `r06` |
| Peak power, cluster, at TT | | 134.5 mW (16.14 mW a partition) | 115.8 mW | sign-off power, `r06` |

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

Closed, release 2.1:
- Specification, interface, integration notes and design review of release 2.1, with the
  review findings MR-01 to MR-05 each covered by a test or run.
- The metal-only change on the final 2.0 top (`m01`): every changed register input proved
  against the 2.1 synthesis, no cell added, removed, moved or resized, nine nets routed on
  M1 to M3 with every other wire held, checked by the splice and by sign-off's frozen check.
- One uninterrupted `make -j2 signoff SIGNOFF_JOBS=7` from a clean checkout of cd312cc
  (`r09`, status 0, 4 h 27 min): 1.1 and 2.0 SIGNOFF PASS at both levels against their
  records, the 2.1 top SIGNOFF PASS against its record, every own check of 1.1, 2.0 and 2.1
  passing with its bad cases refused, and 2.1's clock figures equal to 2.0's and flat timing
  within 0.6 ps of them.
- The 2.1 top signed off from a clean checkout: SIGNOFF PASS with `--record` and
  `--release` in `r07`, with `--release` in `r08`, and in `r09` in the make call and with `--release` (31 checks each), on
  layouts byte-identical in all three runs, setup and hold equal to 2.0's.
- The 2.1 bench on the RTL of 2.1, 2.0 and 1.1 and on the 2.1 netlist, with every row of the
  record table reached and the revision read on every grade; its bad cases (2.1 expectations
  on 2.0, and the 2.1 RTL with the 2.0 step code) refused.
- Hand-off SDCs that stand alone for every grade, one for each level, mode and corner, each
  checked alone against the project's constraints, with both bad cases refused.
- CI (`.ci/run`, with the function checks on the 2.1 sources and the 2.1 bench on every
  grade's RTL) passed on a clean clone of 30aef0f with only the system paths and an empty
  HOME in 19 min 39 s, beside the 2.1 own checks (`r08`); before, on c7c0884, in 17 min 41 s.
  CI on main at cd312cc, when it landed, passed in 17 min 22 s.

Open, release 2.1:
- The 2.1 partition's frozen check: sign-off stops with "frozen.start is the final layout
  itself", since the 2.1 partition is the 2.0 partition byte for byte. The check and the
  five goals that only it measures (cells added, removed, moved, resized, nets rerouted) are
  open under `tool:` rows in `signoff/pending`, so that level's verdict is SIGNOFF OPEN and
  its `--release` run cannot pass. `make metal-partition-same` (DEF and GDS equal to 2.0's,
  with a bad case) stands in. Every other check of the 2.1 partition passes.
- The 2.1 top's levels check reads the 2.0 partition's sign-off run (named in its
  configuration since 30aef0f), which judged the same GDS and RTL and passed, and not the
  2.1 partition's, which is OPEN on the frozen check above. The 2.1 top's PASS therefore
  rests on the 2.0 partition's sign-off for the block inside it.
- Three rerouted nets lose one short M4 segment and two V3 vias each, so M4 and V3 change
  too; the frozen layers start at V4. A later pass could keep the wiring of a net whose pins
  did not change.
- Flat timing of 2.1 reads three `func` SS figures 0.6 ps under 2.0's, within the 1 ps
  allowed; the cause (likely the flat check's reference register) was not traced.
- No drawn sign-off mutant touched the changed step code; the precedence mutant is the
  bench's own bad case. The netlist bench runs without cell delays.
- `make signoff` gives the 2.1 partition SIGNOFF OPEN and exits 0 (sign-off's exit for
  OPEN); the release runs are separate commands after it. In `r09` they started 14 minutes
  before the call ended, beside its last own checks.
- Everything listed as open for 2.0 below holds for 2.1, whose base it is: top hold +5.3 ps
  under its +5.8 ps aim, partition hold +8.4 ps under +10 ps, the second write-back entry,
  spare flops off the scan chains, sampled DRC, the abstract SRAM.

Closed, release 2.0:
- Specification, interface, integration notes and design review (`doc/`) of release 2.0,
  with the review findings SG-01 to SG-05 each covered by a test or run.
- The speed patch, cycle-neutral at the ports: the locked bench passes at 1.0 ns in
  sign-off (RTL and gate level on the 2.0 netlists), with coverage and mutants on the 2.0
  source; the bench also passes at 0.9935 ns, off the ring clock's grid (`make
  bench-offgrid`, evidence beside sign-off and not a sign-off run).
- One uninterrupted `make signoff` from a clean checkout (`r06`): 1.0, the 1.1 ECO and 2.0
  built from synthesis, 1.1 signed off unchanged and held to its own record, both 2.0 levels
  given SIGNOFF PASS at 1.0 ns with `--record`, and every own check of both releases run,
  each bad case refused. The 2.0 figures are committed in `runs/signoff.csv`, and both 2.0
  levels pass with `--release` on the same layouts. CI (`.ci/run`) passed on a clean clone
  with only the system paths and an empty HOME in 14 min 38 s (`r06`).
- The own checks on the 2.0 RTL and layouts, as listed in the targets table (`r06`): the
  clock skew over all `core_clk` flops (82.8 ps at SS) after the routed clock ECO of `s03`,
  and the reset check's idle levels, which refuse `unknown_input` on the 2.0 RTL.
- Flat timing times every endpoint in both modes; the clock gates' conditional arcs, which
  had left 65,291 registers untimed in shift in every run before `s03`, are taken off in a
  run-time copy of the libraries, and a bad case with the stock arcs must fail.
- The mutants of 2.0 and 1.1 were compared one by one: the same mutants, with the same
  verdicts, and the same survivors at both levels (`r06`).

Open, release 2.0:
- Top hold is +5.3 ps at FF, above the goal of 0 but under the aim of 1.1's +5.8 ps; the
  clock ECO of `s03` moved the reference register, the hold ECO adds delay only where the
  path's setup at SS keeps 4 ps, and no further hold work was tried. Partition hold is +8.4 ps, under the aim of +10 ps. The top's port registers reach
  42.1 ps of the 50 ps bound.
- The second entry in each write-back slice that the plan named was not made, since it is
  not cycle-neutral; `wb_ready` is closed by layout with a 680 ps budget, and the
  partition's worst setup path starts there (+27.5 ps).
- The flow's detailed-route gate uses 1% of the 1.x period (11.8 ps) for 2.0 too, since its
  script is shared with 1.x; 1% of 1.0 ns would be 10.0 ps.
- The flat timing figures of runs before `s03` (`r03` to `r05`) left the registers behind
  clock gates untimed in shift; their `func` figures stand.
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
  clean checkouts of `r05` and `r06`, the release bars passing again in `r06`.
- Flat timing, clock tree at every corner, flat IR, scan shift through all 72 chains, lane
  latency, four-state reset, the floorplan targets and the hand-off LEF's pins, on the ECO's
  RTL and layouts, by the project's own scripts, each seen to fail on a bad input (again in
  `r05` and `r06`, with the same figures).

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
  and 95% (top), with the same survivors as 1.1 (`r06`).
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
| `make ci` | The test command: model tests of 1.0, 1.1 and 2.1, function checks with mutants at both levels on the 2.1 source, the 2.1 bench on the RTL of every grade, lock and design of every configuration, the 2.0 partition flow through placement with its gate, floorplan and scan check, equivalence, early sign-off, each also refusing its bad case |
| `make partition`, `make cluster` | 1.0 partition and top from RTL to GDS and views (the 1.1 ECO's start) |
| `make eco` | Release 1.1: the patched sources, their synthesis, the ECO stage on the 1.0 partition, its fill, GDS and views, and the top's GDS and views with them |
| `make speed` | Release 2.0: the 2.0 sources (`speed/rtl.patch` on the 1.1 sources) and both levels from synthesis to GDS and views, with pictures |
| `make metal` | Release 2.1: the 2.1 sources, their synthesis, the metal-only ECO on the final 2.0 top with its proof, the routing of its nets with every other wire held, and the 2.1 database, views and GDS |
| `make handoff` | Each grade's GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and one SDC for each level, mode and corner, checked alone, in `build/handoff/1.1`, `2.0` and `2.1` (with `spare_cells.csv`, and `changes.csv` for 2.1), after the LEF pin check |
| `make signoff` | 1.0, the 1.1 ECO, 2.0 and 2.1, then the sign-off command and own checks of each grade, two steps side by side under `make -j2`, and 2.1's clock and flat timing against 2.0's; `SIGNOFF_FLAGS`, `SIGNOFF_FLAGS_1.1`, `SIGNOFF_FLAGS_2.0` and `SIGNOFF_FLAGS_2.1` pass `--record` or `--release` through (`make signoff-1.0` for release 1.0) |
| `make signoff-metal`, `make metal-own-checks` | The 2.1 sign-off of both levels and the own checks on the 2.1 layouts |
| `make bench-metal-releases`, `make bench-metal-gate` | The 2.1 bench on the RTL of 2.1, 2.0 and 1.1, and on the 2.1 netlist |
| `make signoff-1ghz`, `make speed-own-checks` | The 2.0 sign-off of both levels and the own checks on the 2.0 layouts |
| `make bench-offgrid` | The locked bench at a core period of 0.9935 ns, off the ring clock's grid (evidence beside sign-off) |
| `make release-pictures-2.0` | The committed 2.0 pictures in `runs/images` |

`make -j2 signoff SIGNOFF_JOBS=7` ran 4 h 27 min on 15 cores in `r09`, and its build folder
took 40 GB (50 GB in `r08` with two further DRC draws); give it 50 GB of free disk and about
30 GB of free memory, and start nothing else heavy beside it (the clean-checkout runs
`r07` and `r08` were stopped by work started beside them).

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog of release 1.0, one module per file |
| `eco/` | Release 1.1 as patches of the RTL, and of the bench and models |
| `speed/` | Release 2.0's patch of the 1.1 RTL for speed |
| `metal/` | Release 2.1's patches of the 2.0 RTL, and of the bench and models |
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
