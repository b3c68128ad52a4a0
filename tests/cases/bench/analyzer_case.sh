# Steps shared by the negative cases of the analyzer CRC check. A case sets root, work, run and name,
# sources this file, and calls patched_copy and failed_run before its own counts.

# PATCHED COPY
# $1 is the RTL file that the case's patch must change.
patched_copy() {
  rm -rf "$work"
  mkdir -p "$work"
  cp -r "$root/rtl" "$work/rtl"
  if ! patch --batch --forward --no-backup-if-mismatch --reject-file=- -d "$work/rtl" -p2 \
       < "$root/tests/cases/bench/$name.patch"; then
    echo "$name: the patch did not apply"
    exit 1
  fi
  if cmp -s "$root/rtl/$1" "$work/rtl/$1"; then
    echo "$name: the patch left $1 unchanged"
    exit 1
  fi
}

# EXPECTED FAILURE
# The model fails the run as well, so the analyzer's own lines and count are what is judged. $1 is
# the member pattern of the wrong CRCs that must be printed. Sets log and summary.
failed_run() {
  if "$root/tb/memory_clock_sim.sh" --rtl "$work/rtl" --work "$work/sim" --test $run | tee "$work/sim.log"; then
    echo "$name: the bench passed on the patched RTL"
    exit 1
  fi
  log=$work/sim/runs/test=$run.log
  grep -E "MISMATCH analyzer CRC member $1 " "$log" || {
    echo "$name: the run failed, but the analyzer found no wrong CRC"
    exit 1
  }
  summary=$(grep -E "^test=$run member [0-3] analyzer: " "$log" || true)
  if [ "$(echo "$summary" | grep -c analyzer)" != 4 ]; then
    echo "$name: the run ended without the analyzer's counts, see $log"
    exit 1
  fi
  echo "$summary"
}
