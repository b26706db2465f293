Runs
====

One row for each run that decided something. Setup is the worst slack at SS in ``func``,
hold the worst at FF, both in ps. Placement-stage figures use estimated parasitics, routed
figures extracted ones. Each run has a record in this folder.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - Setup WNS
     - Setup TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - ``p01-first-synthesis``
     - partition
     - synthesis
     - met (estimate)
     - 0
     -
     -
     -
     - 25,968 cells, 9,589 um2 with SRAMs
   * - ``p02-first-placement``
     - partition
     - detailed placement
     - +67.8
     - 0
     -
     -
     -
     - 27,554 cells and 2,344 taps, 52.2%
   * - ``p03-first-route``
     - partition
     - GDS
     - +47.2
     - 0
     - +11.6
     - 0
     - 0
     - 33,521 cells, 54.7%
   * - ``p04-route-after-intake-fix``
     - partition
     - GDS and views
     - +78.3
     - 0
     - +10.4
     - 0
     - 0
     - 32,704 cells, 54.6%
   * - ``p05-partition-signoff``
     - partition
     - whole sign-off
     - +86.4
     - 0
     - +8.9
     - 0
     - 16 (M4.S.2)
     - 5,237 um2 of cells, die 20,672 um2
   * - ``c01-first-placement``
     - top
     - detailed placement
     - +93.3 (ideal clocks)
     - 0
     - +24.3 (ideal clocks)
     -
     -
     - 22,770 cells, die 440.8 x 446.9 um
   * - ``c02-floorplan-ir``
     - both
     - static IR of the floorplan grids
     -
     -
     -
     -
     -
     - top 1.33%, partition 0.77% at 1.0 x planned power
   * - ``p06-partition-signoff-pass``
     - partition
     - whole sign-off, SIGNOFF PASS
     - +84.9
     - 0
     - +10.4
     - 0
     - 0
     - 29,352 cells, 53.2%, die 20,672 um2
   * - ``c03-first-route``
     - top
     - GDS and views
     - +101.3
     - 0
     - +4.0
     - 0
     - 0
     - 34,624 cells (16,953 buffers)
   * - ``c04-cluster-signoff``
     - top
     - whole sign-off, drc not finished
     - +109.6 (sign-off)
     - 0
     - +3.5 (sign-off)
     - 0
     - not finished
     - die 195,540 um2
   * - ``c05-hold-delay-cells``
     - top
     - GDS and views
     - +93.8
     - 0
     - +7.6
     - 0
     - 0
     - 29,864 cells (4,269 buffers, 7,924 delay cells)
   * - ``c06-cluster-signoff-pass``
     - top
     - whole sign-off, SIGNOFF PASS
     - +97.1 (sign-off)
     - 0
     - +4.0 (sign-off)
     - 0
     - 0 (396 of 1,980 windows)
     - 222,973 cells over both levels, die 195,537 um2
   * - ``c07-fill-port-branches``
     - top
     - GDS and views (trial)
     - +65.4 (one corner a session)
     - 0
     - +5.9 (one corner a session)
     - 0
     - 0 router violations
     - 23,815 cells, 2,788 of them HB delay cells
   * - ``r02-clean-checkout``
     - both
     - make signoff from a clean checkout, SIGNOFF PASS at both levels
     - +84.9 partition, +97.1 top (sign-off)
     - 0
     - +10.4 partition, +4.0 top (sign-off)
     - 0
     - 0 (47 of 231 and 396 of 1,980 windows)
     - 222,973 cells over both levels
   * - ``r03-release-1.0``
     - both
     - make signoff from a clean checkout, then signoff --release, SIGNOFF PASS at both levels
     - +84.9 partition, +67.5 top (sign-off)
     - 0
     - +10.4 partition, +5.8 top (sign-off)
     - 0
     - 0 (47 of 231 and 396 of 1,980 windows; 108 of 231 at the partition over four draws)
     - 222,973 cells over both levels, top 23,815 placed
   * - ``e01-eco-1.1``
     - partition
     - ECO on the routed 1.0 partition, fill, GDS and views
     - +74.0 (flow, one session)
     - 0
     - +11.8 (flow, one session)
     - 0
     - 0 router violations
     - 50 cells added, none moved, 97 nets with new pins
   * - ``e02-eco-bench``
     - bench
     - the 1.1 bench against its surviving mutants
     -
     -
     -
     -
     -
     - three mutants caught by new checks, two argued equivalent, one open
   * - ``r04-release-1.1``
     - both
     - make signoff of the ECO from a clean checkout, then signoff --release, SIGNOFF PASS at both levels
     - +84.9 partition, +67.5 top (sign-off)
     - 0
     - +10.3 partition, +5.8 top (sign-off)
     - 0
     - 0 (47 of 231 and 396 of 1,980 windows)
     - 222,557 cells over both levels by synthesis; partition 29,402 placed
   * - ``s01-first-2.0-build``
     - both
     - partition routed and probed (19 of 19 checks, not a sign-off run); top routed with the
       1.1 top RTL
     - +28.4 partition (probe)
     - 0
     - +8.2 partition (probe); top -5.3 at ``wb6_ready`` (probe)
     - 0
     - 0 router violations
     - partition 26,099 cells by synthesis, 54.1%
   * - ``s02-top-closure-2.0``
     - top
     - speed patch in; five closure steps to the routed ECO, each judged by the flow's port
       report and a sign-off timing and clock probe
     - +8.7 (flow port report), +12.1 (probe)
     - 0
     - +9.9 (flow port report), +7.1 (probe)
     - 0
     - 0 router violations
     - 411 delay cells and 9 SLVT swaps by the routed ECO
   * - ``s03-clock-spread-2.0``
     - top
     - spare flops moved up their strip trees and two fill valid flops delayed by a scripted
       clock ECO on the routed top; clock skew at SS 82.8 ps; flat timing now times shift
       through the clock gates
     - +12.3 (sign-off timing probe)
     - 0
     - +5.3 (sign-off timing probe)
     - 0
     - 0 router violations
     - 12 clock buffers out, 2 in; 378 delay cells and 9 SLVT swaps by the hold ECO
   * - ``r05-release-2.0``
     - both
     - make signoff from a clean checkout (1.1 signed off again; 2.0 by hand after a stop),
       then signoff --release on 2.0, SIGNOFF PASS at both 2.0 levels; clock skew at SS and
       one reset bad case open
     - +27.5 partition, +12.1 top (sign-off)
     - 0
     - +8.4 partition, +7.1 top (sign-off)
     - 0
     - 0 (47 of 231 and 396 of 1,980 windows)
     - 26,160 and 17,585 cells by synthesis; 31,327 and 30,308 placed
   * - ``r06-release-2.0``
     - both
     - one uninterrupted make signoff from a clean checkout (1.1 with its record check, then
       2.0 with --record, every own check of both, hand-offs), then signoff --release on
       both 2.0 levels and both 1.1 levels; SIGNOFF PASS at every run
     - +27.5 partition, +12.3 top (sign-off)
     - 0
     - +8.4 partition, +5.3 top (sign-off)
     - 0
     - 0 (47 of 231 and 396 of 1,980 windows)
     - 26,160 and 17,585 cells by synthesis; 31,327 and 30,265 placed
   * - ``m01-metal-eco-2.1``
     - top
     - release 2.1 in metal on the final 2.0 top: six register inputs found and proved
       against the 2.1 synthesis, one gate input rewired and two spare gates used, nine nets
       routed on M1 to M3 with every other wire held
     - -1.1 (the flow's final report, the same as 2.0's; sign-off in m02)
     - -1.1
     - +5.1 (flow's report, as 2.0's)
     - 0
     - 0 router violations, 0 wiring faults
     - 0 cells added, removed, moved or resized
   * - ``m02-metal-signoff-2.1``
     - both
     - first sign-off of the 2.1 levels with --record (rows not committed): top SIGNOFF
       PASS with frozen 16 of 16; partition SIGNOFF OPEN, its frozen check stopped by the
       tool on an unchanged layout
     - +27.5 partition, +12.3 top (sign-off)
     - 0
     - +8.4 partition, +5.3 top (sign-off)
     - 0
     - 0 (47 of 231 and 396 of 1,980 windows)
     - 9 nets rerouted at the top
   * - ``r07-release-2.1``
     - both
     - make signoff from a clean checkout with --record for 2.1 (stopped by the kernel's
       out-of-memory kill of the 1.1 top's sign-off; the 1.1 top, its own checks and the
       comparison with 2.0 finished by hand in the clone), then --release on both 2.1 levels:
       top SIGNOFF PASS both times, partition SIGNOFF OPEN and its release run FAIL on the
       tool's frozen refusal; 1.1 and 2.0 PASS against their records
     - +27.5 partition, +12.3 top (sign-off)
     - 0
     - +8.4 partition, +5.3 top (sign-off)
     - 0
     - 0 (47 of 231 and 396 of 1,980 windows)
     - 9 nets rerouted at the top; 2.1 layouts byte-identical to m01's
   * - ``r08-release-2.1``
     - both
     - make signoff from a clean checkout of cc99c2f, every run held to its record (stopped
       after 222 minutes in its last step by a full disk; the 2.1 own checks and the
       comparison with 2.0 ran again in the clone); both 1.0 GHz tops OPEN on levels in the
       make call, which read the 2.1 partition's run, until 30aef0f named the 2.0
       partition's; then in the clone: 2.0 top SIGNOFF PASS, 2.1 top --release SIGNOFF
       PASS, 2.1 partition --release FAIL on the tool's frozen refusal; 1.1 PASS at both
       levels and 2.0 partition PASS in the make call
     - +27.5 partition, +12.3 top (sign-off)
     - 0
     - +8.4 partition, +5.3 top (sign-off)
     - 0
     - 0 (sign-off draw 396 of 1,980 top windows; seeds 2 and 3 as evidence, 396 each)
     - 9 nets rerouted at the top; every layout byte-identical to the development build's
   * - ``r09-release-2.1``
     - both
     - one uninterrupted make signoff from a clean checkout of cd312cc (status 0, 4 h 27 min),
       every run held to its record: 1.1 and 2.0 SIGNOFF PASS at both levels, 2.1 top
       SIGNOFF PASS, 2.1 partition OPEN on the tool's frozen refusal, every own check of
       every grade passing; then --release on both 2.1 levels in the clone: top SIGNOFF PASS, partition FAIL on
       the tool's frozen refusal
     - +27.5 partition, +12.3 top (sign-off)
     - 0
     - +8.4 partition, +5.3 top (sign-off)
     - 0
     - 0 (sign-off draw 396 of 1,980 top windows, the 7 edit windows among them)
     - 9 nets rerouted at the top; every layout byte-identical to the development build's
   * - ``f01-layout-1.2-2.2``
     - both
     - development builds of the 1.2 and 2.2 tops: detailed-route gate at -17.6 ps (write-back
       enables in the spine), every write-back slice on an early branch, fill inputs at 0 ps
       of hold at FF with no room for the hold ECO, removal in shift; fixes in the region
       hook, the port branches, the taps' lag and two ECO hooks
     - +23.9 (2.2), +61.9 (1.2), top views
     - 0
     - +8.8 (2.2), +9.0 (1.2), top views at FF
     - 0
     - 0
     - 2.2 top 1,619 hold and 2 removal delay cells; 1.2 top 353 hold cells
   * - ``r10-release-1.2-2.2``
     - both
     - sign-off with --record on the development build of 5c5e68a's layout inputs: SIGNOFF PASS
       at all four levels (partitions 28 checks, tops 29); every own check of 1.2 and 2.2
       passing; the first top runs stopped when the kernel ran out of memory
     - +34.6 / +18.9 (2.2 partition / top), +69.8 / +60.0 (1.2)
     - 0
     - +6.5 / +7.0 (2.2), +8.5 / +6.4 (1.2)
     - 0
     - 0 (sampled windows)
     - partition 5,264.9 um2 of cells (2.2), 5,046.9 um2 (1.2)
   * - ``r11-release-bars-1.2-2.2``
     - both
     - release bars: partitions SIGNOFF PASS with --release inside make signoff from a clean
       checkout of 7de5c5b (layouts byte for byte those of r10), tops SIGNOFF PASS with
       --release on the r10 build; the three mended-code mutants caught at both tops with the
       bench of dcbd809
     - +34.6 / +18.9 (2.2 partition / top), +69.8 / +60.0 (1.2)
     - 0
     - +6.5 / +7.0 (2.2), +8.5 / +6.4 (1.2)
     - 0
     - 0 (sampled windows)
     - unchanged from r10
   * - ``r12-record-drain-1.2-2.2``
     - both
     - FX-06 and FX-07 mended; both products laid out again from synthesis; partitions SIGNOFF
       PASS with --release, 1.2 top SIGNOFF PASS with --record, 2.2 top's run unfinished at
       landing (21 checks passed); 1.2 top skew 100.1 ps at SS, over its limit
     - +21.8 / +5.2 (2.2 partition / top), +81.5 / +82.5 (1.2)
     - 0
     - +6.8 / +8.5 (2.2), +11.7 / +5.9 (1.2)
     - 0
     - 0 (1.2; 2.2 top not finished)
     - 2.2 partition 26,714 cells, 1.2 top 18,078 cells
   * - ``r13-tops-1.2-2.2``
     - top
     - 1.2 top laid out again from its clock tree with the taps 23 ps late (skew 97.7 ps at
       SS); both tops SIGNOFF PASS with --release (30 checks), partitions from r12; flat IR of
       both grades from the tops' sign-off power
     - +5.2 (2.2 top), +86.6 (1.2 top)
     - 0
     - +8.5 (2.2 top), +4.0 (1.2 top)
     - 0
     - 0 (sampled windows)
     - 1.2 top 24,697 placed cells, 2.2 top 29,000
   * - ``r14-clean-signoff-1.2-2.2``
     - both
     - layouts rebuilt on a new machine, byte for byte the same in a clean clone; make signoff
       on the clone: all four levels SIGNOFF PASS and every own check of both grades passed,
       exit status 0 in 6 h 06 min; own checks read their own partition's views, bad cases
       print one line each
     - +5.2 (2.2 top), +86.6 (1.2 top)
     - 0
     - +8.5 (2.2 top), +4.0 (1.2 top)
     - 0
     - 0 (sampled windows)
     - unchanged from r12 and r13
   * - ``r15-clean-signoff-08a6d83``
     - both
     - make signoff on a clean clone of 08a6d83: layouts byte for byte those of r14, all four
       levels SIGNOFF PASS, every own check of both grades passed, exit status 0 in 5 h 26 min;
       the 2.1 partition's frozen check tried again, stopped as before (tool: rows)
     - +5.2 (2.2 top), +86.6 (1.2 top)
     - 0
     - +8.5 (2.2 top), +4.0 (1.2 top)
     - 0
     - 0 (sampled windows)
     - unchanged from r12 and r13
