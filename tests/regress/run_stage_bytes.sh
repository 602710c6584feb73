#!/bin/bash
# Runs on one, two and four lanes with STAGE_BYTES 24, 32 and 48, or those in
# STAGES and RUNS. Run from the repository root; exits non-zero when any run
# fails.
set -u

root=$(pwd)
out=${BUILD_DIR:-$root/build/bench/regress}
runs=${RUNS:-one_lane fill workload wuxga2 window}
stages=${STAGES:-24 32 48}
status=0

[ -f tests/cases/configs.hex ] || { echo "missing tests/cases/configs.hex"; exit 2; }

for stage in $stages; do
  build=$out/stage$stage
  if ! bash tests/regress/build_bench.sh "$build" rtl +define+DUT_MODULE=brg_vcore_stage +define+STAGE_BYTES=$stage \
      tests/regress/brg_vcore_stage.sv; then
    echo "STAGE_BYTES=$stage: build failed, see $build.log"
    status=1
    continue
  fi
  for run in $runs; do
    log=$build/$run.log
    timeout 300 "$build/Vbrg_vcore_tb" +test=$run +period_ns=7.407 > "$log" 2>&1
    # the simulator's own report follows the bench's last line
    if [ "$(grep -v -e '^- ' -e '^ *$' -e '^%Warning' "$log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
      echo "STAGE_BYTES=$stage $run: pass"
      grep "^FIGURE" "$log" | sed "s/^/  /"
    else
      echo "STAGE_BYTES=$stage $run: FAIL, see $log"
      grep "BENCH CHECK FAILED" "$log" | head -n 5
      status=1
    fi
  done
done
exit $status
