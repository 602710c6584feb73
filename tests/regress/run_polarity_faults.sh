#!/bin/bash
# The polarity run of the release 1.1 bench on the release 1.1 RTL, where it
# must pass, and on the release 1.0 RTL and on copies of the release 1.1 RTL
# with each fault of tests/cases/polarity_faults applied, where it must fail.
# Run from the repository root; exits non-zero when any outcome is wrong.
set -u

root=$(pwd)
out=${BUILD_DIR:-$root/build/brg_vcore}/bench/polarity_faults
eco=$root/eco/lane_polarity
status=0

for file in "$eco/rtl.patch" "$eco/tb.patch"; do
  [ -f "$file" ] || { echo "missing $file"; exit 2; }
done

# the checkout as the release 1.1 build patches it; the bench runs from
# there, so that it reads its own test cases
src=$out/src
rm -rf "$out" && mkdir -p "$src"
cp -r rtl tb tests model design.json "$src/"
if ! patch -s -p1 -d "$src" < "$eco/rtl.patch" || ! patch -s -p1 -d "$src" < "$eco/tb.patch"; then
  echo "the release 1.1 patches do not apply"
  exit 2
fi

run_polarity() {
  local name=$1
  local rtl_dir=$2
  local log=$out/$name.log
  (cd "$src" && bash tests/regress/build_bench.sh "$out/$name" "$rtl_dir") || return 2
  (cd "$src" && timeout 300 "$out/$name/Vbrg_vcore_tb" +test=polarity +period_ns=7.407) > "$log" 2>&1
  # the simulator's own report follows the bench's last line; a run that
  # ends without the bench's verdict (a crash or a time-out) is no catch
  if [ "$(grep -v -e '^- ' -e '^ *$' -e '^%Warning' "$log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    return 0
  fi
  grep -q "^BENCH FAIL" "$log" || return 3
  grep "BENCH CHECK FAILED" "$log" | head -n 3
  return 1
}

# a run that must fail, on the release 1.0 RTL or on a faulty copy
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

if run_polarity release_1_1 "$src/rtl"; then
  echo "release_1_1: pass"
else
  echo "release_1_1: FAIL, see $out/release_1_1.log"
  status=1
fi

must_fail release_1_0 "$root/rtl"
for patch in tests/cases/polarity_faults/*.patch; do
  name=$(basename "$patch" .patch)
  mkdir -p "$out/$name.src" && cp -r "$src/rtl" "$out/$name.src/"
  if patch -s -p1 -d "$out/$name.src" < "$patch"; then
    must_fail "$name" "$out/$name.src/rtl"
  else
    echo "$name: FAIL, the patch does not apply"
    status=1
  fi
done
exit $status
