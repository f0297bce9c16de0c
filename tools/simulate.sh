#!/usr/bin/env bash
# Bench simulation

set -euo pipefail

if [ $# -lt 5 ]; then
    echo "usage: tools/simulate.sh FILES TOP DESIGN CACHE START [PLUSARG...]" >&2
    echo "START is x for an unknown start state, or a seed for a random start of module DESIGN" >&2
    exit 2
fi
files=$1
top=$2
design=$3
cache=$4
start=$5
shift 5

# Start the design alone in random two-state values
options=()
if [ "$start" != x ]; then
    options+=("--two-state=random:$start" --two-state-module "$design")
fi

mkdir -p "$cache"
exec poppy sim -f "$files" --top "$top" --timescale 1ns/1ps --threads 1 --build-threads 4 --cache "$cache" \
    "${options[@]}" "$@"
