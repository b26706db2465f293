#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

top=build/opu_cluster/final/opu_cluster.def
partition=build/opu_partition/views/opu_partition.v
top_spef=build/opu_cluster/views/opu_cluster.spef
partition_spef=build/opu_partition/views/opu_partition.spef
partition_lef=""
partition_lib=""
func_sdc=constraints/opu_cluster.sdc
shift_sdc=constraints/opu_cluster_shift.sdc
propagated=1
stock_icg=0
report=""
out=build/levels/flat_timing
while [ $# -gt 0 ]; do
  case $1 in
    --top) top=$2; shift ;;
    --partition) partition=$2; shift ;;
    --top-spef) top_spef=$2; shift ;;
    --partition-spef) partition_spef=$2; shift ;;
    --partition-lef) partition_lef=$2; shift ;;
    --partition-lib) partition_lib=$2; shift ;;
    --func-sdc) func_sdc=$2; shift ;;
    --shift-sdc) shift_sdc=$2; shift ;;
    --ideal) propagated=0 ;;
    --stock-icg) stock_icg=1 ;;
    --report) report=$2; shift ;;
    --out) out=$2; shift ;;
    -h|--help)
      cat <<EOF
Setup and hold of the flat cluster, the partitions' netlists inside the top's, in func and shift
at SS and FF.

  --top DEF_OR_V          top level; a DEF is turned into a netlist first ($top)
  --partition DEF_OR_V    partition netlist or DEF ($partition)
  --top-spef SPEF         top parasitics ($top_spef)
  --partition-spef SPEF   partition parasitics, read at every copy ($partition_spef)
  --partition-lef LEF     partition abstract, read with a top DEF (views/opu_partition.lef in
                          the partition build that holds --partition, such as final/ or views/)
  --partition-lib LIB     partition timing view at SS, read with that LEF (views/opu_partition_SS.lib
                          in the same partition build)
  --func-sdc SDC          func constraints ($func_sdc)
  --shift-sdc SDC         shift constraints ($shift_sdc)
  --ideal                 ideal clocks, for a layout without its clock tree
  --stock-icg             read the clock gates' arcs as shipped, whose condition leaves the
                          registers behind them unclocked in shift (the bad case)
  --report TCL            run TCL in func at SS and then FF in place of the check
  --out DIR               figures and logs ($out)

A SPEF or SDC path may hold CORNER, which becomes SS or FF; an SDC that names its corner's
reference register (the hand-off's) sets the port budgets as the top does. A level given as a DEF gets its
parasitics from the DEF where its SPEF is missing. A session with an unconstrained endpoint
fails the check.
EOF
      exit 0 ;;
    *) echo "unknown option $1, see --help"; exit 2 ;;
  esac
  shift
done
# The partition's views are those of the partition given, never those of another build.
views=$(dirname "$(dirname "$partition")")/views
partition_lef=${partition_lef:-$views/opu_partition.lef}
partition_lib=${partition_lib:-$views/opu_partition_SS.lib}
router=${ROUTER:-openroad -threads 4 -no_splash -exit}
timer=${TIMER:-sta -no_splash -exit}
mkdir -p "$out"
rm -f "$out"/*_export.log
top_views=()
[[ $top == *.def ]] && top_views=("$partition_lef" "$partition_lib")
for input in "$top" "$partition" "${top_views[@]}" "${func_sdc//CORNER/SS}" "${func_sdc//CORNER/FF}" \
    "${shift_sdc//CORNER/SS}" "${shift_sdc//CORNER/FF}" ${report:+"$report"}; do
  if [ ! -f "$input" ]; then
    echo "FAIL flat timing: $input is missing"
    exit 1
  fi
done

# NETLISTS AND PARASITICS
# Each level as Verilog, with its SPEF at each corner where one is given and found.
declare -A netlist spef
prepare() {
  local name=$1 input=$2 pattern=$3 lefs=$4 libs=$5 estimate=""
  netlist[$name]=$input
  for corner in SS FF; do
    spef[$name,$corner]=${pattern//CORNER/$corner}
    if [ ! -f "${spef[$name,$corner]}" ]; then
      spef[$name,$corner]=""
      estimate=$out/$name.spef
    fi
  done
  [[ $input == *.def ]] || return 0
  EXPORT_DEF=$input EXPORT_OUT=$out/$name EXPORT_SPEF=$estimate EXPORT_LEFS=$lefs EXPORT_LIBS=$libs \
    THREADS=4 $router scripts/flat_timing_export.tcl > "$out/${name}_export.log" 2>&1 \
    || { tail -20 "$out/${name}_export.log"; echo "FAIL flat timing: no netlist from $input"; exit 1; }
  netlist[$name]=$out/$name.v
  if [ -n "$estimate" ]; then
    spef[$name,SS]=$estimate
    spef[$name,FF]=$estimate
  fi
}
prepare partition "$partition" "$partition_spef" "" ""
prepare top "$top" "$top_spef" "$partition_lef" "$partition_lib"

# REPORT
# One corner at a time, so that a report beside the check adds one session to the load, not two.
if [ -n "$report" ]; then
  for corner in SS FF; do
    log=$out/report_$corner.log
    FLAT_MODE=func FLAT_CORNER=$corner FLAT_SDC=${func_sdc//CORNER/$corner} FLAT_PROPAGATED=$propagated \
      FLAT_LIB_DIR=$out/liberty FLAT_STOCK_ICG=$stock_icg FLAT_TOP_NETLIST=${netlist[top]} FLAT_PARTITION_NETLIST=${netlist[partition]} \
      FLAT_TOP_SPEF=${spef[top,$corner]} FLAT_PARTITION_SPEF=${spef[partition,$corner]} \
      $timer "$report" > "$log" 2>&1 || true
    if ! grep -q '^PORT GROUPS DONE' "$log"; then
      tail -20 "$log"
      echo "FAIL flat timing: $report did not finish at $corner, see $log"
      exit 1
    fi
  done
  grep -h '^parasitics' "$out"/*_export.log 2>/dev/null || true
  grep -h '^reference ' "$out"/report_{SS,FF}.log
  grep -h '^PORTS ' "$out"/report_{SS,FF}.log | sed 's/^PORTS //' | awk '!seen[$0]++' | tee "$out/figures.txt"
  exit 0
fi

# TIMING
# Setup is judged at SS, hold at SS and FF. Each mode and corner runs in a session of its own,
# the four side by side.
runs=()
for mode in func shift; do
  sdc=$func_sdc
  [ $mode = shift ] && sdc=$shift_sdc
  for corner in SS FF; do
    FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_SDC=${sdc//CORNER/$corner} FLAT_PROPAGATED=$propagated \
      FLAT_LIB_DIR=$out/liberty FLAT_STOCK_ICG=$stock_icg FLAT_TOP_NETLIST=${netlist[top]} FLAT_PARTITION_NETLIST=${netlist[partition]} \
      FLAT_TOP_SPEF=${spef[top,$corner]} FLAT_PARTITION_SPEF=${spef[partition,$corner]} \
      $timer scripts/flat_timing.tcl > "$out/${mode}_$corner.log" 2>&1 &
    runs+=("$!:${mode}_$corner")
  done
done
for run in "${runs[@]}"; do
  if ! wait "${run%%:*}" || ! grep -q '^FIGURE' "$out/${run#*:}.log"; then
    tail -20 "$out/${run#*:}.log"
    echo "FAIL flat timing: ${run#*:} did not run"
    exit 1
  fi
done

# FIGURES
grep -h '^parasitics' "$out"/*_export.log 2>/dev/null || true
grep -h -m1 '^clocks:' "$out/func_SS.log"
grep -h '^mode ' "$out"/{func,shift}_{SS,FF}.log
for run in {func,shift}_{SS,FF}; do
  grep -h '^worst ' "$out/$run.log" | sed "s/^/$run /"
done
grep -h '^FIGURE' "$out"/{func,shift}_{SS,FF}.log | sed 's/^FIGURE //' | tee "$out/figures.txt"
awk '
  $11 != "unconstrained" || $12 !~ /^[0-9]+$/ { unread = unread " " $1 "_" $2 }
  $12 + 0 > 0 { open = open " " $1 "_" $2 " (" $12 ")" }
  $2 == "SS" { check("setup", $2, $4, $1); check("hold", $2, $6, $1) }
  $2 == "FF" { check("hold", $2, $6, $1) }
  function check(kind, corner, slack, mode) {
    if (slack == "none") return
    if (!(kind in worst) || slack + 0 < worst[kind] + 0) { worst[kind] = slack; where[kind] = mode " " corner }
  }
  END {
    verdict = (worst["setup"] < 0 || worst["hold"] < 0 || open != "" || unread != "") ? "FAIL" : "PASS"
    printf "%s flat timing: worst setup %s ps (%s), worst hold %s ps (%s)", verdict,
      worst["setup"], where["setup"], worst["hold"], where["hold"]
    if (open != "") printf ", unconstrained endpoints in%s", open
    if (unread != "") printf ", endpoint count not read in%s", unread
    printf "\n"
    exit verdict == "FAIL"
  }' "$out/figures.txt" | tee "$out/verdict.txt"
