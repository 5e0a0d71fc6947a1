#!/usr/bin/env bash
# Drain proofs of the end-of-pass scope
set -uo pipefail
cd "$(dirname "$0")/../.."

mode=${1:-}
case $mode in
    lemma|miter|relation) ;;
    *)
        echo "usage: tests/formal/prove_drain.sh lemma|miter|relation [BUILD_FOLDER]"
        echo "prove_drain: FAIL (arguments)"
        exit 1
        ;;
esac
out=${2:-build/formal/$mode}
mkdir -p "$out"
rm -rf "${out:?}"/rtl "$out"/*.il "$out"/*.log "$out"/*.ys "$out/$mode" "$out/${mode}_"*

# Check the tools
for tool in yosys sby yosys-abc yosys-smtbmc yices-smt2; do
    command -v "$tool" >/dev/null || { echo "prove_drain: FAIL ($tool not found)"; exit 1; }
done

# Copy the RTL of the scope and apply the change, FILE:LINE:SED
# The default change of both miters is mutant 104 of the mutant run: every list pass drains 4 cycles instead of 8.
mutant_104="rtl/pdec_walker.sv:152:s/(list_mode \&\& !frozen_now\[0\])/(list_mode \&\& !1'b1)/"
if [ "$mode" != lemma ]; then
    change=${CHANGE:-$mutant_104}
else
    change=${CHANGE:-}
fi
files="pdec_ladder.sv pdec_scheduler.sv pdec_walker.sv pdec_frozen_bits.sv pdec_path_ctrl.sv pdec_kept_index.sv
       pdec_crc.sv pdec_clock_gate.sv pdec_sorter.sv pdec_hist_ram.sv pdec_traceback.sv pdec_payload.sv"
mkdir -p "$out/rtl"
for file in $files; do
    cp "rtl/$file" "$out/rtl/$file"
done
if [ -n "$change" ]; then
    IFS=: read -r file line expression <<<"$change"
    sed -i "${line}${expression}" "$out/rtl/$(basename "$file")"
    if cmp -s "$file" "$out/rtl/$(basename "$file")"; then
        echo "prove_drain: FAIL (the change matches nothing on line $line of $file)"
        exit 1
    fi
    echo "prove_drain: $file line $line changed to:"
    sed -n "${line}p" "$out/rtl/$(basename "$file")"
fi

# Read one copy of the scope, flattened, with the history macro cut out
# The scope toggles its own clock on every proof step. Clock gates become logic on that global clock before the
# zero start of the miter, so the gate latches of both copies start equal.
read_scope() {
    cat <<YOSYS
read_slang --top pdec_ladder --top pdec_scheduler --top pdec_path_ctrl --blackboxed-module fakeram7_256x32 \
    $(for file in $files; do echo -n "$1/$file "; done) models/fakeram7_256x32.sv tests/formal/icg_cell.sv
read_verilog -sv -formal tests/formal/pdec_end_of_pass.sv
hierarchy -top pdec_end_of_pass
proc
flatten
expose -evert t:fakeram7_256x32
YOSYS
}

# Build the lemma's checker around one copy
# The checker reads the walker, the scheduler pipeline and the sorter stages, which expose brings out as ports.
lemma_script() {
    read_scope "$out/rtl"
    cat <<YOSYS
expose w:clk w:u_scheduler.u_walker.drain w:u_scheduler.u_walker.drain_count w:u_scheduler.u_walker.stages \
    w:u_scheduler.u_walker.list_mode w:u_ladder.state w:u_path_ctrl.list_mode w:u_path_ctrl.sorter_busy \
    w:u_scheduler.r_valid w:u_scheduler.r_kind w:u_scheduler.r_frozen w:u_scheduler.x_valid w:u_scheduler.x_kind \
    w:u_scheduler.x_frozen w:u_scheduler.e_valid w:u_scheduler.e_kind w:u_scheduler.e_frozen w:leaf_valid \
    w:leaf_frozen w:u_path_ctrl.u_sorter.leaf_stage_valid w:u_path_ctrl.u_sorter.leaf_stage_frozen \
    w:u_path_ctrl.u_sorter.child_stage_valid w:u_path_ctrl.u_sorter.compare_stage_valid \
    w:u_path_ctrl.u_sorter.surv_valid_reg
read_verilog -sv -formal tests/formal/drain_lemma.sv
hierarchy -top pdec_drain_lemma
proc
flatten
setundef -undriven -anyseq
clk2fflogic
opt_clean
write_rtlil $out/$mode.il
YOSYS
}

# Build the miter of the original scope against the changed one
# The history macro's pins are compared and its read data is one shared input.
miter_script() {
    read_scope rtl
    echo "rename pdec_end_of_pass gold"
    echo "design -stash gold"
    read_scope "$out/rtl"
    cat <<YOSYS
rename pdec_end_of_pass gate
design -stash gate
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
miter -equiv -flatten -make_assert gold gate miter
hierarchy -top miter
clk2fflogic
setundef -zero -init
write_rtlil $out/$mode.il
YOSYS
}

# Build the miter with every register of the two copies compared, but the five that the change moves
# The checker relates those five and gives the lemma's steps, so that k-induction closes.
relation_script() {
    for copy in gold gate; do
        if [ $copy = gold ]; then read_scope rtl; else read_scope "$out/rtl"; fi
        cat <<YOSYS
expose -dff w:* w:*running %d w:*drain %d w:*drain_count %d w:*end_pending %d w:u_ladder.state %d
expose w:clk w:*enable_latched
rename pdec_end_of_pass $copy
design -stash $copy
YOSYS
    done
    cat <<YOSYS
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
miter -equiv -flatten -make_assert gold gate miter
expose w:gold.clk w:gold.u_scheduler.u_walker.running w:gold.u_scheduler.u_walker.drain \
    w:gold.u_scheduler.u_walker.drain_count w:gold.u_scheduler.u_walker.started w:gold.u_path_ctrl.end_pending \
    w:gold.u_ladder.state w:gate.u_scheduler.u_walker.running w:gate.u_scheduler.u_walker.drain \
    w:gate.u_scheduler.u_walker.drain_count w:gate.u_path_ctrl.end_pending w:gate.u_ladder.state \
    w:gold.u_scheduler.u_walker.stages w:gold.pass_n w:gold.u_scheduler.u_walker.list_mode \
    w:gold.u_path_ctrl.list_mode w:gold.u_path_ctrl.sorter_busy w:gold.u_scheduler.r_valid w:gold.u_scheduler.r_kind \
    w:gold.u_scheduler.r_frozen w:gold.u_scheduler.x_valid w:gold.u_scheduler.x_kind w:gold.u_scheduler.x_frozen \
    w:gold.u_scheduler.e_valid w:gold.u_scheduler.e_kind w:gold.u_scheduler.e_frozen w:gold.leaf_valid \
    w:gold.leaf_frozen w:gold.u_path_ctrl.u_sorter.leaf_stage_valid w:gold.u_path_ctrl.u_sorter.leaf_stage_frozen \
    w:gold.u_path_ctrl.u_sorter.child_stage_valid w:gold.u_path_ctrl.u_sorter.compare_stage_valid \
    w:gold.u_path_ctrl.u_sorter.surv_valid_reg w:gold.u_path_ctrl.result_valid_reg \
    w:gold.u_path_ctrl.u_traceback.choose_stage w:gold.u_path_ctrl.u_traceback.reading \
    w:gold.u_path_ctrl.u_traceback.data_valid
read_verilog -sv -formal tests/formal/drain_relation.sv
hierarchy -top pdec_drain_relation
proc
flatten
setundef -undriven -anyseq
clk2fflogic
setundef -zero -init
opt_clean
write_rtlil $out/$mode.il
YOSYS
}

echo "prove_drain: building the $mode model"
"${mode}_script" >"$out/$mode.ys"
if ! yosys -q -l "$out/$mode.log" -s "$out/$mode.ys" >/dev/null 2>&1; then
    tail -n 20 "$out/$mode.log"
    echo "prove_drain: FAIL (model)"
    exit 1
fi

# Prove every task of the configuration
cp tests/formal/drain.sby "$out/$mode.sby"
tasks=$(sed -n "/^\[tasks\]/,/^\[/p" tests/formal/drain.sby | grep "^${mode}_" | tr '\n' ' ')
echo "prove_drain: proving $tasks"
(cd "$out" && timeout "${PROOF_SECONDS:-3600}" sby -f "$mode.sby" $tasks) | tee "$out/sby.log"
failed=0
for task in $tasks; do
    verdict=$(cat "$out/${mode}_$task/status" 2>/dev/null || cat "$out/$task/status" 2>/dev/null)
    echo "prove_drain: $task says ${verdict:-nothing}"
    [ "${verdict%% *}" = "PASS" ] || failed=1
done
if [ "$failed" -ne 0 ]; then
    echo "prove_drain: FAIL"
    exit 1
fi
echo "prove_drain: PASS"
