#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."
source scripts/netlist_sim.sh

selftest=0
if [ "${1:-}" = "--selftest" ]; then
  selftest=1
  shift
fi
if [ $# -ne 2 ]; then
  echo "usage: scripts/reset_x.sh [--selftest] NETLIST OUTPUT_DIR"
  exit 1
fi
netlist=$1
out=$2
if [ ! -s "$netlist" ]; then
  echo "RESET X FAIL: no netlist $netlist"
  exit 1
fi
# The folder is emptied, so only one under build/ is taken.
case $out in
  build/?*) ;;
  *) echo "output folder $out is not under build/"; exit 1 ;;
esac
rm -rf "$out"
mkdir -p "$out"

# BUILD
start=$(now)
prepare_models "$out/models" || exit 1
if ! compile_netlist "$out/sim" reset_x_tb tests/reset_x_tb.sv "$netlist" "$out/models" \
    > "$out/compile.log" 2>&1; then
  tail -20 "$out/compile.log"
  echo "RESET X FAIL: netlist did not compile"
  exit 1
fi
echo "compile time $(elapsed $start) s"

# Output ports of the netlist's top module, which the bench must list every one of.
outputs=$(awk '/^module tdp_top/ {top = 1} top && /^ *output/ {gsub(";", "", $NF); print $NF} top && /^endmodule/ {exit}' \
  "$netlist")
if [ -z "$outputs" ]; then
  echo "RESET X FAIL: no output ports found in $netlist"
  exit 1
fi

# run_case NAME: runs tests/cases/NAME.args and returns 0 only on a pass with every output read.
run_case() {
  local name=$1
  local log=$out/$name.log
  local start=$(now)
  timeout 600 vvp -n "$out/sim" $(cat tests/cases/$name.args) > "$log" 2>&1
  local status=$?
  echo "$name: simulation time $(elapsed $start) s"
  grep -e '^rst_' -e '^control' -e '^data' "$log"

  local unread=0
  for port in $outputs; do
    if ! grep -q -E "^(control|data) +$port(\[|\s|$)" "$log"; then
      echo "output $port is not read by the bench"
      unread=$((unread + 1))
    fi
  done

  local verdict=$(grep -E '^RESET X (PASS|FAIL)' "$log" | tail -1)
  echo "$name: ${verdict:-no verdict}, exit $status"
  [ $status -eq 0 ] && [ $unread -eq 0 ] && [ "$verdict" = "RESET X PASS" ]
}

# SELF-TEST
# With rst_core_n never asserted the core state stays unknown, so the check must fail.
if [ $selftest -eq 1 ]; then
  if run_case reset_x_no_core_reset; then
    echo "RESET X SELFTEST FAIL: the run without a core reset passed"
    exit 1
  fi
  if ! grep -q '^RESET X FAIL' "$out/reset_x_no_core_reset.log"; then
    echo "RESET X SELFTEST FAIL: the run without a core reset did not reach its verdict"
    exit 1
  fi
  echo "RESET X SELFTEST PASS"
  exit 0
fi

# MINIMUM RESETS
if ! run_case reset_x_minimum; then
  echo "RESET X FAIL"
  exit 1
fi
echo "RESET X PASS"
