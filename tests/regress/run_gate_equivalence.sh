#!/bin/bash
# lane_enc against its ungated form, at the ports from reset, and the faults of
# tests/cases/gate_equivalence, each of which must fail. From the repository root:
# run_gate_equivalence.sh RTL_DIR [OUT_DIR], with FAULTS naming a subset of the faults
set -u

root=$(pwd)
rtl_dir=$(realpath -m "${1:?usage: run_gate_equivalence.sh RTL_DIR [OUT_DIR]}")
out=$(realpath -m "${2:-${BUILD_DIR:-$root/build/brg_vcore}/gate_equivalence}")
cases=$root/tests/cases/gate_equivalence
faults=${FAULTS:-$(cd "$cases" && ls *.patch | sed 's/\.patch$//')}
proof_timeout=${PROOF_TIMEOUT:-1200}
kit_cells=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v

[ -n "$faults" ] || { echo "gate equivalence: FAIL, no faulty copy in $cases"; exit 1; }
for tool in yosys yosys-abc sby timeout patch; do
  command -v $tool > /dev/null || { echo "gate equivalence: FAIL, $tool not found"; exit 1; }
done
for file in "$rtl_dir/lane_enc.sv" "$rtl_dir/icg.sv" "$kit_cells" "$cases/gate_pair.sv" "$cases/icg_ungated.sv" \
  "$cases/ihp_latch.v"; do
  test -f "$file" || { echo "gate equivalence: FAIL, missing $file"; exit 1; }
done

rm -rf "$out"
mkdir -p "$out"

# the kit's clock gate cell, without its timing checks
# The model reads the delayed copies of its pins that only the timing checks drive, so
# they are renamed to the pins. Its latch is a primitive table, which the proof cannot
# read, so ihp_latch.v stands in for it, and the cell must hold no other gate.
awk '/^module sg13g2_slgcp_1 /,/^endmodule/' "$kit_cells" \
  | sed -e '/^\s*specify/,/^\s*endspecify/d' -e 's/delayed_//g' -e 's/^\(\s*\)ihp_latch (/\1ihp_latch u_latch (/' \
  > "$out/sg13g2_slgcp_1.v"
statements=$(grep -E -v '^\s*(module|input|output|reg|wire|endmodule|//|$)' "$out/sg13g2_slgcp_1.v" | awk '{ print $1 }' | sort | xargs)
if [ "$statements" != "and ihp_latch not or" ]; then
  echo "gate equivalence: FAIL, the kit's sg13g2_slgcp_1 holds '$statements', not the latch and gates that the proof reads"
  exit 1
fi

# proof job of one RTL folder
# The clock is an input of the model, so each gate keeps its latch, and one clock
# takes two steps of the proof or more.
write_job() {
  local name=$1
  local source=$2
  cat > "$out/$name.sby" <<EOF
[options]
mode prove
multiclock on
timeout $proof_timeout

[engines]
abc pdr

[script]
read_slang lane_enc.sv icg_ungated.sv --top lane_enc
hierarchy -top lane_enc
proc
flatten
rename lane_enc ungated
design -stash ungated
read_slang ihp_latch.v sg13g2_slgcp_1.v lane_enc.sv icg.sv --top lane_enc
hierarchy -top lane_enc
proc
flatten
rename lane_enc gated
design -copy-from ungated -as ungated ungated
miter -equiv -flatten ungated gated gate_miter
read_verilog -formal -sv gate_pair.sv
hierarchy -top gate_pair
proc
flatten
setundef -undriven -anyseq
prep -top gate_pair

[files]
$source/lane_enc.sv
$source/icg.sv
$cases/icg_ungated.sv
$cases/ihp_latch.v
$cases/gate_pair.sv
$out/sg13g2_slgcp_1.v
EOF
}

# verdict lines of one finished job
report() {
  local name=$1
  local code=$2
  local log=$out/$name.log
  local seconds
  seconds=$(awk '/summary: Elapsed clock time/ { gsub(/[()]/, "", $NF); print $NF }' "$log")
  case $code in
    0)
      local frames
      frames=$(sed -n -E 's/.*engine_0: ([0-9]+) : .*/\1/p' "$log" | tail -n 1)
      echo "$name: proved in ${seconds:-?} s over ${frames:-?} frames: $(grep -E -o 'Proved output.*' "$log" | tail -n 1)"
      ;;
    2)
      echo "$name: counterexample in ${seconds:-?} s: $(grep -E -o 'Output 0 .* asserted in frame [0-9]+' "$log" | tail -n 1)," \
        "trace in $out/$name/engine_0"
      ;;
    *)
      echo "$name: no verdict (exit $code: 4 unknown, 8 or 124 time-out, 16 error), see $log"
      grep -E 'ERROR|DONE' "$log" | tail -n 3
      ;;
  esac
}

# the RTL as given, and one copy for each fault, proved side by side
declare -A jobs
write_job design "$rtl_dir"
(cd "$out" && timeout $((proof_timeout + 120)) sby -f design.sby > design.log 2>&1) &
jobs[design]=$!

for fault in $faults; do
  mkdir -p "$out/$fault.src"
  cp -r "$rtl_dir" "$out/$fault.src/rtl"
  if ! patch -s -p1 -d "$out/$fault.src" < "$cases/$fault.patch" > "$out/$fault.patch.log" 2>&1; then
    echo "fault $fault: FAIL, the patch does not apply to $rtl_dir"
    jobs[$fault]=none
    continue
  fi
  write_job "$fault" "$out/$fault.src/rtl"
  (cd "$out" && timeout $((proof_timeout + 120)) sby -f "$fault.sby" > "$fault.log" 2>&1) &
  jobs[$fault]=$!
done

status=0
wait "${jobs[design]}"
code=$?
report design $code
if [ $code -eq 0 ] && grep -q 'DONE (PASS, rc=0)' "$out/design.log"; then
  echo "gate equivalence: lane_enc of $rtl_dir equal to its ungated form"
else
  echo "gate equivalence: FAIL, lane_enc of $rtl_dir not proved equal to its ungated form"
  status=1
fi

for fault in $faults; do
  [ "${jobs[$fault]}" = none ] && { status=1; continue; }
  wait "${jobs[$fault]}"
  code=$?
  report "$fault" $code
  if [ $code -eq 2 ] && grep -q 'DONE (FAIL, rc=2)' "$out/$fault.log"; then
    echo "fault $fault: caught"
  else
    echo "fault $fault: FAIL, not caught"
    status=1
  fi
done
exit $status
