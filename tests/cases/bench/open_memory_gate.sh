#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
work=${1:-$root/build/bench/open_gate}

# PATCHED COPY
# The read clock gate of every regfile gets its enable tied high, so it passes every core clock edge.
rm -rf "$work"
mkdir -p "$work"
cp -r "$root/rtl" "$work/rtl"
sed -i '/u_read_gate (/,/);/ s/(read_enable)/(1'"'"'b1)/' "$work/rtl/fxi_regfile_128x64.sv"
if cmp -s "$root/rtl/fxi_regfile_128x64.sv" "$work/rtl/fxi_regfile_128x64.sv"; then
  echo "open_memory_gate: the patch did not apply"
  exit 1
fi

# EXPECTED FAILURE
# The macro's own enable still decides what it does, so every mismatch must come from the read gates.
if "$root/tb/memory_clock_sim.sh" --rtl "$work/rtl" --work "$work/sim" --test memory_clocks | tee "$work/sim.log"; then
  echo "open_memory_gate: the bench passed on the patched RTL"
  exit 1
fi
log=$work/sim/runs/test=memory_clocks.log
grep -qE 'MISMATCH memory clock \S+\.u_read_gate: 1 rising edges in its cycle [0-9]+, with enable 0 and scan_en 0' "$log" || {
  echo "open_memory_gate: the run failed, but not on a read clock gate"
  exit 1
}
total=$(sed -n 's/^test=memory_clocks \([0-9]*\) mismatches$/\1/p' "$log")
read_gates=$(grep -E '\.u_read_gate: [0-9]+ cycles, .* failed$' "$log" | awk '{sum += $(NF - 1)} END {print sum + 0}')
other_gates=$(grep -E ': [0-9]+ cycles, .* failed$' "$log" | grep -v '\.u_read_gate: ' | awk '{sum += $(NF - 1)} END {print sum + 0}')
if [ -z "$total" ] || [ "$total" != "$read_gates" ] || [ "$other_gates" != 0 ]; then
  echo "open_memory_gate: ${total:-no} mismatches in all, $read_gates at the read gates, $other_gates at other gates"
  exit 1
fi
echo "open_memory_gate: the memory clock check rejected the open read gates as expected ($total mismatches, all at the read gates)"
