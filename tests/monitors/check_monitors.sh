#!/usr/bin/env bash
# Testbench runs with monitors inside the design
set -uo pipefail
cd "$(dirname "$0")/../.."

out=${1:-build/monitors}
jobs=${JOBS:-4}
mkdir -p "$out"
rm -rf "${out:?}"/rtl "$out"/obj "$out"/*.log

# Check the tools
for tool in verilator python3; do
    command -v "$tool" >/dev/null || { echo "check_monitors: FAIL ($tool not found)"; exit 1; }
done

# Copy the RTL and apply an optional change, FILE:LINE:SED
# A change shows that the monitors catch a fault, and the runs then fail.
mkdir -p "$out/rtl"
cp rtl/*.sv "$out/rtl/"
if [ -n "${CHANGE:-}" ]; then
    IFS=: read -r file line expression <<<"$CHANGE"
    sed -i "${line}${expression}" "$out/rtl/$(basename "$file")"
    if cmp -s "$file" "$out/rtl/$(basename "$file")"; then
        echo "check_monitors: FAIL (the change matches nothing on line $line of $file)"
        exit 1
    fi
    echo "check_monitors: $file line $line changed to:"
    sed -n "${line}p" "$out/rtl/$(basename "$file")"
fi

# Build the bench with the monitors bound into path control, the scheduler and the ladder
# The bench's own thread makes one very long C++ function, which takes minutes to optimise, so the model is
# compiled without optimisation and the runs take a little longer instead.
echo "check_monitors: building the bench"
bench_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
start=$SECONDS
if ! verilator --cc --main --exe --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
        -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique --output-groups "$jobs" \
        --output-split-cfuncs 1000 --Mdir "$out/obj" --prefix Vbench --top-module pdec_tb -o bench \
        models/*.sv "$out"/rtl/*.sv tests/formal/icg_cell.sv tests/formal/clear_tracker.sv tb/pdec_tb_monitors.sv \
        $bench_files >"$out/build.log" 2>&1; then
    grep -m 20 '%Error' "$out/build.log"
    echo "check_monitors: FAIL (build)"
    exit 1
fi
if ! make -s -C "$out/obj" -f Vbench.mk -j "$jobs" OPT_FAST=-O0 OPT_GLOBAL=-O1 >"$out/compile.log" 2>&1; then
    grep -m 20 'error' "$out/compile.log"
    echo "check_monitors: FAIL (compile)"
    exit 1
fi
echo "check_monitors: built in $((SECONDS - start)) s"

# Run every bench run of design.json
python3 -c 'import json; [print(p) for p in json.load(open("design.json"))["bench"]["plusargs"]]' >"$out/runs.txt"
start=$SECONDS
tr '\n' '\0' <"$out/runs.txt" | xargs -0 -P "$jobs" -I {} sh -c \
    'name=$(echo "{}" | tr -d "+" | tr " " ","); timeout 120 "$1/obj/bench" {} +period_ns=1 >"$1/$name.log" 2>&1' \
    _ "$out"
echo "check_monitors: ran $(wc -l <"$out/runs.txt") runs in $((SECONDS - start)) s"

# Read each run's verdict and monitor lines
failed=0
while read -r plusargs; do
    name=$(echo "$plusargs" | tr -d '+' | tr ' ' ',')
    log="$out/$name.log"
    verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1)
    errors=$(grep -c 'MONITOR ERROR' "$log")
    echo "check_monitors: $name: ${verdict:-no verdict}, $errors monitor errors"
    grep '^monitor:' "$log" | sed 's/^/    /'
    grep -m 3 'MONITOR ERROR' "$log" | sed 's/^/    /'
    if [ "$verdict" != "BENCH PASS" ] || [ "$errors" -ne 0 ]; then
        failed=1
    fi
done <"$out/runs.txt"
if [ "$failed" -ne 0 ]; then
    echo "check_monitors: FAIL"
    exit 1
fi
echo "check_monitors: PASS"
