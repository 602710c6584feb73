#!/bin/bash
# Builds the testbench with the RTL of a folder into a folder of its own:
#   build_bench.sh OUT RTL_DIR [verilator options]
# SRAM_MODEL, when set, names a macro model to build in place of the kit's.
# The C++ is compiled without optimization, which takes a minute or two
# instead of ten, and the runs that use this build stay short.
set -u

out=$1
rtl_dir=$2
shift 2
sram=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
sram_files="$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
[ -z "${SRAM_MODEL:-}" ] || sram_files=$SRAM_MODEL

command -v verilator > /dev/null || { echo "verilator not found"; exit 2; }
for file in $sram_files "$rtl_dir/brg_pkg.sv" "$rtl_dir/brg_vcore.sv" tb/brg_vcore_tb.sv tb/edp_monitor.sv tb/window_checks.sv; do
  [ -f "$file" ] || { echo "missing $file"; exit 2; }
done
rtl="$rtl_dir/brg_pkg.sv $(ls "$rtl_dir"/*.sv | grep -v brg_pkg.sv)"

mkdir -p "$out"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD \
  -j "${THREADS:-2}" --top-module brg_vcore_tb -Mdir "$out" -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" "$@" \
  $rtl $sram_files \
  tests/regress/sg13g2_slgcp_1.sv tb/edp_monitor.sv tb/window_checks.sv tb/brg_vcore_tb.sv > "$out.log" 2>&1 \
  || { echo "build failed, see $out.log"; exit 1; }
