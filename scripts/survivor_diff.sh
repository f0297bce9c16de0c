#!/usr/bin/env bash
# Differential runs of the mutant survivors of base4 and sttd4

set -uo pipefail
cd "$(dirname "$0")/.."

OUT=build/survivor-diff
SEEDS=(${SEEDS:-1 2 3 4 5 6 7 8})
CYCLES=${CYCLES:-4000000}
JOBS=${JOBS:-4}
RUN_SECONDS=${RUN_SECONDS:-120}
MIN_SYMBOLS=${MIN_SYMBOLS:-$((CYCLES / 1000))}

# Name, revision, mutant and what the runs must show against the unchanged copy of the revision
MODELS=(
    "base4 base4 original reference"
    "survivor5 base4 restart_finger2 same"
    "survivor15 base4 work0_read_high same"
    "survivor20 base4 halve_stage_bit3 same"
    "survivor25 base4 estimate_valid_finger2 same"
    "survivor28 base4 cap_bank_inverted same"
    "restart_finger3 base4 restart_finger3 differ"
    "base base original reference"
    "restart_three_fingers base restart_finger2 differ"
    "cap_bank_three_fingers base cap_bank_inverted differ"
    "sttd4 sttd4 original reference"
    "sttd4_survivor17 sttd4 work0_read_high same"
    "sttd4_survivor24 sttd4 halve_stage_bit3 same"
    "sttd4_survivor100 sttd4 period_saturation_off same"
    "sttd4_survivor111 sttd4 pilot_q_every_cycle same"
    "period_saturation_8 sttd4 period_saturation_8 differ"
    "pilot_q_finger3_stale sttd4 pilot_q_finger3_stale differ"
    "no_second_weights sttd4 no_second_weights differ"
)
mkdir -p "$OUT"

# Change one piece of text in a copy, which must hold it exactly once
patch_copy() {
    python3 - "$@" <<'PYTHON'
import sys

path, before, after = sys.argv[1:4]
text = open(path).read()
if text.count(before) != 1:
    sys.exit(f"survivors: {path} holds '{before}' {text.count(before)} times, expected once")
open(path, "w").write(text.replace(before, after))
PYTHON
}

# Apply one mutant to the RTL copy in $1
apply_mutant() {
    local rtl=$1
    local mutant=$2
    case $mutant in
        original)
            ;;
        restart_finger?)
            local finger=${mutant: -1}
            patch_copy "$rtl/chan_est.v" "                    end else if (update) begin
                        restart[f] <= 1'b0;
                        if (pilot_second) begin
                            estimate_valid[f] <= 1'b1;
                        end
                    end" \
                "                    end else begin
                        if (f == $finger) begin
                            restart[f] <= update ? 1'b1 : !restart[f];
                        end else if (update) begin
                            restart[f] <= 1'b0;
                        end
                        if (update && pilot_second) begin
                            estimate_valid[f] <= 1'b1;
                        end
                    end" || return 1
            ;;
        work0_read_high)
            python3 - "$rtl/sram_512x64.v" <<'PYTHON' || return 1
import sys

path = sys.argv[1]
text = open(path).read()
module = text[text.index("module sram_512x64 ("):text.index("endmodule") + len("endmodule")]
pin = ".A_REN       (ren),"
if module.count(pin) != 1:
    sys.exit(f"survivors: {path} holds '{pin}' {module.count(pin)} times, expected once")
copy = module.replace("module sram_512x64 (", "module sram_512x64_read_high (").replace(pin, ".A_REN       (1'b1),")
open(path, "w").write(text + "\n" + copy + "\n")
PYTHON
            patch_copy "$rtl/ovsf_rake.v" "    sram_512x64 u_work0_ram (" "    sram_512x64_read_high u_work0_ram (" || return 1
            ;;
        halve_stage_bit3)
            patch_copy "$rtl/fht_engine.v" "halve <= (stage_after == 4'd9);" \
                "halve <= ({1'b1, stage_after[2:0]} == 4'd9);" || return 1
            ;;
        estimate_valid_finger2)
            patch_copy "$rtl/chan_est.v" "                        if (moved) begin
                            restart[f] <= 1'b1;
                            estimate_valid[f] <= 1'b0;
                        end
                    end else if (update) begin" \
                "                        if (moved) begin
                            restart[f] <= 1'b1;
                            estimate_valid[f] <= 1'b0;
                        end else if (f == 2) begin
                            estimate_valid[f] <= !estimate_valid[f];
                        end
                    end else if (update) begin" || return 1
            ;;
        period_saturation_off)
            patch_copy "$rtl/block_seq.v" ": (period_blocks == BLOCKS_MAX) ? BLOCKS_MAX" \
                ": 1'b0 ? BLOCKS_MAX" || return 1
            ;;
        period_saturation_8)
            patch_copy "$rtl/block_seq.v" ": (period_blocks == BLOCKS_MAX) ? BLOCKS_MAX" \
                ": (period_blocks >= 5'd8) ? 5'd8" || return 1
            ;;
        pilot_q_every_cycle|pilot_q_finger3_stale)
            local load="        pilot_q <= turn_q[16:1];"
            if [ "$mutant" = pilot_q_finger3_stale ]; then
                load="        if (select_busy && select_finger != 2'd3) begin
            pilot_q <= turn_q[16:1];
        end"
            fi
            patch_copy "$rtl/chan_est.v" "        if (select_busy) begin
            pilot_i <= turn_i[16:1];
            pilot_q <= turn_q[16:1];
        end" \
                "        if (select_busy) begin
            pilot_i <= turn_i[16:1];
        end
$load" || return 1
            ;;
        no_second_weights)
            patch_copy "$rtl/chan_est.v" "            assign weight2 = weight_second;" \
                "            assign weight2 = {(32*FINGERS){1'b0}};" || return 1
            ;;
        cap_bank_inverted)
            patch_copy "$rtl/delay_line.v" "    output reg                  cap_bank," \
                "    output wire                 cap_bank," || return 1
            patch_copy "$rtl/delay_line.v" "    reg [1:0] dout_finger;" \
                "    reg [1:0] dout_finger;
    reg       cap_bank_held;

    assign cap_bank = !cap_bank_held;" || return 1
            patch_copy "$rtl/delay_line.v" "            cap_bank <= 1'b0;" "            cap_bank_held <= 1'b0;" || return 1
            patch_copy "$rtl/delay_line.v" "            if (chip_go) begin
                capture_pending <= chip_capture;
                cap_bank <= chip_bank;" \
                "            cap_bank_held <= cap_bank;
            if (chip_go) begin
                capture_pending <= chip_capture;
                cap_bank_held <= chip_bank;" || return 1
            ;;
        *)
            echo "survivors: unknown mutant $mutant"
            return 1
            ;;
    esac
}

# Write the file list of a copy: the revision's defines, its RTL in the copy, the SRAM models and the bench
file_list() {
    python3 - "$1" "$2" <<'PYTHON'
import json
import sys

revision, rtl = sys.argv[1:3]
design = json.load(open(f"designs/ovsf_rake_{revision}.json"))
for define in design.get("defines") or []:
    print(f"+define+{define}")
for name in design["files"]:
    print(f"{rtl}/{name.removeprefix('rtl/')}")
print("$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
for macro in design["macros"]:
    print(f"$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/{macro}.v")
print("tb/models/sg13g2_slgcp_1.v")
print("tb/differential_tb.sv")
PYTHON
}

# Copy the RTL once, so that every copy starts from the same sources
unchanged=$OUT/unchanged
rm -rf "$unchanged"
mkdir -p "$unchanged"
cp -r rtl "$unchanged/"
began=$(date +%s)

# Make each copy and build it, four at a time
build_model() {
    local name=$1
    local revision=$2
    local mutant=$3
    local copy=$OUT/$name
    rm -rf "$copy"
    mkdir -p "$copy"
    cp -r "$unchanged/rtl" "$copy/"
    if ! apply_mutant "$copy/rtl" "$mutant" > "$copy/apply.log" 2>&1; then
        echo "survivors: FAIL $name, the mutant could not be applied: $(tail -1 "$copy/apply.log")"
        return 1
    fi
    diff -ru "$unchanged/rtl" "$copy/rtl" > "$copy/mutant.diff"
    if [ "$mutant" != original ] && [ ! -s "$copy/mutant.diff" ]; then
        echo "survivors: FAIL $name, the copy is unchanged"
        return 1
    fi
    file_list "$revision" "$copy/rtl" > "$copy/files.f" || return 1

    # Leave the RTL's assertions out, as the sign-off's mutant runs do, so that only the ports are judged
    if ! verilator --binary --timing --no-assert -j 1 -Wno-fatal --timescale 1ns/1ps --x-initial unique --x-assign unique \
            -f "$copy/files.f" --top differential_tb -Mdir "$copy/verilator" -o differential_tb \
            > "$copy/build.log" 2>&1 || [ ! -x "$copy/verilator/differential_tb" ]; then
        echo "survivors: FAIL $name did not build, see $copy/build.log"
        return 1
    fi
    echo "survivors: built $name ($revision, $mutant)"
}

echo "survivors: building ${#MODELS[@]} copies"
failed_builds=0
for model in "${MODELS[@]}"; do
    while [ "$(jobs -rp | wc -l)" -ge "$JOBS" ]; do
        wait -n || failed_builds=$((failed_builds + 1))
    done
    build_model $model &
done
while [ "$(jobs -rp | wc -l)" -gt 0 ]; do
    wait -n || failed_builds=$((failed_builds + 1))
done
if [ "$failed_builds" -ne 0 ]; then
    echo "survivors: FAIL $failed_builds copies did not build"
    exit 1
fi

# Run one copy on one seed, and keep the checkpoints
run_model() {
    local name=$1
    local seed=$2
    local log=$OUT/$name/seed$seed.log
    timeout "$RUN_SECONDS" "$OUT/$name/verilator/differential_tb" "+seed=$seed" "+cycles=$CYCLES" \
        > "$log" 2>&1
    local status=$?
    if [ "$status" -ne 0 ] || ! grep -q "^DIFF END $CYCLES " "$log"; then
        echo "survivors: FAIL $name seed $seed ended with status $status before cycle $CYCLES"
        return 1
    fi
    echo "survivors: ran $name seed $seed"
}

echo "survivors: running each copy on seeds ${SEEDS[*]}, $CYCLES cycles each"
failed_runs=0
for model in "${MODELS[@]}"; do
    read -r name _ <<< "$model"
    for seed in "${SEEDS[@]}"; do
        while [ "$(jobs -rp | wc -l)" -ge "$JOBS" ]; do
            wait -n || failed_runs=$((failed_runs + 1))
        done
        run_model "$name" "$seed" &
    done
done
while [ "$(jobs -rp | wc -l)" -gt 0 ]; do
    wait -n || failed_runs=$((failed_runs + 1))
done
if [ "$failed_runs" -ne 0 ]; then
    echo "survivors: FAIL $failed_runs runs did not finish"
    exit 1
fi

# Check that the unchanged copies saw traffic
for model in "${MODELS[@]}"; do
    read -r name revision mutant expectation <<< "$model"
    [ "$expectation" = reference ] || continue
    for seed in "${SEEDS[@]}"; do
        log=$OUT/$name/seed$seed.log
        symbols=$(sed -n 's/^DIFF symbols \([0-9]*\)$/\1/p' "$log")
        if [ -z "$symbols" ] || [ "$symbols" -lt "$MIN_SYMBOLS" ]; then
            echo "survivors: FAIL $name seed $seed gave ${symbols:-no} symbols, fewer than $MIN_SYMBOLS"
            exit 1
        fi
        if ! grep -q " timed out 0 " "$log"; then
            echo "survivors: FAIL $name seed $seed had an APB access time out"
            exit 1
        fi
        grep "^DIFF stimulus\|^DIFF symbols" "$log" | sed "s/^DIFF /    $name seed $seed: /"
    done
done

# Find the first cycle at which two runs differ, from their checkpoints and then cycle by cycle
first_difference() {
    local name=$1
    local reference=$2
    local seed=$3
    local mismatch
    mismatch=$(python3 - "$OUT/$reference/seed$seed.log" "$OUT/$name/seed$seed.log" <<'PYTHON'
import sys

def checks(path):
    return [line.split()[2:4] for line in open(path) if line.startswith(("DIFF check ", "DIFF END "))]

previous = 0
for (cycle, ours), (_, theirs) in zip(checks(sys.argv[1]), checks(sys.argv[2])):
    if ours != theirs:
        print(previous + 1, cycle)
        break
    previous = int(cycle)
PYTHON
    )
    [ -n "$mismatch" ] || return 0
    read -r from to <<< "$mismatch"
    for model in "$reference" "$name"; do
        timeout "$RUN_SECONDS" "$OUT/$model/verilator/differential_tb" "+seed=$seed" "+cycles=$to" \
            "+dump_from=$from" "+dump_to=$to" > "$OUT/$name/dump$seed-$model.log" 2>&1
    done
    python3 - "$OUT/$name/dump$seed-$reference.log" "$OUT/$name/dump$seed-$name.log" "$from" "$to" <<'PYTHON'
import sys

def cycles(path):
    return [line.split()[2:] for line in open(path) if line.startswith("DIFF cycle ")]

ours, theirs = cycles(sys.argv[1]), cycles(sys.argv[2])
for one, other in zip(ours, theirs):
    if one != other:
        ports = [f"{one[i]} {other[i + 1]} (unchanged {one[i + 1]})" for i in range(1, len(one), 2) if one[i + 1] != other[i + 1]]
        print(f"cycle {one[0]}, {', '.join(ports)}")
        break
else:
    print(f"somewhere in cycles {sys.argv[3]} to {sys.argv[4]}, not found again cycle by cycle")
PYTHON
}

# Compare every copy with the unchanged copy of its revision
summary=()
for model in "${MODELS[@]}"; do
    read -r name revision mutant expectation <<< "$model"
    [ "$expectation" = reference ] && continue
    difference=
    for seed in "${SEEDS[@]}"; do
        found=$(first_difference "$name" "$revision" "$seed")
        if [ -n "$found" ]; then
            difference="seed $seed, $found"
            break
        fi
    done
    total=$((${#SEEDS[@]} * CYCLES))
    if [ -z "$difference" ] && [ "$expectation" = same ]; then
        summary+=("$name ($mutant on $revision): no difference at any output in $total cycles over ${#SEEDS[@]} seeds")
    elif [ -z "$difference" ]; then
        summary+=("$name ($mutant on $revision): FAIL no difference at any output in $total cycles over ${#SEEDS[@]} seeds, expected one")
    elif [ "$expectation" = differ ]; then
        summary+=("$name ($mutant on $revision): differs as expected, first at $difference")
    else
        summary+=("$name ($mutant on $revision): FAIL differs, first at $difference")
    fi
    echo "survivors: compared $name"
done

echo "survivors: results in $(($(date +%s) - began)) s"
printf '    %s\n' "${summary[@]}"
! printf '%s\n' "${summary[@]}" | grep -q ": FAIL "
