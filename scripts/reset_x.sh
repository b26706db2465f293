#!/usr/bin/env bash
set -uo pipefail

case ${1:-} in
  -h|--help)
    cat <<EOF
scripts/reset_x.sh [CASE] [OUT_DIR]

Four-state simulation of the cluster RTL through reset, with both resets released together
and each one first. Handshake outputs must be 0 in reset and known after it, and, from a
settle time after both releases with no traffic given, at their idle levels. CASE is a file of extra plusargs for the testbench, one a line. They come
first, so they win over the release times of each run. OUT_DIR holds the logs
(build/checks/reset_x). SIM4 names the simulator's wrapper (tools/sim4.sh), and RTL_DIR the
RTL (rtl).
EOF
    exit 0 ;;
esac

cd "$(dirname "$0")/.."
rtl=${RTL_DIR:-rtl}
case_file=${1:-}
out=${2:-build/checks/reset_x}
sim4=${SIM4:-tools/sim4.sh}
mkdir -p "$out"

args=()
if [ -n "$case_file" ]; then
  mapfile -t args < <(grep -v -E '^(#|$)' "$case_file")
fi

# FILE LIST
{
  echo "$rtl/opu_pkg.sv"
  ls "$rtl"/*.sv | grep -v "^$rtl/opu_pkg.sv\$"
  echo sim/fakeram_256x64.v
  echo sim/icg_cell.v
  echo scripts/reset_x_tb.sv
} > "$out/files.f"

# RUNS
# Both resets released together at the shortest legal hold, then each one first.
orders=(
  "together +core_release_ns=80 +ring_release_ns=80"
  "core_first +core_release_ns=80 +ring_release_ns=160"
  "ring_first +core_release_ns=160 +ring_release_ns=80"
)
passed=0
failed=0
checks=0
faults=0
for order in "${orders[@]}"; do
  read -r name times <<< "$order"
  log="$out/$name.log"
  # shellcheck disable=SC2086
  "$sim4" --timescale 1ps/1ps -f "$out/files.f" --top reset_x_tb "${args[@]}" $times > "$log" 2>&1
  status=$?
  echo "$name:"
  grep -E '^(start|in reset|released|idle|first fault|first idle fault)' "$log" | sed 's/^/  /'
  checks=$((checks + $(awk '/^in reset:/ {n += $3} /^released:/ {n += $2} /^idle:/ {n += $2} END {print n + 0}' "$log")))
  faults=$((faults + $(awk '/^in reset:/ {n += $6} /^released:/ {n += $4} /^idle:/ {n += $10} END {print n + 0}' "$log")))
  if [ "$status" -eq 0 ] && grep -q '^PASS reset X check' "$log"; then
    passed=$((passed + 1))
  else
    if [ "$status" -ne 0 ]; then
      echo "  the simulator exited with $status, see $log"
    fi
    failed=$((failed + 1))
  fi
done

if [ "$failed" -eq 0 ]; then
  echo "PASS reset X check: $passed of $((passed + failed)) runs, $checks checks, $faults faults"
else
  echo "FAIL reset X check: $failed of $((passed + failed)) runs failed, $checks checks, $faults faults"
  exit 1
fi
