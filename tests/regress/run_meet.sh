#!/bin/bash
# The meet run: an apply in the clock of a frame start, a counter clear in the
# clock of its event and a STATUS write in the clock of a new flag, timed by
# probes into the RTL. With --faults it runs again on copies of the RTL with
# each fault of tests/cases/meet_faults applied, and each must fail.
# Run from the repository root; exits non-zero when any outcome is wrong.
set -u

root=$(pwd)
out=${BUILD_DIR:-$root/build/brg_vcore}/bench/meet
status=0

run_meet() {
  local name=$1
  local rtl_dir=$2
  local log=$out/$name.log
  bash tests/regress/build_bench.sh "$out/$name" "$rtl_dir" +define+BENCH_PROBES || return 2
  timeout 300 "$out/$name/Vbrg_vcore_tb" +test=meet +period_ns=7.407 > "$log" 2>&1
  grep "^meet " "$log"
  # the simulator's own report follows the bench's last line
  if [ "$(grep -v -e '^- ' -e '^ *$' -e '^%Warning' "$log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    return 0
  fi
  grep "BENCH CHECK FAILED" "$log" | head -n 3
  return 1
}

mkdir -p "$out"
if run_meet rtl rtl; then
  echo "meet: pass"
else
  echo "meet: FAIL, see $out/rtl.log"
  status=1
fi

if [ "${1:-}" = "--faults" ]; then
  for patch in tests/cases/meet_faults/*.patch; do
    name=$(basename "$patch" .patch)
    if ! bash tests/regress/patch_rtl.sh "$out/$name.src" "$patch"; then
      echo "fault $name: FAIL, the patch does not apply"
      status=1
      continue
    fi
    run_meet "$name" "$out/$name.src/rtl"
    result=$?
    if [ $result -eq 1 ]; then
      echo "fault $name: caught"
    else
      echo "fault $name: FAIL, not caught (exit $result), see $out/$name.log"
      status=1
    fi
  done
fi
exit $status
