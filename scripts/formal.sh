#!/usr/bin/env bash
# Counter proofs

set -uo pipefail
cd "$(dirname "$0")/.."

OUT=build/formal
LIMIT_SECONDS=600
mkdir -p "$OUT"

# Run one sby task and print its verdict line and time
run_task() {
    local sby_file=$1
    local task=$2
    local folder=$3
    local began=$SECONDS
    timeout "$LIMIT_SECONDS" sby -f -d "$folder" "$sby_file" "$task" > "$folder.log" 2>&1
    local status=$?
    local done_line
    done_line=$(grep -o "DONE (.*)" "$folder.log" | tail -1)
    echo "formal: $task in $folder: ${done_line:-no verdict, sby exit $status} after $((SECONDS - began)) s"
    [ "$status" -eq 0 ] && [[ $done_line == "DONE (PASS, rc=0)" ]]
}

# Print the counts around the failing step of a counterexample
show_trace() {
    python3 - "$1" <<'PYTHON'
import sys

names = ("past_overrun_count", "overrun_count", "past_overrun", "past_drop_count", "drop_count",
         "past_drop_increment", "rst_n", "past_overrun_write", "past_drop_write")
codes = {}
values = {}
steps = []
depth = 0
for line in open(sys.argv[1]):
    words = line.split()
    if not words:
        continue
    if words[0] == "$scope":
        depth += 1
    elif words[0] == "$upscope":
        depth -= 1
    elif words[0] == "$var" and depth == 1 and words[4] in names:
        codes[words[3]] = words[4]
    elif words[0].startswith("#"):
        if values:
            steps.append(dict(values))
    elif words[0].startswith("b") and len(words) == 2 and words[1] in codes:
        values[codes[words[1]]] = int(words[0][1:], 2)
    elif words[0][0] in "01" and words[0][1:] in codes:
        values[codes[words[0][1:]]] = int(words[0][0])
steps.append(dict(values))
last = steps[-1]
print("formal:   last step " + ", ".join(f"{name} {last[name]:#x}" for name in names if name in last))
PYTHON
}

# Prove every revision, then reach the covers
if [ "${1:-}" != fault ]; then
    failures=0
    for task in base sttd base4 sttd4 base_cover sttd_cover base4_cover sttd4_cover; do
        run_task formal/counters.sby "$task" "$OUT/$task" || failures=$((failures + 1))
    done
    if [ "$failures" -ne 0 ]; then
        echo "formal: FAIL $failures of 8 tasks did not pass"
        exit 1
    fi
    echo "formal: PASS every revision proved, every cover reached"
    exit 0
fi

# Remove one saturation in a copy of the register file, which each proof must refuse
FAULT=$OUT/fault
rm -rf "$FAULT"
mkdir -p "$FAULT"
sed "s/if (overrun_count != 16'hFFFF) begin/if (1'b1) begin/" rtl/reg_file.v > "$FAULT/overrun_wraps.v"
sed "s/drops <= drops_sum\[16\] ? 16'hFFFF : drops_sum\[15:0\];/drops <= drops_sum[15:0];/" rtl/reg_file.v > "$FAULT/drops_wrap.v"

refused=0
for fault in base:overrun_wraps sttd:overrun_wraps base4:overrun_wraps sttd4:overrun_wraps sttd:drops_wrap sttd4:drops_wrap; do
    task=${fault%%:*}
    copy=${fault#*:}
    if cmp -s rtl/reg_file.v "$FAULT/$copy.v"; then
        echo "formal: FAIL the fault $copy was not applied"
        continue
    fi
    sed "s#^rtl/reg_file.v\$#reg_file.v $FAULT/$copy.v#" formal/counters.sby > "$FAULT/$copy.sby"
    echo "formal: proving $task on $copy.v, which must fail"
    if run_task "$FAULT/$copy.sby" "$task" "$FAULT/${task}_$copy"; then
        echo "formal: FAIL the $task proof passed on $copy.v"
        continue
    fi
    if ! grep -q "failed assertion" "$FAULT/${task}_$copy.log"; then
        echo "formal: FAIL the $task proof on $copy.v ended without a counterexample"
        continue
    fi
    grep "summary: .*returned\|failed assertion" "$FAULT/${task}_$copy.log" | sed 's/^.*summary: */formal:   /'
    show_trace "$(ls "$FAULT/${task}_$copy"/engine_0/trace*.vcd | head -1)"
    refused=$((refused + 1))
done
if [ "$refused" -ne 6 ]; then
    echo "formal: FAIL $((6 - refused)) of 6 faults were not refused"
    exit 1
fi
echo "formal: every fault refused with a counterexample"
