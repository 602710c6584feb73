#!/bin/bash
# The polarity run on rtl/, where it must pass, and on the release 1.0 RTL
# (commit 616eaac) and on copies of rtl/ with each fault of
# tests/cases/polarity_faults applied, where it must fail.
# Run from the repository root; exits non-zero when any outcome is wrong.
set -u

root=$(pwd)
out=${BUILD_DIR:-$root/build/brg_vcore}/bench/polarity_faults
release_1_0=616eaac
status=0

rm -rf "$out" && mkdir -p "$out"

run_polarity() {
  local name=$1
  local rtl_dir=$2
  local log=$out/$name.log
  bash tests/regress/build_bench.sh "$out/$name" "$rtl_dir" || return 2
  timeout 300 "$out/$name/Vbrg_vcore_tb" +test=polarity +period_ns=7.407 > "$log" 2>&1
  # the simulator's own report follows the bench's last line; a run that
  # ends without the bench's verdict (a crash or a time-out) is no catch
  if [ "$(grep -v -e '^- ' -e '^ *$' -e '^%Warning' "$log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    return 0
  fi
  grep -q "^BENCH FAIL" "$log" || return 3
  grep "BENCH CHECK FAILED" "$log" | head -n 3
  return 1
}

must_fail() {
  local name=$1
  local result
  run_polarity "$name" "$2"
  result=$?
  if [ $result -eq 1 ]; then
    echo "$name: caught"
  else
    echo "$name: FAIL, not caught (exit $result), see $out/$name.log"
    status=1
  fi
}

if run_polarity rtl "$root/rtl"; then
  echo "rtl: pass"
else
  echo "rtl: FAIL, see $out/rtl.log"
  status=1
fi

# release 1.0 has no LANE_POLARITY register
mkdir -p "$out/release_1_0.src"
if git archive "$release_1_0" rtl | tar -x -C "$out/release_1_0.src"; then
  must_fail release_1_0 "$out/release_1_0.src/rtl"
else
  echo "release_1_0: FAIL, no RTL of commit $release_1_0"
  status=1
fi

for patch in tests/cases/polarity_faults/*.patch; do
  name=$(basename "$patch" .patch)
  if bash tests/regress/patch_rtl.sh "$out/$name.src" "$patch"; then
    must_fail "$name" "$out/$name.src/rtl"
  else
    echo "$name: FAIL, the patch does not apply"
    status=1
  fi
done
exit $status
