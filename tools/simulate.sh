#!/bin/bash
# ===========================================================================
# simulate.sh  Four-state simulation with poppy
# ===========================================================================

# Usage: tools/simulate.sh [--gates] --top TOP --log LOG FILE... [+PLUSARG...]
#
# --gates simulates a netlist on the kit's cell models with their specify
# blocks off, so that cells act at once and every register starts unknown.

set -euo pipefail

gates=0
top=""
log=""
while [ $# -gt 0 ]; do
    case "$1" in
        --gates) gates=1; shift ;;
        --top)   top=$2; shift 2 ;;
        --log)   log=$2; shift 2 ;;
        *)       break ;;
    esac
done

if [ -z "$top" ] || [ -z "$log" ]; then
    echo "simulate.sh: --top and --log are required" >&2
    exit 2
fi

options=(sim --top "$top" --timescale 1ns/1ps --threads 4 --build-threads 4)
if [ "$gates" -eq 1 ]; then
    options+=(-nospecify)
fi

mkdir -p "$(dirname "$log")"
echo "poppy ${options[*]} $*" > "$log"
status=0
poppy "${options[@]}" "$@" >> "$log" 2>&1 || status=$?
exit $status
