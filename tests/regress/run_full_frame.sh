#!/bin/bash
# One whole 1920x1200 frame and the start of the next on two lanes, at the
# 60 Hz timing with its vertical blanking, as the full_frame run of the bench.
# Run from the repository root; prints the run's figures and exits non-zero
# when the run fails.
set -u

root=$(pwd)
out=${BUILD_DIR:-$root/build/brg_vcore}/bench/full_frame
log=$out.log

bash tests/regress/build_bench.sh "$out" rtl || exit 1
start=$SECONDS
timeout 3600 "$out/Vbrg_vcore_tb" +test=full_frame +period_ns=7.407 > "$log" 2>&1
echo "full_frame: exit $?, $((SECONDS - start)) s of simulation"
grep -e '^FIGURE' -e '^counters' -e '^summary' "$log"
if [ "$(grep -v -e '^- ' -e '^ *$' "$log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
  echo "full_frame: pass"
  exit 0
fi
grep "BENCH CHECK FAILED" "$log" | head -n 5
echo "full_frame: FAIL, see $log"
exit 1
