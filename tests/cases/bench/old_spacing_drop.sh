#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
work=${1:-$root/build/bench/old_spacing_drop}
run=lock
name=old_spacing_drop
source "$root/tests/cases/bench/analyzer_case.sh"

# The framer gets back its SPACING rule from before the fix, which drops frame and multiframe lock in
# the cycle that takes the write, so block 2 of a frame in flight leaves untagged.
patched_copy fxi_framer.sv
failed_run 0

# Each write that the framer held first between block 1 and block 2 leaves a changed block 1 and the old CRC.
grep -E "^test=$run member 0 SPACING writes" "$log" || true
held=$(sed -n "s/^test=$run member 0 SPACING writes held first in their frame: [0-9]* between block 0 and block 1, \([0-9]*\) between block 1 and block 2, .*/\1/p" "$log")
failed=$(echo "$summary" | sed -n "s/^test=$run member 0 analyzer: .* \([0-9]*\) with a wrong CRC, .*/\1/p")
if [ -z "$held" ] || [ -z "$failed" ]; then
  echo "old_spacing_drop: the run ended without its count of SPACING writes or of wrong CRCs, see $log"
  exit 1
fi
if [ "$held" -lt 2 ] || [ "$failed" -lt "$held" ]; then
  echo "old_spacing_drop: $failed frames of member 0 with a wrong CRC, from $held writes held first between block 1 and block 2"
  exit 1
fi
echo "old_spacing_drop: the analyzer rejected the old SPACING rule as expected ($failed frames of member 0 with a wrong CRC, $held writes held first between block 1 and block 2)"
