#!/usr/bin/env bash
# Pair store and tap match mutants against the sttd bench

set -uo pipefail
cd "$(dirname "$0")/.."

OUT=build/mutants-rerun
MUTANTS=(original pending6_stuck0 pending6_stuck1 pending6_inverted)
for bit in 0 1 2 3; do
    MUTANTS+=(tap12_stage${bit}_stuck0 tap12_stage${bit}_stuck1)
done
for bit in 0 1 2 3; do
    MUTANTS+=(tap12_tapstage${bit}_stuck0 tap12_tapstage${bit}_stuck1)
done
if [ $# -gt 0 ]; then
    MUTANTS=("$@")
fi
mkdir -p "$OUT"

# Change one expression in a copy, which must hold it exactly once
patch_copy() {
    python3 - "$@" <<'PYTHON'
import sys

path, before, after = sys.argv[1:4]
text = open(path).read()
if text.count(before) != 1:
    sys.exit(f"mutants: {path} holds '{before}' {text.count(before)} times, expected once")
open(path, "w").write(text.replace(before, after))
PYTHON
}

# Apply one mutant to the copy in $1
apply_mutant() {
    local copy=$1
    local name=$2
    case $name in
        original)
            ;;
        pending6_*)
            local value
            case $name in
                pending6_stuck0) value="1'b0" ;;
                pending6_stuck1) value="1'b1" ;;
                pending6_inverted) value="!half_pending_held[6]" ;;
                *) return 1 ;;
            esac
            patch_copy "$copy/rtl/pair_store.v" "    reg [15:0] half_pending;" \
                "    reg [15:0] half_pending_held;
    wire [15:0] half_pending = {half_pending_held[15:7], $value, half_pending_held[5:0]};" || return 1
            patch_copy "$copy/rtl/pair_store.v" "            half_pending <= 16'd0;
            half_stored <= 16'd0;
            half_reweighted <= 16'd0;
            discarded <= 1'b0;
            last_shift <= 5'd0;" \
                "            half_pending_held <= 16'd0;
            half_stored <= 16'd0;
            half_reweighted <= 16'd0;
            discarded <= 1'b0;
            last_shift <= 5'd0;" || return 1
            patch_copy "$copy/rtl/pair_store.v" "            half_pending <= 16'd0;
            half_stored <= 16'd0;
            half_reweighted <= 16'd0;
            discarded <= 1'b0;
        end" \
                "            half_pending_held <= 16'd0;
            half_stored <= 16'd0;
            half_reweighted <= 16'd0;
            discarded <= 1'b0;
        end" || return 1
            patch_copy "$copy/rtl/pair_store.v" "half_pending <= stored_kept;" "half_pending_held <= stored_kept;" || return 1
            patch_copy "$copy/rtl/pair_store.v" "half_pending[read_entry] <= 1'b0;" \
                "half_pending_held[read_entry] <= 1'b0;" || return 1
            ;;
        tap12_stage?_stuck? | tap12_tapstage?_stuck?)
            local bit=${name//[^0-9]/}
            bit=${bit:2:1}
            local value=${name: -1}
            local mask=""
            local set=""
            for place in 3 2 1 0; do
                if [ "$place" -eq "$bit" ]; then
                    mask+=0
                    set+=$value
                else
                    mask+=1
                    set+=0
                fi
            done
            local entry_stage="active_list[14*e+9 +: 4]"
            local tap="tap_stage"
            if [[ $name == tap12_stage* ]]; then
                entry_stage="((e == 12) ? ((active_list[14*e+9 +: 4] & 4'b$mask) | 4'b$set) : active_list[14*e+9 +: 4])"
            else
                tap="((e == 12) ? ((tap_stage & 4'b$mask) | 4'b$set) : tap_stage)"
            fi
            patch_copy "$copy/rtl/pair_combiner.v" \
                "if (active_list[14*e+13] && active_list[14*e+9 +: 4] == tap_stage && " \
                "if (active_list[14*e+13] && $entry_stage == $tap && " || return 1
            ;;
        *)
            echo "mutants: unknown mutant $name"
            return 1
            ;;
    esac
}

# Copy the RTL once, so that every copy starts from the same sources
unchanged=$OUT/unchanged
rm -rf "$unchanged"
mkdir -p "$unchanged"
cp -r rtl "$unchanged/"

# Build each copy and run the whole sttd bench on it
summary=()
for name in "${MUTANTS[@]}"; do
    copy=$OUT/$name
    rm -rf "$copy"
    mkdir -p "$copy"
    cp -r designs tb tests tools "$copy/"
    cp -r "$unchanged/rtl" "$copy/"
    if ! apply_mutant "$copy" "$name"; then
        summary+=("$name: FAIL the mutant could not be applied")
        continue
    fi
    diff -u "$unchanged/rtl" "$copy/rtl" > "$OUT/$name.diff"
    if [ "$name" != original ] && [ ! -s "$OUT/$name.diff" ]; then
        summary+=("$name: FAIL the copy is unchanged")
        continue
    fi
    echo "mutants: $name, sttd bench in $copy"
    (cd "$copy" && tb/run_bench.sh -R sttd -s verilator) > "$OUT/$name.log" 2>&1
    status=$?
    rm -rf "$copy/build/tb/sttd/verilator"
    grep "^bench: \|^    " "$OUT/$name.log" | sed 's/^/    /'
    failed=$(grep -c "^bench: verilator .* FAIL " "$OUT/$name.log")
    if [ "$name" = original ]; then
        if [ "$status" -eq 0 ]; then
            summary+=("$name: every run passes")
        else
            summary+=("$name: FAIL the unchanged copy fails")
        fi
    elif grep -q "Verilator build failed" "$OUT/$name.log"; then
        summary+=("$name: FAIL the copy did not build")
    elif [ "$status" -ne 0 ] && [ "$failed" -gt 0 ]; then
        summary+=("$name: caught by $failed runs ($(grep "^bench: verilator .* FAIL " "$OUT/$name.log" | awk '{print $3}' | tr '\n' ' ' | sed 's/ $//'))")
    else
        summary+=("$name: SURVIVED every run")
    fi
done

echo "mutants: results"
printf '    %s\n' "${summary[@]}"
! printf '%s\n' "${summary[@]}" | grep -q ": FAIL "
