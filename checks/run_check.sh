#!/bin/bash
# ===========================================================================
# run_check.sh  One check run and the judgement of its report
# ===========================================================================

# Usage: checks/run_check.sh [--expect-fail PATTERN] NAME OUT COMMAND...
#
# A check passes only if its command exits 0 and its report ends with
# "PASS NAME". With --expect-fail the run is a fault test, which passes only
# if the report ends with "FAIL NAME: ..." and holds a line matching PATTERN.

set -u

expect=""
if [ "$1" = "--expect-fail" ]; then
    expect=$2
    shift 2
fi
name=$1
out=$2
shift 2

mkdir -p "$out"
rm -f "$out/report.txt"
status=0
"$@" > "$out/run.log" 2>&1 || status=$?

# A run that wrote no report crashed or never started
if [ -f "$out/report.txt" ]; then
    cat "$out/report.txt"
    last=$(tail -n 1 "$out/report.txt")
else
    tail -n 20 "$out/run.log"
    last="FAIL $name: no report written (exit status $status), see $out/run.log"
    echo "$last"
fi

if [ -z "$expect" ]; then
    [ "$status" -eq 0 ] && [ "$last" = "PASS $name" ]
    exit $?
fi

if [ -f "$out/report.txt" ] && [[ "$last" == "FAIL $name:"* ]] &&
   grep -Eq "$expect" "$out/report.txt"; then
    echo "FAULT CAUGHT $name"
    exit 0
fi
echo "FAULT MISSED $name: expected a failure matching '$expect'"
exit 1
