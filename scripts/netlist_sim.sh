KIT=$PDK_ROOT/ihp-sg13g2/libs.ref
SRAM_MODELS=$KIT/sg13g2_sram/verilog

# CELL MODELS
# Icarus rejects the specify blocks of the kit's cell models, so a run-time copy drops them and wires the
# delayed_ nets of their timing checks straight to the pins. Flop and latch outputs get a delay of 0.1 ns.
# Clock buffers and gates have none, so without it a flop deep in the clock tree samples data that was
# launched on the same edge.
prepare_models() {
  local dir=$1
  mkdir -p "$dir"
  sed -e '/^\s*specify\s*$/,/^\s*endspecify/d' \
      -e '/^\s*wire delayed_/d' \
      -e 's/delayed_//g' \
      -e 's/buf (\(Q\|Q_N\), /buf #0.1 (\1, /' \
      "$KIT/sg13g2_stdcell/verilog/sg13g2_stdcell.v" > "$dir/sg13g2_stdcell.v" || return 1
  if grep -q specify "$dir/sg13g2_stdcell.v" || ! grep -q 'buf #0.1 (Q,' "$dir/sg13g2_stdcell.v"; then
    echo "cell model copy is not as expected: $dir/sg13g2_stdcell.v"
    return 1
  fi
}

# COMPILE
# compile_netlist OUTPUT TOP TESTBENCH NETLIST MODEL_DIR. The SRAM models are found by module name.
compile_netlist() {
  iverilog -g2012 -DFUNCTIONAL -o "$1" -s "$2" \
    -y "$SRAM_MODELS" -Y .v \
    "$3" "$4" \
    "$5/sg13g2_stdcell.v" "$KIT/sg13g2_stdcell/verilog/sg13g2_udp.v" \
    "$SRAM_MODELS/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
}

now() {
  date +%s.%N
}

elapsed() {
  printf '%.1f' "$(echo "$(now) - $1" | bc)"
}
