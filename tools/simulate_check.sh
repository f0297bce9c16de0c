#!/usr/bin/env bash
# Check simulation

set -euo pipefail

if [ $# -ne 3 ]; then
    echo "usage: tools/simulate_check.sh FILES TOP CACHE" >&2
    echo "FILES lists the sources, defines and plusargs of one run" >&2
    exit 2
fi
files=$1
top=$2
cache=$3

# Run in four states with the cells' timing off, so that a netlist runs on its function alone
mkdir -p "$cache"
exec poppy sim -f "$files" --top "$top" --timescale 1ns/1ps -nospecify --threads 1 --build-threads 4 --cache "$cache"
