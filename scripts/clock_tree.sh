#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

top=build/opu_cluster/final/opu_cluster.def
partition=build/opu_partition/views/opu_partition.v
top_spef=build/opu_cluster/views/opu_cluster.spef
partition_spef=build/opu_partition/views/opu_partition.spef
partition_lef=""
partition_lib=""
sdc=constraints/opu_cluster.sdc
clocks="core_clk ring_clk"
corners="SS TT FF"
jobs=3
out=build/levels/clock_tree
max_insertion=600
max_skew=100
while [ $# -gt 0 ]; do
  case $1 in
    --top) top=$2; shift ;;
    --partition) partition=$2; shift ;;
    --top-spef) top_spef=$2; shift ;;
    --partition-spef) partition_spef=$2; shift ;;
    --partition-lef) partition_lef=$2; shift ;;
    --partition-lib) partition_lib=$2; shift ;;
    --sdc) sdc=$2; shift ;;
    --clocks) clocks=$2; shift ;;
    --corners) corners=$2; shift ;;
    --jobs) jobs=$2; shift ;;
    --out) out=$2; shift ;;
    -h|--help)
      cat <<EOF
Clock insertion and skew of the flat cluster, from each clock port to every flop and SRAM
clock pin, one timing session per corner.

  --top DEF_OR_V          top level; a DEF is turned into a netlist first ($top)
  --partition DEF_OR_V    partition netlist or DEF ($partition)
  --top-spef SPEF         top parasitics; where the file is missing they come from the DEF
  --partition-spef SPEF   partition parasitics, read at every copy ($partition_spef)
  --partition-lef LEF     partition abstract, read with a top DEF (views/opu_partition.lef in
                          the partition build that holds --partition, such as final/ or views/)
  --partition-lib LIB     partition timing view at SS, read with that LEF (views/opu_partition_SS.lib
                          in the same partition build)
  --sdc SDC               cluster constraints ($sdc)
  --clocks "NAMES"        clocks to measure ($clocks)
  --corners "NAMES"       Liberty corners ($corners)
  --jobs N                timing sessions at once ($jobs)
  --out DIR               figures and logs ($out)

Limits: insertion $max_insertion ps and skew $max_skew ps for every clock at every corner.
A corner or clock that is not timed fails the check.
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
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
mkdir -p "$out"
rm -f "$out"/*.log "$out"/figures.txt "$out"/groups.txt

# INPUTS
top_views=()
[[ $top == *.def ]] && top_views=("$partition_lef" "$partition_lib")
for input in "$top" "$partition" "${top_views[@]}" "$sdc"; do
  if [ ! -f "$input" ]; then
    echo "FAIL clock tree: $input is missing"
    exit 1
  fi
done
for corner in $corners; do
  for vt in LVT SLVT; do
    for group in AO INVBUF OA SEQ SIMPLE; do
      if ! compgen -G "$lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*" > /dev/null; then
        echo "FAIL clock tree: no $group $vt Liberty at $corner in $lib_dir"
        exit 1
      fi
    done
  done
done
if [ ! -f "$lib_dir/fakeram_256x64.lib" ]; then
  echo "FAIL clock tree: no SRAM Liberty in $lib_dir"
  exit 1
fi

# NETLISTS AND PARASITICS
declare -A netlist spef
prepare() {
  local name=$1 input=$2 given=$3 lefs=$4 libs=$5 estimate=""
  netlist[$name]=$input
  spef[$name]=$given
  [ -f "$given" ] || { spef[$name]=""; estimate=$out/$name.spef; }
  [[ $input == *.def ]] || return 0
  EXPORT_DEF=$input EXPORT_OUT=$out/$name EXPORT_SPEF=$estimate EXPORT_LEFS=$lefs EXPORT_LIBS=$libs \
    THREADS=4 $router scripts/flat_timing_export.tcl > "$out/${name}_export.log" 2>&1 \
    || { tail -20 "$out/${name}_export.log"; echo "FAIL clock tree: no netlist from $input"; exit 1; }
  netlist[$name]=$out/$name.v
  [ -z "$estimate" ] || spef[$name]=$estimate
}
prepare partition "$partition" "$partition_spef" "" ""
prepare top "$top" "$top_spef" "$partition_lef" "$partition_lib"
if [ -z "${spef[top]}" ] && [ -z "${spef[partition]}" ]; then
  parasitics="none, wires left out"
else
  parasitics="top ${spef[top]:-none}, partitions ${spef[partition]:-none}"
fi

# ARRIVALS BY CORNER
# The sessions run side by side. Each one's log is read afterwards, so that a session that
# crashed or stopped early leaves its rows untimed.
for corner in $corners; do
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n || true
  done
  TREE_CORNER=$corner TREE_CLOCKS="$clocks" TREE_SDC=$sdc \
    TREE_MAX_INSERTION=$max_insertion TREE_MAX_SKEW=$max_skew \
    TREE_TOP_NETLIST=${netlist[top]} TREE_PARTITION_NETLIST=${netlist[partition]} \
    TREE_TOP_SPEF=${spef[top]} TREE_PARTITION_SPEF=${spef[partition]} \
    $timer scripts/clock_tree.tcl > "$out/$corner.log" 2>&1 &
done
wait || true

# FIGURES
failed=0
worst_insertion=0
worst_skew=0
{
  echo "parasitics: $parasitics, the same at every corner"
  echo "limits: insertion $max_insertion ps, skew $max_skew ps, late arrivals with the constraints' 5% derate"
  printf '%-9s %-6s %6s %10s %8s %8s  %s\n' clock corner sinks insertion skew mean verdict
  for clock in $clocks; do
    for corner in $corners; do
      row=$(grep -m1 "^TREE $clock $corner " "$out/$corner.log" || true)
      if [ -n "$row" ]; then
        read -r _ _ _ sinks insertion skew mean verdict <<< "$row"
        printf '%-9s %-6s %6s %10s %8s %8s  %s\n' "$clock" "$corner" "$sinks" "$insertion" "$skew" "$mean" "$verdict"
        worst_insertion=$(awk -v a="$worst_insertion" -v b="$insertion" 'BEGIN { print (b > a ? b : a) }')
        worst_skew=$(awk -v a="$worst_skew" -v b="$skew" 'BEGIN { print (b > a ? b : a) }')
      else
        verdict=FAIL
        reason=$(grep -m1 "^FAIL clock tree: $clock\b" "$out/$corner.log" || grep -m1 "^FAIL clock tree" "$out/$corner.log" || true)
        [ -n "$reason" ] || reason="the session did not finish"
        printf '%-9s %-6s %6s %10s %8s %8s  %s (%s, see %s)\n' "$clock" "$corner" - - - - FAIL \
          "not timed: ${reason#FAIL clock tree: }" "$out/$corner.log"
      fi
      [ "$verdict" = PASS ] || failed=$((failed + 1))
    done
  done
  for corner in $corners; do
    grep -h "^\(latest\|earliest\) " "$out/$corner.log" || true
  done
  rows=$(( $(wc -w <<< "$clocks") * $(wc -w <<< "$corners") ))
  if [ "$failed" -eq 0 ]; then
    echo "PASS clock tree: ${clocks// /, } at ${corners// /, }, insertion at most $worst_insertion ps" \
      "(limit $max_insertion), skew at most $worst_skew ps (limit $max_skew)"
  else
    echo "FAIL clock tree: $failed of $rows clock and corner rows failed or were not timed" \
      "(limits $max_insertion ps insertion, $max_skew ps skew)"
  fi
} | tee "$out/figures.txt"
{
  printf '%-8s %-3s %-14s %6s %8s %8s %8s %8s\n' clock corner group sinks min max mean spread
  for corner in $corners; do
    grep -h "^[a-z_]* *$corner " "$out/$corner.log" || true
  done
} > "$out/groups.txt"
grep -q '^PASS clock tree' "$out/figures.txt"
