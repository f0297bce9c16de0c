#!/usr/bin/env bash
# Faulty RTL copies for the energy read and commit meet tests

set -uo pipefail
cd "$(dirname "$0")/.."

OUT=build/fault-copies
REVISION=${REVISION:-base}
FAULTS=(energy_no_wait energy_stale auto_ignored loser_dropped commit_no_period)
if [ $# -gt 0 ]; then
    FAULTS=("$@")
fi
mkdir -p "$OUT"

# Change one piece of text in a copy, which must hold it exactly once
patch_copy() {
    python3 - "$@" <<'PYTHON'
import sys

path, before, after = sys.argv[1:4]
text = open(path).read()
if text.count(before) != 1:
    sys.exit(f"faults: {path} holds '{before}' {text.count(before)} times, expected once")
open(path, "w").write(text.replace(before, after))
PYTHON
}

# Apply one fault to the copy in $1, and name the run that must catch it
apply_fault() {
    local copy=$1
    local name=$2
    case $name in
        energy_no_wait)
            patch_copy "$copy/rtl/energy_acc.v" "&& !energy_busy && !tap_valid && !sched_busy && !sched_rd;" \
                "&& !sched_rd;" || return 1
            ;;
        energy_stale)
            patch_copy "$copy/rtl/energy_acc.v" "                energy_rd_data <= port_bank ? word1 : word0;
            end" "                energy_rd_data <= port_bank ? word1 : word0;
            end
            if (energy_rd_req && energy_busy && !energy_rd_ack && !port_wait && !port_settle && !port_take) begin
                energy_rd_ack <= 1'b1;
            end" || return 1
            ;;
        auto_ignored)
            patch_copy "$copy/rtl/reg_file.v" "wire take_sched = block_start && ctrl_auto && sched_pending;" \
                "wire take_sched = block_start && ctrl_auto && sched_pending && !commit_pending;" || return 1
            patch_copy "$copy/rtl/reg_file.v" "wire take_shadow = block_start && !ctrl_auto && commit_pending;" \
                "wire take_shadow = block_start && commit_pending;" || return 1
            ;;
        loser_dropped)
            patch_copy "$copy/rtl/reg_file.v" "end else if (take_sched) begin
                sched_pending <= 1'b0;" "end else if (take_sched || take_shadow) begin
                sched_pending <= 1'b0;" || return 1
            ;;
        commit_no_period)
            patch_copy "$copy/rtl/reg_file.v" "assign commit_apply = take_shadow;" \
                "assign commit_apply = 1'b0;" || return 1
            ;;
        *)
            echo "faults: unknown fault $name"
            return 1
            ;;
    esac
}

run_of() {
    case $1 in
        energy_*) [ "$REVISION" = sttd ] && echo periods || echo energy ;;
        *) echo scheduler ;;
    esac
}

# Copy the RTL once, so that every copy starts from the same sources
unchanged=$OUT/unchanged
rm -rf "$unchanged"
mkdir -p "$unchanged"
cp -r rtl "$unchanged/"

# Each copy must fail its run
summary=()
for name in "${FAULTS[@]}"; do
    copy=$OUT/$REVISION-$name
    rm -rf "$copy"
    mkdir -p "$copy"
    cp -r designs tb tests tools "$copy/"
    cp -r "$unchanged/rtl" "$copy/"
    if ! apply_fault "$copy" "$name"; then
        summary+=("$name: FAIL the fault could not be applied")
        continue
    fi
    diff -u "$unchanged/rtl" "$copy/rtl" > "$OUT/$REVISION-$name.diff"
    run=$(run_of "$name")
    echo "faults: $name, $REVISION run $run in $copy"
    (cd "$copy" && tb/run_bench.sh -R "$REVISION" -s verilator "$run") > "$OUT/$REVISION-$name.log" 2>&1
    status=$?
    rm -rf "$copy/build/tb/$REVISION/verilator"
    grep "^bench: verilator\|^    " "$OUT/$REVISION-$name.log" | sed 's/^/    /'
    if grep -q "Verilator build failed" "$OUT/$REVISION-$name.log"; then
        summary+=("$name: FAIL the copy did not build")
    elif [ "$status" -ne 0 ]; then
        summary+=("$name: caught by $run, $(grep -m 1 "^    ERROR\|^    BENCH FAIL" "$OUT/$REVISION-$name.log" | sed 's/^ *//')")
    else
        summary+=("$name: FAIL $run passes on the faulty copy")
    fi
done

echo "faults: results"
printf '    %s\n' "${summary[@]}"
! printf '%s\n' "${summary[@]}" | grep -q ": FAIL "
