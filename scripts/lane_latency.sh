#!/usr/bin/env bash
set -euo pipefail

case ${1:-} in
  -h|--help)
    cat <<EOF
scripts/lane_latency.sh [CASE] [OUT_DIR]

Lane latency of the partition RTL in simulation. CASE is a file of extra plusargs for the
testbench (+limit=N, +ready_delay=N), one a line; empty or left out for none. OUT_DIR holds
the build and the logs (build/checks/lane_latency). RTL_DIR names the RTL (rtl).
EOF
    exit 0 ;;
esac

cd "$(dirname "$0")/.."
rtl=${RTL_DIR:-rtl}
case_file=${1:-}
out=${2:-build/checks/lane_latency}
mkdir -p "$out"

args=()
if [ -n "$case_file" ]; then
  mapfile -t args < <(grep -v -E '^(#|$)' "$case_file")
fi

# BUILD
if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ps/1ps \
    --top-module lane_latency_tb -Mdir "$out/obj" -o lane_latency_tb -I"$rtl" -y "$rtl" \
    "$rtl/opu_pkg.sv" scripts/lane_latency_tb.sv sim/icg_cell.v sim/fakeram_256x64.v \
    > "$out/build.log" 2>&1; then
  tail -20 "$out/build.log"
  echo "FAIL lane latency: build failed, see $out/build.log"
  exit 1
fi

# RUN
"$out/obj/lane_latency_tb" "${args[@]}" > "$out/run.log" 2>&1 || true
grep -v '^- ' "$out/run.log"
grep -q '^PASS lane latency' "$out/run.log"
