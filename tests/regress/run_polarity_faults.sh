#!/bin/bash
# The polarity run on rtl/, where it must pass, and on the release 1.0 RTL
# (commit 616eaac, without LANE_POLARITY) and each fault of
# tests/cases/polarity_faults, where it must fail.
# Run from the repository root; exits non-zero when any outcome is wrong.
set -u

root=$(pwd)
release_1_0=${BUILD_DIR:-$root/build/brg_vcore}/bench/release_1_0

rm -rf "$release_1_0" && mkdir -p "$release_1_0"
if ! git archive 616eaac rtl | tar -x -C "$release_1_0"; then
  echo "release_1_0: FAIL, no RTL of commit 616eaac"
  exit 2
fi
bash tests/regress/run_bench_faults.sh polarity tests/cases/polarity_faults release_1_0="$release_1_0/rtl"
