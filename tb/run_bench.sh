#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

BUILD=${BUILD:-build/tb}
SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p $BUILD/logs

# LANES, when set, overrides the lane count of tdp_top.
lanes_define=()
if [ -n "${LANES:-}" ]; then
  lanes_define=(-DTDP_LANES=$LANES)
fi

# START sets the power-up value of every variable without an initial value:
# zeros (the default), ones, or random from SEED, as in sign-off's gate runs.
start_args=()
case "${START:-zeros}" in
  zeros) ;;
  ones) start_args=(+verilator+rand+reset+1) ;;
  random) start_args=(+verilator+rand+reset+2 +verilator+seed+${SEED:-1}) ;;
  *) echo "START must be zeros, ones or random"; exit 1 ;;
esac

# BUILD
# Optimised as the sign-off builds it, so that the run times compare.
# The range check of LANES stops the build, although other warnings do not.
verilator --binary --timing -Wno-fatal -Werror-USERFATAL -DFUNCTIONAL "${lanes_define[@]}" -j 4 \
  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
  --x-initial unique --x-assign unique \
  --top-module tdp_tb -Mdir $BUILD/obj -o tdp_tb \
  $(cat rtl/files.f) \
  $SRAM/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $SRAM/RM_IHPSG13_1P_512x16_c2_bm_bist.v \
  $SRAM/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
  $SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  tb/cells/sg13g2_slgcp_1.v \
  model/tdp_model_pkg.sv tb/tdp_stimulus_pkg.sv tb/tdp_tb.sv \
  > $BUILD/logs/build.log 2>&1 || { tail -20 $BUILD/logs/build.log; echo "build failed"; exit 1; }

# RUNS
runs=("$@")
if [ ${#runs[@]} -eq 0 ]; then
  runs=(sustained regs midwindow rates backpressure threshold reset_core reset_cfg reset_min reset_xfer stop plane)
fi
passed=0
failed=0
total=0
for run in "${runs[@]}"; do
  log=$BUILD/logs/$run.log
  $BUILD/obj/tdp_tb "${start_args[@]}" +test=$run +period_ns=8.333 > $log 2>&1
  status=$?
  seconds=$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' $log | tail -1)
  total=$(echo "$total + ${seconds:-0}" | bc)

  # the last line before the simulator's own closing lines decides
  last=$(grep -v '^- ' $log | tail -1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' $log; then
    result=pass
    passed=$((passed + 1))
  else
    result=FAIL
    failed=$((failed + 1))
  fi
  printf '%-14s %-5s %6.2f s  %s\n' "$run" "$result" "${seconds:-0}" "$(grep -m1 'BENCH FAIL' $log)"
done
printf 'total Verilator cpu time %.2f s\n' "$total"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
