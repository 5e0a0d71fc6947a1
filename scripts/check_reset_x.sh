#!/usr/bin/env bash
# Four-state reset check in Icarus
set -uo pipefail
cd "$(dirname "$0")/.."

out=${1:-build/check/reset_x}
rtl_dir=${RTL_DIR:-rtl}
mkdir -p "$out"

# Elaborate the RTL to plain Verilog
# Icarus lacks array parameters, so Yosys elaborates the RTL first and Icarus runs its output.
echo "check_reset_x: elaborating the RTL with Yosys"
for tool in yosys iverilog vvp; do
    command -v "$tool" >/dev/null || { echo "check_reset_x: FAIL ($tool not found)"; exit 1; }
done
lib_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
cell_model=$lib_dir/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
[ -f "$cell_model" ] || { echo "check_reset_x: FAIL (missing $cell_model)"; exit 1; }
cat >"$out/elaborate.ys" <<YOSYS
read_liberty -lib $lib_dir/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
read_liberty -lib $lib_dir/lib/NLDM/fakeregfile_64x64.lib
read_liberty -lib $lib_dir/lib/NLDM/fakeregfile_128x64.lib
read_liberty -lib $lib_dir/lib/NLDM/fakeram7_256x32.lib
read_slang $(ls "$rtl_dir"/*.sv | tr '\n' ' ')
hierarchy -check -top pdec
proc
bwmuxmap
bmuxmap
demuxmap
opt_clean
write_verilog -noattr $out/pdec_elaborated.v
YOSYS
if ! yosys -q -l "$out/elaborate.log" -s "$out/elaborate.ys" >/dev/null 2>&1; then
    tail -n 20 "$out/elaborate.log"
    echo "check_reset_x: FAIL (elaboration)"
    exit 1
fi

# Compile with the macro and cell models
echo "check_reset_x: compiling in Icarus"
if ! iverilog -g2012 -o "$out/reset_x.vvp" -s pdec_reset_x_tb \
        tests/reset_x/pdec_reset_x_tb.sv "$out/pdec_elaborated.v" models/*.sv "$cell_model" \
        >"$out/compile.log" 2>&1; then
    grep -v 'sorry: ifnone' "$out/compile.log" | head -n 30
    echo "check_reset_x: FAIL (compile)"
    exit 1
fi

# Simulate and read the verdict
echo "check_reset_x: simulating"
timeout 300 vvp -n "$out/reset_x.vvp" >"$out/sim.log" 2>&1
status=$?
cat "$out/sim.log"
if [ $status -ne 0 ] || [ "$(tail -n 2 "$out/sim.log" | grep -c '^RESET-X PASS$')" -ne 1 ]; then
    echo "check_reset_x: FAIL"
    exit 1
fi
echo "check_reset_x: PASS"
