#!/bin/bash
# the units whose gates follow their ungated next value, each proved equal to its
# ungated form, and their faulty copies, each of which must fail.
# From the repository root: run_gate_equivalence.sh RTL_DIR [OUT_DIR]
set -u

root=$(pwd)
rtl_dir=$(realpath -m "${1:?usage: run_gate_equivalence.sh RTL_DIR [OUT_DIR]}")
out=$(realpath -m "${2:-${BUILD_DIR:-$root/build/brg_vcore}/gate_equivalence}")
cases=$root/tests/cases/gate_equivalence
proof_timeout=${PROOF_TIMEOUT:-1200}
threads=${THREADS:-1}
kit_cells=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v

# units and their parameters, the longest proofs first
# evt_count is proved in both of its configurations in brg_vcore.
all_units="ring_node lane_enc lane_merge evt_count_dsi evt_count_link"
units=${UNITS:-$all_units}
declare -A unit_module=(
  [ring_node]=ring_node
  [lane_enc]=lane_enc
  [lane_merge]=lane_merge
  [evt_count_dsi]=evt_count
  [evt_count_link]=evt_count
)
declare -A unit_parameters=(
  [evt_count_dsi]="-G N=4 -G WRAP_LAST=0"
  [evt_count_link]="-G N=3 -G WRAP_LAST=1"
)

# the valid history of ring_node has no reset, so its reset takes a clock edge
declare -A unit_clocked_reset=(
  [ring_node]=1
)

# faults, named unit.fault, of the units in the run
faults=${FAULTS:-$(cd "$cases" && ls *.patch 2> /dev/null | sed 's/\.patch$//')}
for unit in $units; do
  [ -n "${unit_module[$unit]:-}" ] || { echo "gate equivalence: FAIL, no unit $unit"; exit 1; }
done
selected=""
for fault in $faults; do
  unit=${fault%%.*}
  [ -n "${unit_module[$unit]:-}" ] || { echo "gate equivalence: FAIL, fault $fault names no unit"; exit 1; }
  [[ " $units " == *" $unit "* ]] && selected="$selected $fault"
done
faults=$selected
if [ -z "${FAULTS:-}" ]; then
  for unit in $units; do
    [[ " $faults" == *" $unit."* ]] || { echo "gate equivalence: FAIL, no faulty copy of $unit in $cases"; exit 1; }
  done
fi

for tool in yosys yosys-abc sby timeout patch; do
  command -v $tool > /dev/null || { echo "gate equivalence: FAIL, $tool not found"; exit 1; }
done
for file in "$rtl_dir/brg_pkg.sv" "$rtl_dir/icg.sv" "$kit_cells" "$cases/gate_pair.sv" "$cases/icg_ungated.sv" \
  "$cases/ihp_latch.v"; do
  test -f "$file" || { echo "gate equivalence: FAIL, missing $file"; exit 1; }
done
for unit in $units; do
  test -f "$rtl_dir/${unit_module[$unit]}.sv" || { echo "gate equivalence: FAIL, missing $rtl_dir/${unit_module[$unit]}.sv"; exit 1; }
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

# proof job of one unit in one RTL folder
# The clock is an input of the model, so each gate keeps its latch, and one clock
# takes two steps of the proof or more.
write_job() {
  local name=$1
  local unit=$2
  local source=$3
  local module=${unit_module[$unit]}
  local parameters=${unit_parameters[$unit]:-}
  local clocked_reset=${unit_clocked_reset[$unit]:-0}
  cat > "$out/$name.sby" <<EOF
[options]
mode prove
multiclock on
timeout $proof_timeout

[engines]
abc pdr

[script]
read_slang brg_pkg.sv $module.sv icg_ungated.sv --top $module $parameters
hierarchy -top $module
proc
flatten
rename $module ungated
design -stash ungated
read_slang brg_pkg.sv ihp_latch.v sg13g2_slgcp_1.v $module.sv icg.sv --top $module $parameters
hierarchy -top $module
proc
flatten
rename $module gated
design -copy-from ungated -as ungated ungated
miter -equiv -flatten ungated gated gate_miter
read_verilog -formal -sv gate_pair.sv
hierarchy -top gate_pair -chparam CLOCKED_RESET $clocked_reset
proc
flatten
setundef -undriven -anyseq
prep -top gate_pair

[files]
$source/brg_pkg.sv
$source/$module.sv
$source/icg.sv
$cases/icg_ungated.sv
$cases/ihp_latch.v
$cases/gate_pair.sv
$out/sg13g2_slgcp_1.v
EOF
}

# jobs: every unit as given, and one copy for each fault
declare -A job_unit
jobs=""
for unit in $units; do
  write_job "$unit" "$unit" "$rtl_dir"
  job_unit[$unit]=$unit
  jobs="$jobs $unit"
done

status=0
for fault in $faults; do
  unit=${fault%%.*}
  mkdir -p "$out/$fault.src"
  cp -r "$rtl_dir" "$out/$fault.src/rtl"
  if ! patch -s -p1 -d "$out/$fault.src" < "$cases/$fault.patch" > "$out/$fault.patch.log" 2>&1; then
    echo "fault $fault: FAIL, the patch does not apply to $rtl_dir"
    status=1
    continue
  fi
  write_job "$fault" "$unit" "$out/$fault.src/rtl"
  job_unit[$fault]=$unit
  jobs="$jobs $fault"
done

# at most THREADS proofs at a time, each leaving its exit code
for name in $jobs; do
  while [ "$(jobs -r -p | wc -l)" -ge "$threads" ]; do
    wait -n
  done
  (cd "$out" && timeout $((proof_timeout + 120)) sby -f "$name.sby" > "$name.log" 2>&1; echo $? > "$name.rc") &
done
wait

# verdicts
# pdr proves the property in every reachable state, so a proof needs no depth bound.
# Its frames are the deepest that any of its passes opened, because each new pass
# starts again from frame 0 with the clauses that it has learnt.
printf '%-44s %-16s %-10s %-7s %-8s %s\n' job unit method frames time result
for name in $jobs; do
  log=$out/$name.log
  code=$(cat "$out/$name.rc" 2> /dev/null || echo 16)
  seconds=$(awk '/summary: Elapsed clock time/ { gsub(/[()]/, "", $NF); print $NF }' "$log")
  frames=$(sed -n -E 's/.*engine_0: ([0-9]+) : .*/\1/p' "$log" | sort -n | tail -n 1)
  step=$(grep -E -o 'asserted in frame [0-9]+' "$log" | tail -n 1 | awk '{ print $NF }')
  case $code in
    0) result=proved ;;
    2) result="counterexample at step ${step:-?}"; frames=- ;;
    *) result="no verdict, exit $code" ;;
  esac
  printf '%-44s %-16s %-10s %-7s %-8s %s\n' "$name" "${job_unit[$name]}" "pdr" "${frames:-?}" "${seconds:-?} s" "$result"
done

for name in $jobs; do
  log=$out/$name.log
  code=$(cat "$out/$name.rc" 2> /dev/null || echo 16)
  unit=${job_unit[$name]}
  if [ "$name" = "$unit" ]; then
    want=0
    done_line='DONE (PASS, rc=0)'
    good="gate equivalence: $unit of $rtl_dir equal to its ungated form"
    bad="gate equivalence: FAIL, $unit of $rtl_dir not proved equal to its ungated form"
  else
    want=2
    done_line='DONE (FAIL, rc=2)'
    good="fault $name: caught, trace in $out/$name/engine_0"
    bad="fault $name: FAIL, not caught"
  fi
  if [ "$code" -eq $want ] && grep -q -F "$done_line" "$log"; then
    echo "$good"
  else
    echo "$bad (exit $code: 2 counterexample, 4 unknown, 8 or 124 time-out, 16 error), see $log"
    grep -E 'ERROR|DONE' "$log" | tail -n 3
    status=1
  fi
done
exit $status
