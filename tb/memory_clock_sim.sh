#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
rtl_dir=$root/rtl
work=$root/build/bench/memory_clocks
threads=4
tests=()

usage() {
  echo "usage: $0 [--rtl DIR] [--work DIR] [--threads N] [--test NAME]..." >&2
  exit 2
}

fail() {
  echo "MEMORY CLOCKS FAIL: $*"
  exit 1
}

while [ $# -gt 0 ]; do
  case $1 in
    --rtl) rtl_dir=$(cd "$2" && pwd); shift 2 ;;
    --work) work=$2; shift 2 ;;
    --threads) threads=$2; shift 2 ;;
    --test) tests+=("+test=$2"); shift 2 ;;
    *) usage ;;
  esac
done

for tool in verilator python3; do
  command -v $tool >/dev/null || fail "$tool not found"
done

# SOURCES
# The RTL, the bench and its runs come from design.json, the RTL from --rtl when a patched copy is run.
mapfile -t listed < <(python3 -c '
import json, os, sys
design = json.load(open(sys.argv[1]))
for name in design["bench"]["files"]:
    print("bench " + os.path.join(sys.argv[3], name))
for name in design["files"]:
    print("rtl " + os.path.join(sys.argv[2], os.path.basename(name)))
for entry in design["bench"]["plusargs"]:
    print("run " + entry)
print("period %s" % design["clocks"][0]["period_ns"])
' "$root/design.json" "$rtl_dir" "$root")
bench_files=()
rtl_files=()
runs=()
period=""
for line in "${listed[@]}"; do
  case ${line%% *} in
    bench) bench_files+=("${line#* }") ;;
    rtl) rtl_files+=("${line#* }") ;;
    run) runs+=("${line#* }") ;;
    period) period=${line#* } ;;
  esac
done
[ ${#rtl_files[@]} -gt 0 ] && [ ${#bench_files[@]} -gt 0 ] && [ -n "$period" ] || fail "design.json lists no RTL, bench or clock"
if [ ${#tests[@]} -eq 0 ]; then
  tests=("${runs[@]}" "+test=memory_clocks")
fi
views=("$root/views/fakeregfile_128x64.sv" "$root/views/fakeram7_64x28.sv" "$root/views/fxi_pll.sv")
own=("$root/tb/fxi_kit_models.sv" "$root/tb/fxi_memory_clock_check.sv")
for file in "${bench_files[@]}" "${rtl_files[@]}" "${views[@]}" "${own[@]}"; do
  [ -f "$file" ] || fail "missing $file"
done

rm -rf "$work"
mkdir -p "$work/runs"

# BUILD
start=$(date +%s)
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
     --x-initial unique --x-assign unique -j "$threads" --Mdir "$work/obj" -o bench \
     --top-module dinajpur_fxi_tb "${bench_files[@]}" "${own[@]}" "${views[@]}" "${rtl_files[@]}" \
     > "$work/build.log" 2>&1; then
  grep -E '%Error' "$work/build.log" | head -20
  fail "build failed, see $work/build.log"
fi
built=$(date +%s)

# RUNS
# A run passes when it ends with BENCH PASS, with no mismatch or error, and counts all 32 memory clocks
# (two per regfile and one per table).
printf '%s\n' "${tests[@]}" | xargs -P "$threads" -I '{}' sh -c '
  name=$(echo "$1" | tr -d "+" | tr " " ",")
  cd "$2" && timeout 300 "$3/obj/bench" +verilator+seed+1 $1 +memory_clocks=32 +period_ns=$4 \
    > "$3/runs/$name.log" 2>&1
  echo $? > "$3/runs/$name.status"
' run '{}' "$root" "$work" "$period"

failed=0
for entry in "${tests[@]}"; do
  name=$(echo "$entry" | tr -d '+' | tr ' ' ',')
  log=$work/runs/$name.log
  status=$(cat "$work/runs/$name.status" 2>/dev/null || echo missing)
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1 || true)
  counted=$(grep -cE ': [0-9]+ cycles, [0-9]+ enabled, ' "$log" || true)
  if [ "$status" != 0 ] || [ "$verdict" != "BENCH PASS" ] || grep -qE '^BENCH FAIL|%Error|MISMATCH' "$log"; then
    echo "$name: failed (status $status, ${verdict:-no verdict}), see $log"
    grep -m 5 'MISMATCH' "$log" || true
    failed=1
  elif [ "$counted" != 32 ]; then
    echo "$name: $counted memory clocks counted, not 32, see $log"
    failed=1
  else
    echo "$name: passed, 32 memory clocks counted"
  fi
done
echo "memory clocks: build $(( built - start )) s, runs $(( $(date +%s) - built )) s"
[ $failed -eq 0 ] || fail "see the logs in $work/runs"
echo "MEMORY CLOCKS PASS"
