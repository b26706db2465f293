# Tupira-OPU

Tupira-OPU is the near-bank AdamW update cluster of an HBM4 training-PIM base die: eight
copies of one hardened partition (`opu_partition`) under a shared top (`opu_cluster`), in
ASAP7. Each partition stages DRAM row bursts of weight, gradient and both moments in eight
256x64 SRAMs, runs them through a pipelined AdamW lane with BF16 multiplies, FP32 adds and
stochastic rounding, and streams the results back. The top decodes the PIM controller's
commands, derives the bias-corrected learning rate and carries the parameter set to the
partitions over a register ring.

![Routed cluster, release 2.2](runs/images/cluster_route_2.2.png)

The project has two products, both laid out from synthesis by make from this repository:

- **Release 2.2**, 1.0 GHz: the function of release 2.1 with seven mends, built with the 2.0
  stages, hooks and constraints.
- **Release 1.2**, 850 MHz: the function of release 1.1 with the same mends, built with the
  1.0 stages and constraints.

The mends (interface, specification, design review rows FX-01 to FX-07):

- The drain of an aborted row set keeps STATUS busy high, so a commit waits for it and an arm
  during it gives `param_error`. The drain ends at the 256th counted beat, at a beat of another
  row, or at a beat that starts the aborted row again, which waits for the next arm. Beats that
  continue the aborted row set are dropped without a framing error. The step record does not
  wait for a drain, and no beat of an aborted row set is written back.
- During a drain the port takes only beats of the aborted row that it has seen waiting, at
  most one every two cycles, and a beat of another row clears the count of beats that the
  aborted row set owes, so it waits for the row compare like any first beat.
- Each commit samples the shadow registers into a held set at once; the working registers take
  the held set once the partition is idle.
- The broadcast's values are copies that no reset clears, so a core reset during a broadcast
  leaves every shadow register at its earlier value or a word that reached it.
- `RECORD` reads 0 after a ring reset until the next record, also where the last record waited
  behind an earlier record's hand-over to the head.

The RTL mends are patches on the 1.1 and 2.1 sources (`fix/rtl_1.1.patch`, `fix/rtl.patch`),
followed in both products by `fix/rtl_record_drain.patch` (FX-06, FX-07). The bench's seven new
tests, written from the interface, are in `fix/bench.patch`: each fails on the 1.1 and 2.1 RTL,
and the two of FX-06 and FX-07 also fail on the 1.2 and 2.2 RTL without the last patch.

## State

Both products were laid out again from synthesis in run `r12-record-drain-1.2-2.2` with the
mends of FX-06 and FX-07 (layout inputs of commit 7ae980a). On those layouts both partitions
passed the release bars (SIGNOFF PASS with `--release`, 29 checks each, record 16 of 16:
setup +21.8 ps and hold +6.8 ps at 2.2, +81.5 ps and +11.7 ps at 1.2). The tops' sign-off runs
and the own checks of `r12` were still running when this line was written; until the tables
below are replaced, their figures are those of `r10`, on the layouts before the mends.

Figures are from run `r10-release-1.2-2.2` on the development build made from the layout
inputs of commit 5c5e68a, unless another run is named.
Run `r11-release-bars-1.2-2.2` built both products again from a clean checkout: its four
final DEF and GDS files are byte for byte those of the development build. The closure of both
tops is in run record `f01-layout-1.2-2.2`.

- Sign-off: SIGNOFF PASS with `--record` at all four levels in `r10`, `opu_partition-1ghz-fix`
  and `opu_partition-fix` (28 checks each), `opu_cluster-1ghz-fix` and `opu_cluster-fix` (29
  checks each).
- Release bars (`r11`): both partitions SIGNOFF PASS with `--release` (29 checks each, record
  16 of 16) inside `make -j2 signoff` from a clean checkout of 7de5c5b; both tops SIGNOFF PASS
  with `--release` (30 checks each, record 16 of 16) on the development build, with the bench
  of 7dcebc0.
  In that `make signoff` each top's release run had passed 25 checks and failed none at the
  last look before landing; mutants, DRC, levels, goals and record had not finished there, and
  the own checks had not started.
- Own checks: every check of `make fix-own-checks` (2.2) and `make fix-1.1-own-checks` (1.2)
  passed in `r10`, and every bad case was refused.
- Bench (dcbd809, 3364bad): the three mutants that survived in the mended code are caught at
  both tops (`r11`).

### Targets of release 2.2 (1.0 GHz)

| Target | Limit | Measured (2.2) | 2.1 | Run |
| --- | --- | --- | --- | --- |
| `core_clk` period | <= 1.000 ns | 1.000 ns | 1.000 ns | sign-off goals |
| Setup at SS, partition, both modes | >= 0 | +34.6 ps | +27.5 ps | `opu_partition-1ghz-fix` |
| Hold, partition, every corner | >= 0 (aim +10) | +6.5 ps at FF | +8.4 ps | `opu_partition-1ghz-fix` |
| Setup at SS, top (partitions by their views) | >= 0 | +18.9 ps | +12.3 ps | `opu_cluster-1ghz-fix` |
| Hold, top, every corner | >= 0 (aim +5.8) | +7.0 ps at FF | +5.3 ps | `opu_cluster-1ghz-fix` |
| Top port registers from the mean | <= 50 ps (5% of the period) | 30.0 ps at SS | 42.1 ps | sign-off clocks |
| Flat timing, both levels, both modes, SS and FF | >= 0, every endpoint timed | setup +16.9 ps (func SS), hold +8.0 ps (func FF), 0 unconstrained | +4.7 ps, +2.8 ps | `make fix-own-checks` |
| Clock insertion, cluster port to any flop, SS / TT / FF | <= 600 ps | `core_clk` 410.6 / 327.3 / 283.9 ps, `ring_clk` 256.1 / 202.3 / 174.3 ps | 428.9 ps at SS | `make fix-own-checks` |
| Clock skew, all 61,135 `core_clk` sinks, SS / TT / FF | <= 100 ps | 65.8 / 48.0 / 42.6 ps | 82.8 / 78.1 / 79.5 ps | `make fix-own-checks` |
| SLVT share, partition / top / cluster | <= 32% | 5.7 / 2.2 / 5.3% | 9.7 / 4.4 / 9.1% | `make fix-own-checks` |
| Partition utilization | 49 to 57% | 54.7% | 54.1% | `make fix-own-checks` |
| Plain channels | <= 12 um | 10.1 um | 10.1 um | `make fix-own-checks` |
| Static IR, flat, 1.25 x peak | <= 3% per rail | VDD 1.42%, VSS 1.38%; SRAMs 28.9% of 135.4 mW | VDD 1.28%, VSS 1.45% | `make fix-own-checks` |
| Lane latency, SRAM read to last beat | <= 36 cycles | 31 | 31 | `make fix-own-checks` |
| Four-state reset | no X after release, idle levels held | 0 faults in 1,001,140 checks, bad cases refused | the same | `make fix-own-checks` |
| Scan shift, every chain of both levels | no error | 8 of 8 partition chains (7,194 flops), 72 of 72 cluster chains (63,442 flops) | 72 of 72, 61,970 flops | `make fix-own-checks` |
| Hand-off SDCs | each alone within 0.1 ps of the project's | 12 of 12, 0.000 ps | the same | `make fix-own-checks` |
| Router violations, DRC | 0 | 0 and 0 at both levels (sampled windows) | 0 and 0 | sign-off routing, drc |
| Peak power, cluster, at TT | | 135.4 mW (16.30 mW a partition) | 134.5 mW | sign-off power |

### Targets of release 1.2 (850 MHz)

| Target | Limit | Measured (1.2) | 1.1 | Run |
| --- | --- | --- | --- | --- |
| `core_clk` period | <= 1.176 ns | 1.176 ns | 1.176 ns | sign-off goals |
| Setup at SS, partition, both modes | >= 0 | +69.8 ps | +84.9 ps | `opu_partition-fix` |
| Hold, partition, every corner | >= 0 (aim +10) | +8.5 ps at FF | +10.3 ps | `opu_partition-fix` |
| Setup at SS, top (partitions by their views) | >= 0 | +60.0 ps | +67.5 ps | `opu_cluster-fix` |
| Hold, top, every corner | >= 0 (aim +10) | +6.4 ps at FF | +5.8 ps | `opu_cluster-fix` |
| Top port registers from the mean | <= 58.8 ps (5% of the period) | 49.3 ps at SS | 41.3 ps | sign-off clocks |
| Flat timing, both levels, both modes, SS and FF | >= 0, every endpoint timed | setup +56.2 ps (func SS), hold +7.9 ps (shift FF), 0 unconstrained | +42.2 ps, +8.6 ps | `make fix-1.1-own-checks` |
| Clock insertion, cluster port to any flop, SS / TT / FF | <= 600 ps | `core_clk` 434.3 / 347.8 / 301.3 ps, `ring_clk` 253.2 / 200.4 / 173.4 ps | 414.4 ps at SS | `make fix-1.1-own-checks` |
| Clock skew, all 60,924 `core_clk` sinks, SS / TT / FF | <= 100 ps | 99.6 / 75.9 / 66.6 ps | 75.5 / 57.4 / 51.4 ps | `make fix-1.1-own-checks` |
| SLVT share, partition / top / cluster | <= 32% | 4.0 / 1.9 / 3.8% | 3.0 / 2.3 / 3.0% | `make fix-1.1-own-checks` |
| Partition utilization | 49 to 57% | 53.6% | 53.2% | `make fix-1.1-own-checks` |
| Plain channels | <= 12 um | 10.1 um | 10.1 um | `make fix-1.1-own-checks` |
| Static IR, flat, 1.25 x peak | <= 3% per rail | VDD 1.24%, VSS 1.28%; SRAMs 30.5% of the power | VDD 1.60%, VSS 1.30% | `make fix-1.1-own-checks` |
| Lane latency, SRAM read to last beat | <= 36 cycles | 31 | 31 | `make fix-1.1-own-checks` |
| Four-state reset | no X after release, idle levels held | 0 faults in 1,001,140 checks, bad cases refused | 0 faults | `make fix-1.1-own-checks` |
| Scan shift, every chain of both levels | no error | 8 of 8 partition chains (7,194 flops), 72 of 72 cluster chains (63,442 flops) | 72 of 72, 61,970 flops | `make fix-1.1-own-checks` |
| Hand-off SDCs | each alone within 0.1 ps of the project's | 12 of 12, 0.000 ps | the same | `make fix-1.1-own-checks` |
| Router violations, DRC | 0 | 0 and 0 at both levels (sampled windows) | 0 and 0 | sign-off routing, drc |
| Peak power, cluster, at TT | | 115.5 mW (13.93 mW a partition) | 115.8 mW | sign-off power |

Size. The requirements estimate about 223,000 instances for the cluster. Synthesis gives
26,581 cells a partition and 18,133 in the top of 2.2, 230,781 in all, and the placed 2.2
cluster holds 282,955 instances, taps and spare cells included (`make fix-own-checks`). For
1.2: 25,969 a partition and 18,280 in the top, 264,761 placed instances.

## Layout of the products

- Partitions: the 1.0 (1.2) and 2.0 (2.2) stages unchanged, with the outlines, SRAM places,
  pins, grids and spare cells of those releases.
- Tops, both grades: a net from the reset pipeline no longer ties a cell to the spine's region;
  the strip and spine taps of `core_clk` stand later than the partitions' mean (25 ps at 1.2,
  15 ps at 2.2, `CLUSTER_TAP_LAG`), so that the port budgets' reference moves away from the
  early fill port registers; the routed top gets the hold ECO of 2.0 and a removal ECO on the
  reset synchronizers' clears in shift.
- 2.2 top only: a write-back slice whose clock gate gets a branch of its own is delayed to the
  bus slices' mean, as its valid and taken flops are; a net that a reset port drives through
  buffers and inverters ties no cell to the spine, so the fill ready gates stand in their
  strips.

## Earlier releases

Releases 1.0, 1.1, 2.0 and 2.1 are superseded by 1.2 and 2.2. Their sources, patches, ECO and
metal-change scripts, make targets and sign-off configurations stay in the tree, outside
`make signoff` and CI, and build and sign off as released at their tags. From commit 81b9343 on,
the top stages that they share with 1.2 and 2.2 changed, so a build of an earlier grade at a
later commit is not its released layout.

| Release | Tag | Made by | Signed off in |
| --- | --- | --- | --- |
| 2.1, 1.0 GHz | `v2.1` (cd312cc) | `make metal`: a metal-only change of the step record on the final 2.0 top | `r07` to `r09`; the 2.1 partition stayed SIGNOFF OPEN under `tool:` rows of its frozen check |
| 2.0, 1.0 GHz | `v2.0` (8fbc0f9) | `make speed`: the 1.1 function from synthesis at 1.0 ns | `r06`, again in `r09` |
| 1.1, 850 MHz | `v1.1` (bbd41a9) | `make eco`: the gradient guard as an ECO on the 1.0 databases | `r04`, again in `r05` to `r09` |
| 1.0, 850 MHz | `v1.0` (865f098) | `make partition cluster` | `r03` |

Releases 1.1, 2.0 and 2.1 carry the faults that 1.2 and 2.2 mend; the interface lists what they
do differently (section Releases 1.1, 2.0 and 2.1). Their figures and open points are in their
run records and in the README at their tags.

## What is closed and what is open

Closed:
- The five faults of 1.1 and 2.1 (design review FX-01 to FX-05) mended in 1.2 and 2.2, as
  patches on the 1.1 and 2.1 sources; interface, integration notes and specification state
  the mended rules and twelve points where the interface was false or silent.
- The 2.2 bench: each of the five tests of the mended rules fails on the 1.1 and 2.1 RTL and
  passes on the 1.2 and 2.2 RTL, in twelve runs with every row of the record table reached
  (`make bench-fix-releases`, in CI). The drain, cut-row and held-commit cases run in all
  eight partitions at once, and the cut-row case in four rounds, so that each partition cuts
  each operand.
- The three mutants of `r10` that survived in the mended code (`u_part2`, `u_part3`,
  `u_part7`) are caught at both tops by that bench (`r11`).
- The crossing waivers of the parameter set, the broadcast and the last record, rewritten for
  the mended RTL and passing the crossing checks of all four levels; the older configurations
  keep their reasons, with a note where those fail.
- Both products laid out anew from synthesis and signed off with `--record` in `r10`:
  SIGNOFF PASS at all four levels, setup at SS +34.6 and +18.9 ps (2.2 partition and top),
  +69.8 and +60.0 ps (1.2), hold +6.5, +7.0, +8.5 and +6.4 ps.
- Every own check of both releases passing, each bad case refused (`r10`).
- The release bars at all four levels (`r11`): partitions inside `make signoff` from a clean
  checkout, tops on the development build, whose layouts that checkout reproduced byte for
  byte.
- CI (`.ci/run`) passed on a clean clone of 14b0f7a with only the system paths and an empty
  HOME in 57 min (3,415 s), beside the sign-off runs of `r11`.

Open:
- One uninterrupted `make signoff` from a clean checkout: the call of `r11` (7de5c5b) passed
  both partitions' release runs, but its tops' runs were still going when the session ended,
  so its own checks never started. The partitions' runs took about 140 minutes each at
  `-j 4`, against about 30 at `-j 7` in `r10`, with the other runs of `r11` and CI beside
  them.
- Not run with the bench of 3364bad, the last: the gate-level simulations (gatesim) at all
  four levels, the sign-off bench checks at the tops and at the 1.2 partition, and the tops'
  mutants (run with the bench of dcbd809, which differs only in the edge-value step). CI runs
  its bench, coverage and mutants at both 2.2 levels, and `make bench-fix-releases` runs it on
  the RTL of all four releases in the simulator. The 2.2 partition's sign-off bench check with
  it passed (16 of 16 items, `r11`).
- Mutants that survive at both tops (`r11`, bench of dcbd809): one, the write-back packer's
  slot clock gate enable with its element term stuck at 1 (`u_part6`, also a survivor in
  `r10`). By reading of the credit loop and a scratch stress of partition 6's write-back, no
  input at the ports can show it, but no proof was run. At both partitions (`r11`, bench of
  7de5c5b): three. The one in `stochastic_round` (an infinite first moment rounded as NaN) is
  answered by an edge-value step in 3364bad, which fails on a scratch copy of the RTL with
  that mutant; the sign-off mutant check with that bench did not finish in the session. The
  other two are in `bf16_mul` (the high exponent's underflow compare) and `rsqrt_seed` (the
  half value's flush at exponent 1). Each turns a flushed zero into a subnormal of the same
  sign, and its only consumer (`fp32_add`, `bf16_mul_round`) reads a subnormal operand as
  zero of its sign, so by reading neither can reach an output; no proof was run.
- Bench weaknesses: commit_held and the edge-value step with c1 = -1 rely on the head
  placing its broadcast words in the ring gaps that the bench leaves, and fail, not pass, if
  that timing moves; short_abort's branch for a `param_error` after the cut is never taken on
  the 1.2 and 2.2 RTL.
- The 1.2 top's `core_clk` skew is 99.6 ps at SS, 0.4 ps under the 100 ps limit: its strip
  and spine taps stand 25 ps late for the fill inputs' hold, and the write-back slices are the
  latest sinks.
- Hold aims: partition hold +6.5 ps (2.2) and +8.5 ps (1.2) under the aim of +10 ps; top hold
  +7.0 ps (2.2; aim +5.8, met) and +6.4 ps (1.2; aim +10, not reached).
- The flat timing check changed in this release to read the hand-off's SDC of each corner,
  whose port budgets count from the top's reference register, after it read -9.6 ps on the 2.2
  layout with the flat mean as reference (`f01`).
- No register tells 1.2 from 1.1 or 2.2 from 2.1: the head's revision field is unchanged.
- The earlier grades' targets stay in the tree; since 81b9343 their shared top stages
  changed, so they build their released layouts only at their tags.
- From earlier releases: the second write-back entry was not made; spare flops stay off the
  scan chains; DRC runs on sampled windows (396 of 1,980 at the top, 47 of 231 at the
  partition, one draw); the SRAM is an abstract with a typical-only timing view, so paths and
  power through it are estimates; power comes from a simulation without cell delays.

## Use

The project needs the `signoff` command (the project's sign-off), the open tools of the
chip machine (Verilator, Yosys, OpenROAD, KLayout) and the synthesis, layout, simulation
and equivalence tools described in [tools/README.rst](tools/README.rst).

| Command | What it does |
| --- | --- |
| `make ci` | The test command: model tests of 1.2 and 2.2, the design descriptions against their generator, function checks with coverage and mutants on the 2.2 source, lock and design of 1.2, the 2.2 bench on the 2.2 and 1.2 RTL and on the 1.1 and 2.1 RTL as bad cases, the 2.2 partition through placement with its gate, floorplan and scan check and equivalence, early sign-off, each also refusing its bad case |
| `make fix`, `make fix-1.1` | Release 2.2 and release 1.2, each from its patched sources to GDS and views at both levels |
| `make signoff` | 1.2 and 2.2, then the sign-off command at their four levels (two runs side by side under `make -j2`) and their own checks one grade at a time; `SIGNOFF_FLAGS_1.2` and `SIGNOFF_FLAGS_2.2` pass `--record` or `--release` through |
| `make fix-own-checks`, `make fix-1.1-own-checks` | The own checks of 2.2 and 1.2: lane latency, four-state reset, scan shift, hand-off, flat timing, clock tree, targets, flat IR, each with its bad case |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and one SDC for each level, mode and corner, checked alone, in `build/handoff/1.2` and `build/handoff/2.2` |
| `make bench-fix-releases` | The 2.2 bench on the RTL of 2.2 and 1.2, and its bad cases on 2.1 and 1.1 |
| `make release-pictures-fix` | The committed pictures of the routed tops in `runs/images` |

A sign-off run of a top takes about an hour at `-j 4` to `-j 7`; the routing check of a top
needs about 9 GB for each parallel job, and in `r10` one ran out of memory beside the other
top's run and the own checks.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog of release 1.0, one module per file |
| `eco/` | Release 1.1 as patches of the RTL, and of the bench and models |
| `speed/` | Release 2.0's patch of the 1.1 RTL for speed |
| `metal/` | Release 2.1's patches of the 2.0 RTL, and of the bench and models |
| `fix/` | Releases 1.2 and 2.2: the mends as patches of the 1.1 and 2.1 RTL, and of the 2.1 bench |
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
