#!/bin/bash
# One bench run on rtl/, where it must pass, and on copies of rtl/ with each
# patch of a folder applied, where it must fail:
#   run_bench_faults.sh RUN FOLDER [NAME=RTL_DIR ...]
# Each NAME=RTL_DIR adds a ready RTL folder that must fail too.
# Run from the repository root; exits non-zero when any outcome is wrong.
set -u

root=$(pwd)
run=$1
folder=$2
shift 2
out=${BUILD_DIR:-$root/build/brg_vcore}/bench/${run}_faults
status=0

mkdir -p "$out"

# 0 pass, 1 the bench fails, 2 no build, 3 no verdict (a crash or a time-out)
run_bench() {
  local name=$1
  local rtl_dir=$2
  local log=$out/$name.log
  bash tests/regress/build_bench.sh "$out/$name" "$rtl_dir" || return 2
  timeout 300 "$out/$name/Vbrg_vcore_tb" +test=$run +period_ns=7.407 > "$log" 2>&1
  # the simulator's own report follows the bench's last line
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
  run_bench "$name" "$2"
  result=$?
  if [ $result -eq 1 ]; then
    echo "$name: caught"
  else
    echo "$name: FAIL, not caught (exit $result), see $out/$name.log"
    status=1
  fi
}

if run_bench rtl "$root/rtl"; then
  echo "rtl: pass"
else
  echo "rtl: FAIL, see $out/rtl.log"
  status=1
fi

for extra in "$@"; do
  must_fail "${extra%%=*}" "${extra#*=}"
done

patches=$(ls "$folder"/*.patch 2> /dev/null)
[ -n "$patches" ] || { echo "no patch in $folder"; exit 2; }
for patch in $patches; do
  name=$(basename "$patch" .patch)
  if bash tests/regress/patch_rtl.sh "$out/$name.src" "$patch"; then
    must_fail "$name" "$out/$name.src/rtl"
  else
    echo "$name: FAIL, the patch does not apply"
    status=1
  fi
done
exit $status
