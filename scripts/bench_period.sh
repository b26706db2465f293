#!/usr/bin/env bash
# The locked testbench's twelve runs on a source tree at another core period, as evidence
# beside sign-off. The runner is copied with its period line set, and nothing else changes.
set -euo pipefail
cd "$(dirname "$0")/.."

sources=${1:?source tree, for example build/speed/src}
period=${2:?core period in ns}
out=${3:?work folder}

rm -rf "$out" && mkdir -p "$out"
cp -r "$sources"/rtl "$sources"/sim "$sources"/tb "$out"/
if ! grep -q '^period=1.176$' "$out/tb/run_bench.sh"; then
  echo "FAIL bench period: the runner has no period line to set"
  exit 1
fi
sed -i "s/^period=1.176\$/period=$period/" "$out/tb/run_bench.sh"
BUILD_DIR="$(pwd)/$out/bench" "$out/tb/run_bench.sh" | tee "$out/summary.txt"
grep -q '^12 passed, 0 failed$' "$out/summary.txt"
