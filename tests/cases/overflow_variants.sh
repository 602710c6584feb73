#!/bin/bash
# usage: tests/cases/overflow_variants.sh; the overflow check of the routing stage on the marker files of
# tests/cases/overflow, where a congested route and every file that can't be read must fail
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cases=$root/tests/cases/overflow
missed=0

# marker file, exit wanted, then options of the check
variant() {
  local file=$1 wanted=$2
  shift 2
  local output status
  output=$(${PYTHON:-python3} "$root/flow/route_overflow.py" "$cases/$file" "$@" 2>&1)
  status=$?
  local name="$file${*:+ $*}"
  if [ $status -ne "$wanted" ]; then
    echo "overflow variant $name: exit $status, $wanted wanted: $output"
    missed=$((missed + 1))
  elif [ "$wanted" -eq 0 ]; then
    echo "overflow variant $name: passes, ${output%%$'\n'*}"
  else
    echo "overflow variant $name: caught, ${output%%$'\n'*}"
  fi
}

# clean.tsv and congested.tsv were written by the routing stage: the release 2.0 netlist with its flow, and
# the release 1.0 flow's clock tree database of that netlist (run r17), 125 tracks over after three rounds
variant clean.tsv 0
variant congested.tsv 1
variant congested.tsv 0 --allow

# files that can't be read fail even where an overflow is allowed
variant router_report.rpt 2
variant router_report.rpt 2 --allow
variant empty.tsv 2
variant missing.tsv 2
variant empty_category.tsv 2
variant short_count.tsv 2
variant top_category.tsv 2
variant comment_overflow.tsv 2 --allow

if [ $missed -gt 0 ]; then
  echo "overflow variants: FAIL, $missed wrong"
  exit 1
fi
echo "overflow variants: PASS"
