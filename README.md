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

Figures are from runs `r12-record-drain-1.2-2.2` and `r13-tops-1.2-2.2` on the development
build made from the layout inputs of commit e1a902f, which later commits leave unchanged. The
partitions and the 2.2 top are the layouts of `r12` (layout inputs of 7ae980a, which e1a902f
leaves unchanged for them); the 1.2 top was laid out again in `r13` from its clock tree on,
with its strip and spine taps 23 ps after the partitions' mean in place of 25. From `r12`:
the partitions' sign-off and the own checks of 2.2 but flat IR. From `r13`: the tops'
sign-off, the own checks of 1.2, and flat IR of both grades. Run `r14-clean-signoff-1.2-2.2`
built the four layouts again on a new machine, in the development tree and in a clean clone of
c749f5b, byte for byte the same in both, and gave the same figures for every sign-off and own
check; its `make signoff` of that clone ran to its end with exit status 0, in 6 h 06 min.
Run `r15-clean-signoff-08a6d83` ran `make signoff` on a clean clone of 08a6d83: the same
layouts byte for byte, the same figures, exit status 0 in 5 h 26 min.

- Sign-off, partitions: SIGNOFF PASS with `--release` at `opu_partition-1ghz-fix` and
  `opu_partition-fix` (29 checks each, record 16 of 16), in `r12`.
- Sign-off, tops: SIGNOFF PASS with `--release` at `opu_cluster-1ghz-fix` and `opu_cluster-fix`
  (30 checks each, record 16 of 16), after runs with `--record` of the checks that give the
  recorded figures (`r13`). In `r14`, `make signoff` on a clean clone of c749f5b gave SIGNOFF
  PASS at all four levels again (no flags), with the same figures, and then passed every own
  check of both grades.
- Own checks: every check of `make fix-1.1-own-checks` ran on the `r13` 1.2 layout, and every
  check of `make fix-own-checks` on the 2.2 layouts in `r12` with its flat IR in `r13`. All
  passed, each with its bad cases refused. In `r12` and `r13` flat timing, the clock tree and
  targets read the top's DEF with the 1.0 partition's abstract and SS view; from 0e117c6 each
  grade reads its own, and in `r14` every own check of both grades passed again with the same
  figures. Each bad case now prints one line, `bad case NAME: refused as required`, and holds
  only where the check refuses it for its own reason (`scripts/bad_case.sh`).
- Bench: `make bench-fix-releases`, `bench-fix-before` and `bench-fix-1.2-before` pass (19 of
  19 tests on the mended RTL; the two new tests fail on the RTL without their patch).
- CI (`.ci/run`) passed on a clean clone of 315f2b5 in 89 min, beside the clean sign-off,
  with 19 of 19 tests on the mended RTL (`r14`).
- Tags: `v1.2` and `v2.2` mark the commit that adds this line; later commits change no
  layout input, RTL or bench.

### Targets of release 2.2 (1.0 GHz)

| Target | Limit | Measured (2.2) | 2.1 | Run |
| --- | --- | --- | --- | --- |
| `core_clk` period | <= 1.000 ns | 1.000 ns | 1.000 ns | sign-off goals |
| Setup at SS, partition, both modes | >= 0 | +21.8 ps | +27.5 ps | `opu_partition-1ghz-fix` |
| Hold, partition, every corner | >= 0 (aim +10) | +6.8 ps at FF | +8.4 ps | `opu_partition-1ghz-fix` |
| Setup at SS, top (partitions by their views) | >= 0 | +5.2 ps | +12.3 ps | `opu_cluster-1ghz-fix` |
| Hold, top, every corner | >= 0 (aim +5.8) | +8.5 ps at FF | +5.3 ps | `opu_cluster-1ghz-fix` |
| Top port registers from the mean | <= 50 ps (5% of the period) | 30.5 ps at SS | 42.1 ps | sign-off clocks |
| Flat timing, both levels, both modes, SS and FF | >= 0, every endpoint timed | setup +6.5 ps (func SS), hold +7.1 ps (shift FF), 0 unconstrained | +4.7 ps, +2.8 ps | `make fix-own-checks` |
| Clock insertion, cluster port to any flop, SS / TT / FF | <= 600 ps | `core_clk` 419.9 / 330.4 / 286.0 ps, `ring_clk` 275.1 / 211.7 / 180.5 ps | 428.9 ps at SS | `make fix-own-checks` |
| Clock skew, all 61,126 `core_clk` sinks, SS / TT / FF | <= 100 ps | 70.1 / 45.6 / 39.0 ps | 82.8 / 78.1 / 79.5 ps | `make fix-own-checks` |
| SLVT share, partition / top / cluster | <= 32% | 5.1 / 2.3 / 4.8% | 9.7 / 4.4 / 9.1% | `make fix-own-checks` |
| Partition utilization | 49 to 57% | 54.5% | 54.1% | `make fix-own-checks` |
| Plain channels | <= 12 um | 10.1 um | 10.1 um | `make fix-own-checks` |
| Static IR, flat, 1.25 x peak | <= 3% per rail | VDD 1.24%, VSS 1.39%; SRAMs 29.1% of the power | VDD 1.28%, VSS 1.45% | the flat IR of `make fix-own-checks`, run alone in `r13` |
| Lane latency, SRAM read to last beat | <= 36 cycles | 31 | 31 | `make fix-own-checks` |
| Four-state reset | no X after release, idle levels held | 0 faults in 1,001,140 checks, bad cases refused | the same | `make fix-own-checks` |
| Scan shift, every chain of both levels | no error | 8 of 8 partition chains (7,194 flops), 72 of 72 cluster chains (63,443 flops) | 72 of 72, 61,970 flops | `make fix-own-checks` |
| Hand-off SDCs | each alone within 0.1 ps of the project's | 12 of 12, 0.000 ps | the same | `make fix-own-checks` |
| Router violations, DRC | 0 | 0 and 0 at both levels (sampled windows: 396 of 1,980 at the top) | 0 and 0 | sign-off routing, drc |
| Peak power, cluster, at TT | | 134.6 mW (16.20 mW a partition) | 134.5 mW | sign-off power |

### Targets of release 1.2 (850 MHz)

| Target | Limit | Measured (1.2) | 1.1 | Run |
| --- | --- | --- | --- | --- |
| `core_clk` period | <= 1.176 ns | 1.176 ns | 1.176 ns | sign-off goals |
| Setup at SS, partition, both modes | >= 0 | +81.5 ps | +84.9 ps | `opu_partition-fix` |
| Hold, partition, every corner | >= 0 (aim +10) | +11.7 ps at FF | +10.3 ps | `opu_partition-fix` |
| Setup at SS, top (partitions by their views) | >= 0 | +86.6 ps | +67.5 ps | `opu_cluster-fix` |
| Hold, top, every corner | >= 0 (aim +10) | +4.0 ps at FF (aim not met) | +5.8 ps | `opu_cluster-fix` |
| Top port registers from the mean | <= 58.8 ps (5% of the period) | 53.1 ps at SS | 41.3 ps | sign-off clocks |
| Flat timing, both levels, both modes, SS and FF | >= 0, every endpoint timed | setup +79.6 ps (func SS), hold +7.0 ps (func FF), 0 unconstrained | +42.2 ps, +8.6 ps | `make fix-1.1-own-checks` |
| Clock insertion, cluster port to any flop, SS / TT / FF | <= 600 ps | `core_clk` 452.6 / 357.9 / 306.2 ps, `ring_clk` 266.0 / 210.9 / 182.1 ps | 414.4 ps at SS | `make fix-1.1-own-checks` |
| Clock skew, all 60,925 `core_clk` sinks, SS / TT / FF | <= 100 ps | 97.7 / 73.8 / 63.0 ps (100.1 ps at SS in `r12`) | 75.5 / 57.4 / 51.4 ps | `make fix-1.1-own-checks` |
| SLVT share, partition / top / cluster | <= 32% | 3.1 / 3.1 / 3.1% | 3.0 / 2.3 / 3.0% | `make fix-1.1-own-checks` |
| Partition utilization | 49 to 57% | 53.6% | 53.2% | `make fix-1.1-own-checks` |
| Plain channels | <= 12 um | 10.1 um | 10.1 um | `make fix-1.1-own-checks` |
| Static IR, flat, 1.25 x peak | <= 3% per rail | VDD 1.60%, VSS 1.20%; SRAMs 30.6% of the power | VDD 1.60%, VSS 1.30% | the flat IR of `make fix-1.1-own-checks`, run alone in `r13` |
| Lane latency, SRAM read to last beat | <= 36 cycles | 31 | 31 | `make fix-1.1-own-checks` |
| Four-state reset | no X after release, idle levels held | 0 faults in 1,001,140 checks, bad cases refused | 0 faults | `make fix-1.1-own-checks` |
| Scan shift, every chain of both levels | no error | 8 of 8 partition chains (7,194 flops), 72 of 72 cluster chains (63,443 flops) | 72 of 72, 61,970 flops | `make fix-1.1-own-checks` |
| Hand-off SDCs | each alone within 0.1 ps of the project's | 12 of 12, 0.000 ps | the same | `make fix-1.1-own-checks` |
| Router violations, DRC | 0 | 0 and 0 at both levels (sampled windows: 396 of 1,980 at the top) | 0 and 0 | sign-off routing, drc |
| Peak power, cluster, at TT | | 115.2 mW (13.89 mW a partition) | 115.8 mW | sign-off power |

Size. The requirements estimate about 223,000 instances for the cluster. Synthesis gives
26,714 cells a partition of 2.2, and the placed 2.2 cluster holds 281,424 instances, taps and
spare cells included (`make fix-own-checks`). For 1.2: 25,987 a partition and 18,078 in the
top, 262,969 placed instances (`r13`).

## Layout of the products

- Partitions: the 1.0 (1.2) and 2.0 (2.2) stages unchanged, with the outlines, SRAM places,
  pins, grids and spare cells of those releases.
- Tops, both grades: a net from the reset pipeline no longer ties a cell to the spine's region;
  the strip and spine taps of `core_clk` stand later than the partitions' mean (23 ps at 1.2,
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
- The seven faults of design review FX-01 to FX-07 mended in 1.2 and 2.2: FX-01 to FX-05 as
  patches on the 1.1 and 2.1 sources, FX-06 and FX-07 as one further patch on both. The
  interface, integration notes and specification state the mended rules.
- The 2.2 bench: each of the seven tests of the mended rules fails on the 1.1 and 2.1 RTL, the
  two of FX-06 and FX-07 also fail on the 1.2 and 2.2 RTL without their patch, and all pass on
  the mended RTL in twelve runs with every row of the record table reached (`make
  bench-fix-releases`, `make bench-fix-before`, `make bench-fix-1.2-before`, all in CI).
- The crossing waivers of the parameter set, the broadcast and the last record, passing the
  crossing checks of all four levels.
- Both products laid out anew from synthesis on the mended RTL (`r12`), the 2.2 top after a
  floorplan hook no longer left the fill ready gates in the spine.
- All four levels signed off with the release bars on these layouts: the partitions in
  `r12`, the tops in `r13` (SIGNOFF PASS, 30 checks each).
- The 1.2 top's `core_clk` skew at SS: 97.7 ps with its taps 23 ps after the partitions' mean
  (`r13`), where it was 100.1 ps with 25 ps in `r12`.
- Every own check of both releases on these layouts, each bad case refused, all passing;
  flat IR of both grades from the tops' sign-off power (`r13`). Flat IR now fails without
  that power, where it had taken the planned power and passed (found in `r13`).
- CI (`.ci/run`) passed on clean clones of 7102a98 (77 min, beside the tops' release runs) and
  of 913835d (73 min), with only the system paths and an empty HOME (`r13`).
- `make signoff` from a clean checkout, uninterrupted: the four layouts, the four sign-off runs
  (SIGNOFF PASS) and every own check of both grades, exit status 0, on c749f5b (`r14`, 6 h 06
  min) and on 08a6d83 (`r15`, 5 h 26 min, `make -j2 signoff SIGNOFF_JOBS=7`). Later commits
  change only documents.

Open:
- Mutants: at both partitions (`r12`) two survive, in `bf16_mul` (the high exponent's
  underflow compare) and `rsqrt_seed` (the half value's flush at exponent 1). Each turns a
  flushed zero into a subnormal of the same sign, and its only consumer (`fp32_add`,
  `bf16_mul_round`) reads a subnormal operand as zero of its sign, so by reading neither can
  reach an output; no proof was run. At both tops (`r11`, and again in `r13`) one survives,
  number 90, the write-back packer's slot clock gate enable (`u_part6`), argued unobservable
  from the credit loop without a proof.
- Bench weaknesses: commit_held and the edge-value step with c1 = -1 rely on the head
  placing its broadcast words in the ring gaps that the bench leaves, and fail, not pass, if
  that timing moves; short_abort's branch for a `param_error` after the cut is never taken on
  the 1.2 and 2.2 RTL; record_handover_reset shows its hazard only through the stale record,
  with clock phases not set; short_row_order times only the first beat of the second row set
  and does not test a kept beat (run record `r12`); the bench's row-order check on first
  beats (`fill_accepted`) skips the port compare only for a beat taken in the cycle after an
  aborting beat, while the interface lets the port take up to two beats before the partition
  has seen the error, so a first beat of another row taken legally in the second cycle would
  be reported as a miss (no case of the bench makes one).
- Margins: 2.2 top setup +5.2 ps at SS (`cmd_data` into the command register) and flat setup
  +6.5 ps; partition hold +6.8 ps (2.2) under the aim of +10 ps; top hold +4.0 ps (1.2; aim
  +10, not reached, at the fill inputs, 1.9 ps less than with the 25 ps lag) and +8.5 ps
  (2.2; aim +5.8, met).
- No register tells 1.2 from 1.1 or 2.2 from 2.1: the head's revision field is unchanged.
- The 2.1 partition's frozen check stops in sign-off 1.6d on a start equal to its layout, so
  that partition stays SIGNOFF OPEN under `tool:` rows (tried again in `r15`, same stop);
  `make metal-partition-same` stands in.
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
| `make ci` | The test command: model tests of 1.2 and 2.2, the design descriptions against their generator, function checks with coverage and mutants on the 2.2 source, lock and design of 1.2, the 2.2 bench on the 2.2 and 1.2 RTL and on the 1.1 and 2.1 RTL and the RTL before the record and drain mends as bad cases, the 2.2 partition through placement with its gate, floorplan and scan check and equivalence, early sign-off, each also refusing its bad case |
| `make fix`, `make fix-1.1` | Release 2.2 and release 1.2, each from its patched sources to GDS and views at both levels |
| `make signoff` | 1.2 and 2.2, then the sign-off command at their four levels (two runs side by side under `make -j2`) and their own checks one grade at a time; `SIGNOFF_FLAGS_1.2` and `SIGNOFF_FLAGS_2.2` pass `--record` or `--release` through |
| `make fix-own-checks`, `make fix-1.1-own-checks` | The own checks of 2.2 and 1.2: lane latency, four-state reset, scan shift, hand-off, flat timing, clock tree, targets, flat IR, each with its bad case |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and one SDC for each level, mode and corner, checked alone, in `build/handoff/1.2` and `build/handoff/2.2` |
| `make bench-fix-releases` | The 2.2 bench on the RTL of 2.2 and 1.2, and its bad cases on 2.1 and 1.1 |
| `make bench-fix-before`, `make bench-fix-1.2-before` | The 2.2 bench on the 2.2 and 1.2 RTL without `fix/rtl_record_drain.patch`, where exactly the tests of FX-06 and FX-07 and the runs that carry them must fail |
| `make release-pictures-fix` | The committed pictures of the routed tops in `runs/images` |

A whole sign-off run of a top took 2 h 19 min at `-j 7` beside the other top's in `r13`, and a
partition's about 2 h at `-j 5` in `r12`, most of it in single-process Verilator compiles of
the bench and netlists; the routing check of a top needs about 9 GB for each parallel job, and
in `r10` one ran out of memory beside the other top's run and the own checks.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog of release 1.0, one module per file |
| `eco/` | Release 1.1 as patches of the RTL, and of the bench and models |
| `speed/` | Release 2.0's patch of the 1.1 RTL for speed |
| `metal/` | Release 2.1's patches of the 2.0 RTL, and of the bench and models |
| `fix/` | Releases 1.2 and 2.2: the mends as patches of the 1.1 and 2.1 RTL, a further patch on both, and the patch of the 2.1 bench |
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
