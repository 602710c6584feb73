#!/bin/bash
# Link clocks from each column read address of the rate buffer to the first of
# its bytes on edp_sym_lN, measured by probes into the RTL: every run of the
# sign-off bench in design.json and meet, and the STAGE_BYTES regression on
# one, two and four lanes at each size of STAGES. A largest figure over 8
# fails, or is open while signoff/pending lists read_budget. RUNS replaces the
# bench's runs by others (RUNS=full_frame) and leaves out the sizes unless
# STAGES is given. With --faults each patch of tests/cases/read_budget_faults
# must raise the figures above those of the RTL.
# Run from the repository root.
set -u

root=$(pwd)
out=${BUILD_DIR:-$root/build/brg_vcore}/bench/read_budget
if [ -n "${RUNS:-}" ]; then
  runs=$(for run in $RUNS; do echo "+test=$run"; done)
  stages=${STAGES:-}
else
  runs=$(${PYTHON:-python3} -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))') || exit 2
  runs="$runs
+test=meet"
  stages=${STAGES:-24 32 48}
fi
stage_runs=${STAGE_RUNS:-one_lane wuxga2 workload fill window}
fault_runs=${FAULT_RUNS:-workload flow}
pending=${PENDING:-signoff/pending}
budget=8
status=0

field() {
  sed -n "s/.* $1=\([0-9-]*\).*/\1/p" <<< "$2"
}

# one run of a build, named by its plusargs; appends "name columns smallest largest lost" to the table
measure() {
  local build=$1
  local plusargs=$2
  local table=$3
  local name
  local log
  local line

  name=$(sed -e 's/+test=//' -e 's/ +then=/+/' -e 's/ +/,/g' <<< "$plusargs")
  log=$build/$name.log
  timeout "${RUN_TIMEOUT:-900}" "$build/Vbrg_vcore_tb" $plusargs +period_ns=7.407 > "$log" 2>&1
  line=$(grep "^read budget: run=" "$log")
  if [ -z "$line" ]; then
    echo "$name: FAIL, no read budget in $log"
    return 1
  fi
  # the simulator's own report follows the bench's last line
  if [ "$(grep -v -e '^- ' -e '^ *$' -e '^%Warning' "$log" | tail -n 1)" != "BENCH PASS" ] || grep -q "BENCH FAIL" "$log"; then
    echo "$name: FAIL, the run fails, see $log"
    grep "BENCH CHECK FAILED" "$log" | head -n 3
    return 1
  fi
  if [ "$(field columns "$line")" -eq 0 ] || [ "$(field wrong "$line")" -ne 0 ] || [ "$(field unsampled "$line")" -ne 0 ]; then
    echo "$name: FAIL, the probe measured nothing or lost its place: $line"
    return 1
  fi
  echo "$name $(field columns "$line") $(field smallest "$line") $(field largest "$line") $(field lost "$line")" >> "$table"
}

# a probe build and its runs, one plusargs entry a line; BUILD_OPTIONS go to the build
build_and_measure() {
  local name=$1
  local rtl_dir=$2
  local list=$3
  local failed=0
  local plusargs
  rm -f "$out/$name.txt"
  bash tests/regress/build_bench.sh "$out/$name" "$rtl_dir" +define+BENCH_PROBES ${BUILD_OPTIONS:-} || return 1
  while read -r plusargs; do
    [ -n "$plusargs" ] || continue
    measure "$out/$name" "$plusargs" "$out/$name.txt" || failed=1
  done <<< "$list"
  return $failed
}

mkdir -p "$out"
measured=1
build_and_measure rtl rtl "$runs" || measured=0
for stage in $stages; do
  BUILD_OPTIONS="+define+DUT_MODULE=brg_vcore_stage +define+STAGE_BYTES=$stage +define+PROBE_ROOT=dut.core
    tests/regress/brg_vcore_stage.sv" \
    build_and_measure "stage$stage" rtl "$(for run in $stage_runs; do echo "+test=$run"; done)" || measured=0
  [ -f "$out/stage$stage.txt" ] && sed -i "s/^/stage$stage:/" "$out/stage$stage.txt"
done
if [ $measured -eq 0 ]; then
  echo "read budget: FAIL, a run could not be measured"
  exit 1
fi

printf "%-18s %8s %9s %8s %5s\n" run columns smallest largest lost
over=""
while read -r run columns smallest largest lost; do
  printf "%-18s %8s %9s %8s %5s\n" "$run" "$columns" "$smallest" "$largest" "$lost"
  [ "$largest" -gt $budget ] && over="$over $run"
done < <(cat "$out/rtl.txt" $(for stage in $stages; do echo "$out/stage$stage.txt"; done))

listed=$(grep -s "^read_budget " "$pending" | cut -d' ' -f2- | sed 's/^ *//')
if [ -n "$over" ] && [ -n "$listed" ]; then
  echo "read budget: OPEN, over $budget link clocks in$over, listed in $pending: $listed"
elif [ -n "$over" ]; then
  echo "read budget: FAIL, over $budget link clocks in$over"
  status=1
elif [ -n "$listed" ]; then
  echo "read budget: FAIL, listed in $pending but within $budget link clocks; remove the row"
  status=1
else
  echo "read budget: PASS, within $budget link clocks"
fi

if [ "${1:-}" = "--faults" ]; then
  for patch in tests/cases/read_budget_faults/*.patch; do
    name=$(basename "$patch" .patch)
    if ! bash tests/regress/patch_rtl.sh "$out/$name.src" "$patch"; then
      echo "fault $name: FAIL, the patch does not apply"
      status=1
      continue
    fi
    if ! build_and_measure "$name" "$out/$name.src/rtl" "$(for run in $fault_runs; do echo "+test=$run"; done)"; then
      echo "fault $name: FAIL, not measured"
      status=1
      continue
    fi
    # caught when every run goes over the budget and above the RTL's figures
    caught=1
    text=""
    while read -r run columns smallest largest lost; do
      read -r _ _ rtl_smallest rtl_largest _ <<< "$(grep "^$run " "$out/rtl.txt")"
      text="$text $run $smallest to $largest (RTL $rtl_smallest to $rtl_largest);"
      if [ -z "$rtl_largest" ] || [ "$largest" -le $budget ] || [ "$largest" -le "$rtl_largest" ] \
         || [ "$smallest" -le "$rtl_smallest" ]; then
        caught=0
      fi
    done < "$out/$name.txt"
    if [ $caught -eq 1 ]; then
      echo "fault $name: caught,$text"
    else
      echo "fault $name: FAIL, not caught,$text"
      status=1
    fi
  done
fi
exit $status
