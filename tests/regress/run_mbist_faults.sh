#!/bin/bash
# The memory test against the faulty macro model of tests/cases/sram_faults:
#   run_mbist_faults.sh [EXPECTED]
# Builds the bench once with that model in place of the kit's, runs it fault
# free, where every BIST enable must stay high for exactly 5134 link clocks,
# and then with each fault class that EXPECTED lists, where the test must
# report the macro, address, background, element and bits of its row. A row
# may list the macros to plant faults in (NAME:CLASS[:BIT],...); by default
# its class sits in its macro alone.
# RTL_DIR names another RTL folder than rtl/.
# Run from the repository root; exits non-zero when any outcome is wrong.
set -u

root=$(pwd)
expected=${1:-tests/cases/sram_faults/expected.txt}
out=${BUILD_DIR:-$root/build/brg_vcore}/bench/mbist_faults
status=0

[ -f "$expected" ] || { echo "missing $expected"; exit 2; }
mkdir -p "$out"
SRAM_MODEL=tests/cases/sram_faults/sram_faulty.sv bash tests/regress/build_bench.sh "$out/bench" "${RTL_DIR:-$root/rtl}" || exit 2

# 0 pass, 1 the bench fails, 3 no verdict (a crash or a time-out)
run_bench() {
  local log=$1
  shift
  timeout 300 "$out/bench/Vbrg_vcore_tb" +test=mbist_faults +period_ns=7.407 "$@" > "$log" 2>&1
  if [ "$(grep -v -e '^- ' -e '^ *$' -e '^%Warning' "$log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    return 0
  fi
  grep -q "^BENCH FAIL" "$log" || return 3
  grep "BENCH CHECK FAILED" "$log" | head -n 3
  return 1
}

# fault free: two tests, each with 16 BIST enables of exactly 5134 clocks
log=$out/fault_free.log
if run_bench "$log" +sram_fault=0; then
  lengths=$(grep -c "BIST_EN high for" "$log")
  wrong=$(grep "BIST_EN high for" "$log" | grep -v -c "high for 5134 clocks")
  figure=$(grep "^FIGURE mbist_cycles" "$log" | head -n 1)
  if [ "$lengths" -eq 32 ] && [ "$wrong" -eq 0 ] && [ -n "$figure" ]; then
    echo "fault free: pass, 32 BIST enables of 5134 clocks, $figure"
  else
    echo "fault free: FAIL, $lengths BIST enable lengths with $wrong not 5134, see $log"
    status=1
  fi
else
  echo "fault free: FAIL, see $log"
  status=1
fi

# one row per class: class name macro address background element bits fail first
rows=$(grep -v -e '^#' -e '^ *$' "$expected")
[ -n "$rows" ] || { echo "no fault class in $expected"; exit 2; }
while read -r class name macro address background element bits fail first plant; do
  log=$out/$name.log
  # the fault sits in the row's macro unless the row lists where to plant it
  plant=${plant:-bank$((macro / 4))_m$((macro % 4)):$class}
  if ! run_bench "$log" +sram_fault="$class" +sram_plant="$plant" +mbist_faulty; then
    echo "$name: FAIL, the bench did not pass, see $log"
    status=1
    continue
  fi
  want_first=$(printf "%02x" $((element * 16 + background * 8 + macro)))
  if [ "$want_first" != "$first" ]; then
    echo "$name: FAIL, MBIST_FIRST $first in $expected does not match macro, background and element"
    status=1
    continue
  fi
  want="fail=$fail first=$first addr=$address bits=$bits"
  for test in "first test" "second test right after the first"; do
    got=$(grep "^mbist result: $test status" "$log" | head -n 1 | sed 's/.* \(fail=.*\)/\1/')
    if [ "$got" = "$want" ]; then
      echo "$name, $test: $got"
    else
      echo "$name, $test: FAIL, reported '${got:-nothing}', expected '$want'"
      status=1
    fi
  done
done <<< "$rows"

exit $status
