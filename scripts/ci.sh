#!/usr/bin/env bash
# Landing checks at full size. Each step prints its verdict; any failed step fails the run.
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci

passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local log=build/ci/$name.log
    local start=$SECONDS
    echo "== $name: $*"
    if "$@" > "$log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL $name ($((SECONDS - start)) s), last lines of $log:"
        tail -n 25 "$log"
    fi
    grep -E '^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)' "$log" || true
}

# Steps side by side, each with its own log, reported as step reports them:
# together NAME... -- COMMAND... -- COMMAND... (one command for each name, in order)
together() {
    local names=()
    while [ "$1" != "--" ]; do
        names+=("$1")
        shift
    done
    shift
    local commands=() current=()
    local word
    for word in "$@"; do
        if [ "$word" = "--" ]; then
            commands+=("$(printf '%q ' "${current[@]}")")
            current=()
        else
            current+=("$word")
        fi
    done
    commands+=("$(printf '%q ' "${current[@]}")")
    if [ "${#names[@]}" -ne "${#commands[@]}" ]; then
        echo "together: ${#names[@]} names for ${#commands[@]} commands"
        failed=$((failed + 1))
        failures+=("together")
        return
    fi
    local start=$SECONDS index pids=()
    for index in "${!names[@]}"; do
        echo "== ${names[$index]}: ${commands[$index]}"
        eval "${commands[$index]}" > "build/ci/${names[$index]}.log" 2>&1 &
        pids+=($!)
    done
    for index in "${!names[@]}"; do
        local name=${names[$index]}
        if wait "${pids[$index]}"; then
            passed=$((passed + 1))
            echo "PASS $name ($((SECONDS - start)) s, side by side with ${#names[@]} steps)"
        else
            failed=$((failed + 1))
            failures+=("$name")
            echo "FAIL $name ($((SECONDS - start)) s), last lines of build/ci/$name.log:"
            tail -n 25 "build/ci/$name.log"
        fi
        grep -E '^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)' "build/ci/$name.log" || true
    done
}

# reference model, the proof of the normalizer's unreachable sign bit, and the high-pass saturation
# proof with its fault
step model python3 -m pytest -q model
step proof bash tests/proofs/run_normalize_sign.sh
step highpass_proof bash tests/proofs/run_highpass_limit.sh
step highpass_proof_fault bash tests/proofs/run_highpass_limit.sh --broken

# release 2.2: the patched sources and the proof that they equal 2.1's outside the change
step eco_sources make build/eco2/pdc_top.f
step eco_proof bash tests/proofs/run_eco2_equal.sh
step eco_proof_fault bash tests/proofs/run_eco2_equal.sh --broken

# benches and mutants at both levels, and the ECO top's patched bench and coverage (its mutants run in
# make signoff: 13.5 minutes here beside the others)
together chan_function top_function eco_function -- \
    signoff run signoff/pdc_chan_g140.toml --only lock,design,bench,coverage,mutants -j 3 --out build/ci/signoff_chan_function -- \
    signoff run signoff/pdc_top_g140.toml --only lock,design,bench,coverage,mutants -j 8 --out build/ci/signoff_top_function -- \
    signoff run signoff/pdc_top_g140_eco2.toml --only lock,design,bench,coverage -j 4 --out build/ci/signoff_eco_function

# the flow at full size, both levels
step flow make -j 2 route

# constraints and taps of the placed levels
step chan_early signoff run signoff/pdc_chan_g140.toml --early build/pdc_chan/placed.def --out build/ci/signoff_chan_early
step top_early signoff run signoff/pdc_top_g140.toml --early build/pdc_top/placed.def --out build/ci/signoff_top_early

# floorplan and scan targets, and the check itself on broken copies
step chan_floorplan env FP_LEVEL=pdc_chan FP_FINAL_DEF=build/pdc_chan/final.def openroad -exit -no_init scripts/check_floorplan.tcl
step top_floorplan env FP_LEVEL=pdc_top FP_FINAL_DEF=build/pdc_top/final.def openroad -exit -no_init scripts/check_floorplan.tcl
# the faults of the two levels side by side, each in a folder of its own
floorplan_faults() {
    local status=0
    FP_LEVELS=pdc_chan FP_FAULT_DIR=build/ci/faults_chan tclsh tests/check_floorplan/run_faults.tcl > build/ci/faults_chan.log 2>&1 &
    local chan=$!
    FP_LEVELS=pdc_top FP_FAULT_DIR=build/ci/faults_top tclsh tests/check_floorplan/run_faults.tcl > build/ci/faults_top.log 2>&1 &
    local top=$!
    wait $chan || status=1
    wait $top || status=1
    cat build/ci/faults_chan.log build/ci/faults_top.log
    return $status
}
step floorplan_faults floorplan_faults

# routed levels: macros, supplies, routing and slack against the pending list
together chan_routed top_routed -- \
    signoff run signoff/pdc_chan_g140.toml --only macros,grid,routing,slack --out build/ci/signoff_chan_routed -- \
    signoff run signoff/pdc_top_g140.toml --only macros,grid,routing,slack --out build/ci/signoff_top_routed

# the last netlist of the flow against the RTL
step equivalence make equiv

# release 2.2: the ECO stage on the routed top through its routing, the masks and the equivalence of
# its netlist with the patched RTL, then its checks on broken inputs
step eco_stage make eco eco-masks eco-equiv
step eco_faults bash tests/faults/eco2_faults.sh

echo "failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
