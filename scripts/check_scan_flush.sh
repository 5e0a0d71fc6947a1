#!/usr/bin/env bash
# Scan shift flush in Icarus
set -uo pipefail
cd "$(dirname "$0")/.."

if [ $# -ne 2 ]; then
    echo "usage: scripts/check_scan_flush.sh NETLIST BUILD_FOLDER"
    echo "check_scan_flush: FAIL (arguments)"
    exit 1
fi
netlist=$1
out=$2
started=$SECONDS

# Check the tools and inputs
for tool in python3 iverilog vvp timeout; do
    command -v "$tool" >/dev/null || { echo "check_scan_flush: FAIL ($tool not found)"; exit 1; }
done
models=(models/fakeregfile_64x64.sv models/fakeregfile_128x64.sv models/fakeram7_256x32.sv)
for file in "$netlist" "${models[@]}" scripts/scan_flush_tb.sv scripts/scan_netlist.py; do
    [ -f "$file" ] || { echo "check_scan_flush: FAIL (missing $file)"; exit 1; }
done
mkdir -p "$out"
rm -f "$out"/{cells.v,chains.hex,sizes.txt,trace.log,compile.log,scan_flush.vvp,sim.log}

# Trace the chains and build the cell models
# A broken chain is still simulated, so that its first wrong bit is reported beside the trace.
echo "check_scan_flush: tracing the chains of $netlist"
timeout 300 python3 scripts/scan_netlist.py "$netlist" "$out" --models "${models[@]}" | tee "$out/trace.log"
trace_status=${PIPESTATUS[0]}
if [ "$trace_status" -ne 0 ] && [ "$trace_status" -ne 3 ]; then
    echo "check_scan_flush: FAIL (trace, status $trace_status)"
    exit 1
fi
read -r chains shifts <"$out/sizes.txt" || { echo "check_scan_flush: FAIL (no chain sizes)"; exit 1; }
echo "check_scan_flush: traced in $((SECONDS - started)) s"

# Compile the netlist with the cell and macro models
echo "check_scan_flush: compiling $chains chains, $shifts shifts, in Icarus"
if ! timeout 600 iverilog -g2012 -o "$out/scan_flush.vvp" -s scan_flush_tb \
        -Pscan_flush_tb.CHAINS="$chains" -Pscan_flush_tb.SHIFTS="$shifts" \
        scripts/scan_flush_tb.sv "$out/cells.v" "$netlist" "${models[@]}" >"$out/compile.log" 2>&1; then
    head -n 30 "$out/compile.log"
    echo "check_scan_flush: FAIL (compile)"
    exit 1
fi
echo "check_scan_flush: compiled in $((SECONDS - started)) s"

# Shift and read the verdict
limit=${SCAN_FLUSH_SECONDS:-1200}
echo "check_scan_flush: simulating, time-out $limit s"
timeout "$limit" vvp -n "$out/scan_flush.vvp" +chains="$out/chains.hex" 2>&1 | tee "$out/sim.log"
sim_status=${PIPESTATUS[0]}
elapsed=$((SECONDS - started))
if [ "$sim_status" -eq 124 ]; then
    echo "check_scan_flush: FAIL (time-out after $elapsed s)"
    exit 1
fi
verdict=$(grep '^SCAN-FLUSH ' "$out/sim.log" | tail -n 1)
if [ "$sim_status" -ne 0 ] || [ "$verdict" != "SCAN-FLUSH PASS" ]; then
    failed=$(grep -o 'chain *[0-9]* .* FAIL' "$out/sim.log" | awk '{print $2}' | paste -sd, -)
    echo "check_scan_flush: FAIL (chains ${failed:-unknown} in the simulation) after $elapsed s"
    exit 1
fi
if [ "$trace_status" -ne 0 ]; then
    echo "check_scan_flush: FAIL (the trace faults above) after $elapsed s"
    exit 1
fi
echo "check_scan_flush: PASS in $elapsed s"
