#!/bin/bash
# Four-lane runs at the highest fill with STAGE_BYTES 24 and 48, or those in STAGES.
# Run from the repository root; exits non-zero when any run fails.
set -u

root=$(pwd)
out=${BUILD_DIR:-$root/build/bench/regress}
sram=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
runs=${RUNS:-fill workload wuxga2 window}
stages=${STAGES:-24 48}
status=0

command -v verilator > /dev/null || { echo "verilator not found"; exit 2; }
for file in "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
            rtl/brg_pkg.sv rtl/brg_vcore.sv tb/window_checks.sv tb/brg_vcore_tb.sv tests/cases/configs.hex; do
  [ -f "$file" ] || { echo "missing $file"; exit 2; }
done
rtl="rtl/brg_pkg.sv $(ls rtl/*.sv | grep -v brg_pkg.sv)"

for stage in $stages; do
  build=$out/stage$stage
  mkdir -p "$build"
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD -j ${THREADS:-3} \
      --top-module brg_vcore_tb -Mdir "$build" +define+DUT_MODULE=brg_vcore_stage +define+STAGE_BYTES=$stage \
      $rtl "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
      tests/regress/sg13g2_slgcp_1.sv tests/regress/brg_vcore_stage.sv tb/edp_monitor.sv tb/window_checks.sv tb/brg_vcore_tb.sv \
      > "$build/build.log" 2>&1; then
    echo "STAGE_BYTES=$stage: build failed, see $build/build.log"
    status=1
    continue
  fi
  for run in $runs; do
    log=$build/$run.log
    timeout 300 "$build/Vbrg_vcore_tb" +test=$run +period_ns=7.407 > "$log" 2>&1
    # the simulator's own report follows the bench's last line
    if [ "$(grep -v -e '^- ' -e '^ *$' "$log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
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
