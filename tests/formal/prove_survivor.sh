#!/usr/bin/env bash
# Proofs that mutants 91 and 99 change nothing at the ports
set -uo pipefail
cd "$(dirname "$0")/../.."

mutant=${1:-}
case $mutant in
    clear) tasks=${TASKS:-clear_schedule clear_column0 clear_column1 clear_column2 clear_column3 clear_lemma} ;;
    queue) tasks=${TASKS:-queue_relation queue_rate queue_count} ;;
    *)
        echo "usage: tests/formal/prove_survivor.sh clear|queue [BUILD_FOLDER]"
        echo "prove_survivor: FAIL (arguments)"
        exit 1
        ;;
esac
out=${2:-build/formal/$mutant}
mkdir -p "$out"
rm -rf "${out:?}"/base "$out"/changed "$out"/*.il "$out"/*.log "$out"/*.ys "$out"/survivors_*

# Check the tools
for tool in yosys sby yosys-abc yosys-smtbmc yices-smt2; do
    command -v "$tool" >/dev/null || { echo "prove_survivor: FAIL ($tool not found)"; exit 1; }
done

# Copy the RTL, apply BASE_CHANGE to the original and CHANGE to the changed copy, each FILE:LINE:SED
# The default change is the mutant of the mutant run. The changed module is renamed, so that both copies can
# stand in one model.
mutant_91="rtl/pdec_scheduler.sv:393:s/e_kind == KIND_LEAF/!(e_kind == KIND_LEAF)/"
mutant_99="rtl/pdec_kept_index.sv:214:s/occupied\[3'(i) + {1'b0, pop}\]/(i == 0 || occupied[3'(i) + {1'b0, pop}])/"
if [ "$mutant" = clear ]; then change=${CHANGE:-$mutant_91}; else change=${CHANGE:-$mutant_99}; fi

apply() {
    local spec=$1 folder=$2 file line expression before
    IFS=: read -r file line expression <<<"$spec"
    before=$(md5sum <"$folder/$(basename "$file")")
    sed -i "${line}${expression}" "$folder/$(basename "$file")"
    if [ "$(md5sum <"$folder/$(basename "$file")")" = "$before" ]; then
        echo "prove_survivor: FAIL (the change matches nothing on line $line of $file)"
        exit 1
    fi
    echo "prove_survivor: $file line $line changed in $(basename "$folder") to:"
    sed -n "${line}p" "$folder/$(basename "$file")"
}

mkdir -p "$out/base" "$out/changed"
cp rtl/*.sv "$out/base/"
if [ -n "${BASE_CHANGE:-}" ]; then
    apply "$BASE_CHANGE" "$out/base"
fi
changed_file=$(basename "${change%%:*}")
cp "$out/base/$changed_file" "$out/changed/$changed_file"
apply "$change" "$out/changed"
module=${changed_file%.sv}
sed -i "s/^module $module /module ${module}_changed /" "$out/changed/$changed_file"

# Read the models of every task
# Each model toggles its own clock on every proof step, and the clock gates run on the behavioural ICG.
base=$out/base
scope_files="$base/pdec_ladder.sv $base/pdec_scheduler.sv $base/pdec_walker.sv $base/pdec_frozen_bits.sv
    $base/pdec_path_ctrl.sv $base/pdec_kept_index.sv $base/pdec_crc.sv $base/pdec_clock_gate.sv $base/pdec_sorter.sv
    $base/pdec_hist_ram.sv $base/pdec_traceback.sv $base/pdec_payload.sv models/fakeram7_256x32.sv
    tests/formal/icg_cell.sv"

model_script() {
    local task=$1
    echo "read_verilog -formal tests/formal/proof_clock.v"
    case $task in
        clear_schedule)
            echo "read_slang --top pdec_clear_schedule $base/pdec_scheduler.sv $base/pdec_walker.sv" \
                "$base/pdec_frozen_bits.sv $out/changed/pdec_scheduler.sv tests/formal/clear_schedule.sv" ;;
        clear_column*)
            echo "read_slang --top pdec_clear_partial_sums -G COLUMN=${task#clear_column} $base/pdec_psum.sv" \
                "$base/pdec_clock_gate.sv tests/formal/icg_cell.sv tests/formal/clear_tracker.sv" \
                "tests/formal/clear_partial_sums.sv" ;;
        clear_lemma)
            echo "read_slang --top pdec_pass_scope --blackboxed-module fakeram7_256x32" $scope_files \
                "tests/formal/clear_tracker.sv tests/formal/pdec_pass_scope.sv tests/formal/clear_lemma.sv" ;;
        queue_relation)
            echo "read_slang --top pdec_queue_relation $base/pdec_kept_index.sv $out/changed/pdec_kept_index.sv" \
                "tests/formal/queue_relation.sv" ;;
        queue_rate|queue_count)
            echo "read_slang --top pdec_pass_scope --blackboxed-module fakeram7_256x32" $scope_files \
                "tests/formal/pdec_pass_scope.sv tests/formal/${task}_lemma.sv" ;;
    esac
    echo "hierarchy -top $(top_of "$task")"
    echo "proc"
    echo "flatten"
    case $task in
        clear_lemma|queue_rate|queue_count)
            # Start the scope from any state, since each lemma resets it on the first edge
            echo "expose -evert t:fakeram7_256x32"
            echo "setundef -undriven -anyseq"
            echo "clk2fflogic" ;;
        *)
            # Start both copies from zeros, as the mutant run does
            echo "clk2fflogic"
            echo "setundef -zero -init" ;;
    esac
    echo "opt_clean"
    echo "write_rtlil $out/$task.il"
}

top_of() {
    case $1 in
        clear_schedule) echo pdec_clear_schedule ;;
        clear_column*) echo pdec_clear_partial_sums ;;
        queue_relation) echo pdec_queue_relation ;;
        *) echo pdec_pass_scope ;;
    esac
}

for task in $tasks; do
    echo "prove_survivor: building the $task model"
    model_script "$task" >"$out/$task.ys"
    if ! yosys -q -l "$out/$task.log" -s "$out/$task.ys" >/dev/null 2>&1; then
        tail -n 20 "$out/$task.log"
        echo "prove_survivor: FAIL (model of $task)"
        exit 1
    fi
done

# Prove the tasks, two at a time, since each k-induction runs its base case and step side by side
cp tests/formal/survivors.sby "$out/survivors.sby"
echo "prove_survivor: proving $tasks"
start=$SECONDS
(cd "$out" && timeout "${PROOF_SECONDS:-2400}" sby -j "${PROOF_JOBS:-2}" -f survivors.sby $tasks) 2>&1 \
    | tee "$out/sby.log" | grep --line-buffered -E 'summary: (successful|engine_0 .* returned|  failed)|DONE'
failed=0
for task in $tasks; do
    verdict=$(cat "$out/survivors_$task/status" 2>/dev/null)
    echo "prove_survivor: $task says ${verdict:-nothing}"
    [ "${verdict%% *}" = "PASS" ] || failed=1
done
echo "prove_survivor: $mutant proofs took $((SECONDS - start)) s"
if [ "$failed" -ne 0 ]; then
    echo "prove_survivor: FAIL"
    exit 1
fi
echo "prove_survivor: PASS"
