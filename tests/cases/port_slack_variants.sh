#!/bin/bash
# usage: tests/cases/port_slack_variants.sh VIEWS_DIR WORK_DIR; every broken copy of the views must fail
set -u
views=$(realpath "$1")
work=$(realpath -m "$2")
rm -rf "$work"
missed=0

# copy of the folder by links, with one file changed by the command that follows
variant() {
  local name=$1
  shift
  mkdir -p "$work/$name/views"
  for file in "$views"/*; do
    ln -s "$file" "$work/$name/views/"
  done
  (cd "$work/$name/views" && eval "$@")
  if make --no-print-directory port-slack PORT_SLACK_VIEWS="$work/$name/views" BUILD_DIR="$work/$name/build" THREADS=2 \
    > "$work/$name/make.out" 2>&1; then
    echo "port slack variant $name: not caught"
    missed=$((missed + 1))
  else
    echo "port slack variant $name: caught, $(grep -m 1 'port slack: FAIL\|Error' "$work/$name/make.out")"
  fi
}

variant no_rcmin_spef 'rm brg_vcore_rcmin.spef'
variant empty_sdc 'rm brg_vcore_func.sdc && touch brg_vcore_func.sdc'
variant edp_without_checks 'rm edp_tx_slow.lib && sed "/timing_type : setup_rising/d" "$views/edp_tx_slow.lib" > edp_tx_slow.lib'
variant no_typical_dphy 'rm dphy_rx_typical.lib'
variant slow_dphy_at_fast 'rm dphy_rx_fast.lib && cp "$views/dphy_rx_slow.lib" dphy_rx_fast.lib'
variant edp_fast_without_hold 'rm edp_tx_fast.lib && sed "/timing_type : hold_rising/d" "$views/edp_tx_fast.lib" > edp_tx_fast.lib'
variant unconstrained_edp 'rm brg_vcore_func.sdc && grep -v "set_output_delay.*edp_sym_l2\[7\]" "$views/brg_vcore_func.sdc" > brg_vcore_func.sdc'

if [ $missed -gt 0 ]; then
  echo "port slack variants: FAIL, $missed not caught"
  exit 1
fi
echo "port slack variants: PASS"
