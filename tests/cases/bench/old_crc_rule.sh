#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
work=${1:-$root/build/bench/old_crc_rule}
run=core_reset

# PATCHED COPY
# The engine gets back its CRC rule from before the fix, which gives a new CRC only to a frame whose
# blocks 0 and 1 both passed as expected blocks.
rm -rf "$work"
mkdir -p "$work"
cp -r "$root/rtl" "$work/rtl"
if ! patch --batch --forward --no-backup-if-mismatch --reject-file=- -d "$work/rtl" -p2 \
     < "$root/tests/cases/bench/old_crc_rule.patch"; then
  echo "old_crc_rule: the patch did not apply"
  exit 1
fi
if cmp -s "$root/rtl/fxi_corrupt.sv" "$work/rtl/fxi_corrupt.sv"; then
  echo "old_crc_rule: the patch left fxi_corrupt.sv unchanged"
  exit 1
fi

# EXPECTED FAILURE
# The model fails the run as well, so the analyzer's own lines and count are what is judged here.
if "$root/tb/memory_clock_sim.sh" --rtl "$work/rtl" --work "$work/sim" --test $run | tee "$work/sim.log"; then
  echo "old_crc_rule: the bench passed on the old CRC rule"
  exit 1
fi
log=$work/sim/runs/test=$run.log
grep -E "MISMATCH analyzer CRC member [0-3] " "$log" || {
  echo "old_crc_rule: the run failed, but the analyzer found no wrong CRC"
  exit 1
}
summary=$(grep -E "^test=$run member [0-3] analyzer: " "$log" || true)
if [ "$(echo "$summary" | grep -c analyzer)" != 4 ]; then
  echo "old_crc_rule: the run ended without the analyzer's counts, see $log"
  exit 1
fi
echo "$summary"
failed=$(echo "$summary" | sed -n 's/.* \([0-9]*\) with a wrong CRC.*/\1/p' | awk '{sum += $1} END {print sum + 0}')
after_miss=$(grep -cE "MISMATCH analyzer CRC member 0 .* after a missed frame," "$log" || true)
if [ "$failed" -lt 2 ] || [ "$after_miss" -lt 1 ]; then
  echo "old_crc_rule: $failed frames with a wrong CRC, $after_miss of them after a missed frame on member 0"
  exit 1
fi
echo "old_crc_rule: the analyzer rejected the old CRC rule as expected ($failed frames with a wrong CRC, $after_miss after a missed frame)"
