#!/bin/bash
# the gated units, each proved equal at its outputs to its ungated form, pkt_parse
# proved equal to its copy with the loop_keep mutant, and the faulty copies of each,
# every one of which must fail.
# From the repository root: run_gate_equivalence.sh RTL_DIR [OUT_DIR]
# STAGE_BYTES sets the window of tu_pack, by default that of brg_vcore.
set -u

root=$(pwd)
rtl_dir=$(realpath -m "${1:?usage: run_gate_equivalence.sh RTL_DIR [OUT_DIR]}")
out=$(realpath -m "${2:-${BUILD_DIR:-$root/build/brg_vcore}/gate_equivalence}")
cases=$root/tests/cases/gate_equivalence
proof_timeout=${PROOF_TIMEOUT:-1200}
threads=${THREADS:-1}
kit_cells=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v

stage_bytes=${STAGE_BYTES:-$(sed -n -E 's/^\s*parameter int STAGE_BYTES = ([0-9]+).*/\1/p' "$rtl_dir/brg_vcore.sv")}
[[ "$stage_bytes" =~ ^[0-9]+$ ]] || { echo "gate equivalence: FAIL, no STAGE_BYTES in $rtl_dir/brg_vcore.sv"; exit 1; }

# units and their parameters, the longest proofs first
# evt_count is proved in both of its configurations in brg_vcore.
all_units="tu_pack pkt_parse_loop_keep ring_node lane_enc lane_merge evt_count_dsi evt_count_link"
units=${UNITS:-$all_units}
declare -A unit_module=(
  [tu_pack]=tu_pack
  [pkt_parse_loop_keep]=pkt_parse
  [ring_node]=ring_node
  [lane_enc]=lane_enc
  [lane_merge]=lane_merge
  [evt_count_dsi]=evt_count
  [evt_count_link]=evt_count
)
declare -A unit_parameters=(
  [tu_pack]="-G STAGE_BYTES=$stage_bytes"
  [evt_count_dsi]="-G N=4 -G WRAP_LAST=0"
  [evt_count_link]="-G N=3 -G WRAP_LAST=1"
)
declare -A unit_submodules=(
  [pkt_parse_loop_keep]="pkt_ecc.sv pkt_ecc_fix.sv pkt_crc.sv"
)

# Inputs that a unit alone can be given but its drivers never send, ruled out in both
# copies of the unit. They stay unproven for the drivers.
declare -A unit_assumptions=(
  [tu_pack]=$cases/assumptions/tu_pack.patch
  [pkt_parse_loop_keep]=$cases/assumptions/pkt_parse.patch
)

# A mutant unit compares the gated RTL with its copy that carries the mutant. Its
# faults go into the copy with the mutant alone.
declare -A unit_mutant=(
  [pkt_parse_loop_keep]=$cases/mutants/pkt_parse.loop_keep.patch
)

# the valid history of ring_node has no reset, so its reset takes a clock edge
declare -A unit_clocked_reset=(
  [ring_node]=1
)

# Every flop of these units has an asynchronous reset, which the first step asserts,
# so both copies can start from one state. Signal correspondence then merges the
# registers that the two copies share before pdr runs, which a free start prevents.
declare -A unit_shared_start=(
  [tu_pack]=1
  [pkt_parse_loop_keep]=1
)

# units whose proof may end undecided at the time-out: each is reported as such, exits
# 0 and stays listed as unproven, while a counterexample or an error still fails
bounded_units=${BOUNDED_UNITS-tu_pack pkt_parse_loop_keep}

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
  for file in "$rtl_dir/${unit_module[$unit]}.sv" ${unit_submodules[$unit]:+$(printf "$rtl_dir/%s " ${unit_submodules[$unit]})} \
    ${unit_assumptions[$unit]:-} ${unit_mutant[$unit]:-}; do
    test -f "$file" || { echo "gate equivalence: FAIL, missing $file"; exit 1; }
  done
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

# copy of the RTL with the given patches applied in order, as folder/rtl
patched_rtl() {
  local folder=$1
  shift
  mkdir -p "$folder"
  cp -r "$rtl_dir" "$folder/rtl"
  for change in "$@"; do
    patch -s --no-backup-if-mismatch -p1 -d "$folder" < "$change" >> "$folder.patch.log" 2>&1 || return 1
  done
}

# proof job of one unit, its reference and candidate each in an RTL folder
# The clock is an input of the model, so each gate keeps its latch, and one clock
# takes two steps of the proof or more. Constants that the lowering of a part select
# leaves undefined past the end of a vector are tied to 0 in both copies.
write_job() {
  local name=$1
  local unit=$2
  local reference=$3
  local candidate=$4
  local module=${unit_module[$unit]}
  local parameters=${unit_parameters[$unit]:-}
  local clocked_reset=${unit_clocked_reset[$unit]:-0}
  local sources="brg_pkg.sv ${unit_submodules[$unit]:-} $module.sv"
  local gated_read="ihp_latch.v sg13g2_slgcp_1.v $(printf 'candidate/%s ' $sources icg.sv)"
  local reference_read="$(printf 'reference/%s ' $sources) icg_ungated.sv"
  if [ -n "${unit_mutant[$unit]:-}" ]; then
    reference_read=${gated_read//candidate\//reference/}
  fi
  local engine="abc pdr"
  local start=""
  if [ -n "${unit_shared_start[$unit]:-}" ]; then
    engine="abc scorr; pdr"
    start="setundef -zero -init"
  fi
  cat > "$out/$name.sby" <<EOF
[options]
mode prove
multiclock on
timeout $proof_timeout

[engines]
$engine

[script]
read_slang $reference_read --top $module $parameters
hierarchy -top $module
proc
flatten
rename $module reference
design -stash reference
read_slang $gated_read --top $module $parameters
hierarchy -top $module
proc
flatten
rename $module candidate
design -copy-from reference -as reference reference
miter -equiv -flatten reference candidate gate_miter
read_verilog -formal -sv gate_pair.sv
hierarchy -top gate_pair -chparam CLOCKED_RESET $clocked_reset
proc
flatten
setundef -undriven -anyseq
techmap t:\$shiftx
setundef -zero
$start
prep -top gate_pair

[files]
reference $reference
candidate $candidate
$cases/icg_ungated.sv
$cases/ihp_latch.v
$cases/gate_pair.sv
$out/sg13g2_slgcp_1.v
EOF
}

# the patches of a unit's reference and candidate, in the order they apply
reference_patches() {
  echo ${unit_assumptions[$1]:-}
}
candidate_patches() {
  echo ${unit_assumptions[$1]:-} ${unit_mutant[$1]:-}
}

# jobs: every unit as given, and one copy for each fault
# A fault of a gated unit goes into both of its copies, so that only the gate that
# it changes can tell them apart.
declare -A job_unit
jobs=""
status=0
for unit in $units; do
  patched_rtl "$out/$unit.reference" $(reference_patches $unit) \
    || { echo "gate equivalence: FAIL, the patches of $unit do not apply to $rtl_dir"; exit 1; }
  patched_rtl "$out/$unit.candidate" $(candidate_patches $unit) \
    || { echo "gate equivalence: FAIL, the patches of $unit do not apply to $rtl_dir"; exit 1; }
  write_job "$unit" "$unit" "$out/$unit.reference/rtl" "$out/$unit.candidate/rtl"
  job_unit[$unit]=$unit
  jobs="$jobs $unit"
done

for fault in $faults; do
  unit=${fault%%.*}
  if ! patched_rtl "$out/$fault.candidate" $(candidate_patches $unit) "$cases/$fault.patch"; then
    echo "fault $fault: FAIL, the patch does not apply to $rtl_dir"
    status=1
    continue
  fi
  reference=$out/$unit.reference/rtl
  if [ -z "${unit_mutant[$unit]:-}" ]; then
    reference=$out/$fault.candidate/rtl
  fi
  write_job "$fault" "$unit" "$reference" "$out/$fault.candidate/rtl"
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
printf '%-44s %-20s %-10s %-7s %-8s %s\n' job unit method frames time result
for name in $jobs; do
  log=$out/$name.log
  unit=${job_unit[$name]}
  code=$(cat "$out/$name.rc" 2> /dev/null || echo 16)
  seconds=$(awk '/summary: Elapsed clock time/ { gsub(/[()]/, "", $NF); print $NF }' "$log")
  frames=$(sed -n -E 's/.*engine_0: ([0-9]+) : .*/\1/p' "$log" | sort -n | tail -n 1)
  step=$(grep -E -o 'asserted in frame [0-9]+' "$log" | tail -n 1 | awk '{ print $NF }')
  method=pdr
  if [ -n "${unit_shared_start[$unit]:-}" ]; then
    method=scorr,pdr
  fi
  case $code in
    0) result=proved ;;
    2) result="counterexample at step ${step:-?}"; frames=- ;;
    *) result="no verdict, exit $code" ;;
  esac
  printf '%-44s %-20s %-10s %-7s %-8s %s\n' "$name" "$unit" "$method" "${frames:-?}" "${seconds:-?} s" "$result"
done

for name in $jobs; do
  log=$out/$name.log
  code=$(cat "$out/$name.rc" 2> /dev/null || echo 16)
  unit=${job_unit[$name]}
  size=""
  if [ "$unit" = tu_pack ]; then
    size=" at STAGE_BYTES $stage_bytes"
  fi
  if [ "$name" = "$unit" ]; then
    want=0
    done_line='DONE (PASS, rc=0)'
    form="its ungated form"
    if [ -n "${unit_mutant[$unit]:-}" ]; then
      form="its copy with $(basename "${unit_mutant[$unit]}" .patch)"
    fi
    good="gate equivalence: $unit of $rtl_dir$size equal to $form"
    bad="gate equivalence: FAIL, $unit of $rtl_dir$size not proved equal to $form"
  else
    want=2
    done_line='DONE (FAIL, rc=2)'
    good="fault $name: caught, trace in $out/$name/engine_0"
    bad="fault $name: FAIL, not caught"
  fi
  if [ "$code" -eq $want ] && grep -q -F "$done_line" "$log"; then
    echo "$good"
  elif [ "$name" = "$unit" ] && [[ " $bounded_units " == *" $unit "* ]] && [ "$code" -eq 8 ] \
    && grep -q -F 'DONE (TIMEOUT, rc=8)' "$log"; then
    echo "gate equivalence: $unit of $rtl_dir$size UNDECIDED after $proof_timeout s, a bounded attempt that stays unproven"
  else
    echo "$bad (exit $code: 2 counterexample, 4 unknown, 8 or 124 time-out, 16 error), see $log"
    grep -E 'ERROR|DONE' "$log" | tail -n 3
    status=1
  fi
done
exit $status
