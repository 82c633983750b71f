#!/usr/bin/env bash
# Four-state reset check
set -uo pipefail

rtl_dir=${1:-rtl}
out_dir=${2:-build/fourstate}
pdk_root=${PDK_ROOT:-/opt/pdk}
export TMPDIR=/tmp

fail() {
  echo "fourstate: FAIL ($1)"
  exit 1
}

# Check tools and kit models
for tool in jq yosys iverilog vvp timeout; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done

cell_models=$pdk_root/sky130A/libs.ref/sky130_fd_sc_hd/verilog
cell_lib=$pdk_root/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
sram_models=$pdk_root/sky130A/libs.ref/sky130_sram_macros/verilog
macro_names="sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8"
macros=$(for name in $macro_names; do echo -n "$sram_models/$name.v "; done)
for file in $cell_models/primitives.v $cell_models/sky130_fd_sc_hd.v $cell_lib $macros; do
  [ -f "$file" ] || fail "$file not found"
done

# Copy the SRAM models for Icarus
# Icarus rejects the models' use of mem in a $display ahead of its declaration,
# so the copies declare it first. They also print no access messages.
mkdir -p "$out_dir/models" || fail "cannot create $out_dir"
sim_macros=""
for name in $macro_names; do
  sed -e "1i // Copied from $sram_models/$name.v by tests/fourstate/run.sh" \
      -e '/^reg \[DATA_WIDTH-1:0\] *mem \[0:RAM_DEPTH-1\];/d' \
      -e '/^  parameter T_HOLD/a reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];' \
      -e 's/^\(  parameter VERBOSE = \)1 ;/\10 ;/' \
      "$sram_models/$name.v" > "$out_dir/models/$name.v"
  grep -q '^  parameter VERBOSE = 0 ;' "$out_dir/models/$name.v" || fail "cannot adapt the model of $name"
  sim_macros="$sim_macros $out_dir/models/$name.v"
done

# List the RTL in design order
rtl_files=$(jq -r '.files[]' design.json | sed "s|^rtl/|$rtl_dir/|" | tr '\n' ' ') || fail "cannot read design.json"
for file in $rtl_files; do
  [ -f "$file" ] || fail "$file not found"
done

# Write the RTL as a plain Verilog netlist
# Icarus 13 cannot read the RTL itself: it rejects the named struct assignment
# patterns in dpp_solver and misreads genvar indices in the energy engines' port
# connections. Yosys elaborates it instead. Only proc and clean-up run, so each
# reset stays a multiplexer that passes an unknown on, as gates would.
echo "fourstate: elaborating $rtl_dir with yosys read_slang"
yosys -q -l "$out_dir/yosys.log" -p "
  read_liberty -lib $cell_lib
  read_verilog -lib $macros
  read_slang --top eulytite_dpp --ignore-assertions $rtl_files
  hierarchy -check -top eulytite_dpp
  proc -norom
  bwmuxmap
  opt_clean
  write_verilog -noattr $out_dir/eulytite_dpp.v
" || fail "yosys could not elaborate $rtl_dir, see $out_dir/yosys.log"

# Compile the bench, kit models and netlist
# The bench goes first so that its timescale also applies to the SRAM models,
# which have none.
echo "fourstate: compiling with $(iverilog -V 2>&1 | head -n 1)"
iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY= -s fourstate_tb -o "$out_dir/fourstate.vvp" \
  tests/fourstate/fourstate_tb.sv \
  $cell_models/primitives.v \
  $cell_models/sky130_fd_sc_hd.v \
  $sim_macros \
  "$out_dir/eulytite_dpp.v" > "$out_dir/iverilog.log" 2>&1 \
  || { cat "$out_dir/iverilog.log"; fail "iverilog could not compile"; }

# Simulate
echo "fourstate: simulating"
timeout 120 vvp -n "$out_dir/fourstate.vvp" | tee "$out_dir/fourstate.log"
status=${PIPESTATUS[0]}
[ "$status" -eq 124 ] && fail "simulation timed out after 120 s"
[ "$status" -eq 0 ] || fail "simulation exited with status $status"
grep -q '^FOURSTATE PASS' "$out_dir/fourstate.log" || fail "no FOURSTATE PASS line"
echo "fourstate: PASS"
