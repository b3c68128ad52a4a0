#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
work=${1:-$root/build/bench/old_crc_rule}
run=core_reset
name=old_crc_rule
source "$root/tests/cases/bench/analyzer_case.sh"

# The engine gets back its CRC rule from before the fix, which gives a new CRC only to a frame whose
# blocks 0 and 1 both passed as expected blocks.
patched_copy fxi_corrupt.sv
failed_run "[0-3]"

failed=$(echo "$summary" | sed -n 's/.* \([0-9]*\) with a wrong CRC.*/\1/p' | awk '{sum += $1} END {print sum + 0}')
after_miss=$(grep -cE "MISMATCH analyzer CRC member 0 .* after a missed frame," "$log" || true)
if [ "$failed" -lt 2 ] || [ "$after_miss" -lt 1 ]; then
  echo "old_crc_rule: $failed frames with a wrong CRC, $after_miss of them after a missed frame on member 0"
  exit 1
fi
echo "old_crc_rule: the analyzer rejected the old CRC rule as expected ($failed frames with a wrong CRC, $after_miss after a missed frame)"
