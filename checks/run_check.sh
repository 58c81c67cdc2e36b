#!/bin/bash
# ===========================================================================
# run_check.sh  One check run and the judgement of its report
# ===========================================================================

# Usage: checks/run_check.sh [--expect-fail PATTERN] NAME OUT COMMAND...
#
# A check passes only if its command exits 0 and its report ends with
# "PASS NAME". A check that has nothing to judge ends with "NOT APPLICABLE
# NAME: reason" and exit status 3, which is passed on. With --expect-fail the run is a fault test, which passes only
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

# A check with nothing to judge exits 3, which is neither a pass nor a
# failure. CHECK_STATUS_FILE, where set, receives the exit status.
if [ -z "$expect" ]; then
    if [ "$status" -eq 3 ] && [[ "$last" == "NOT APPLICABLE $name:"* ]]; then
        result=3
    elif [ "$status" -eq 0 ] && [ "$last" = "PASS $name" ]; then
        result=0
    else
        result=1
    fi
    [ -z "${CHECK_STATUS_FILE:-}" ] || echo $result > "$CHECK_STATUS_FILE"
    exit $result
fi

if [ -f "$out/report.txt" ] && [[ "$last" == "FAIL $name:"* ]] &&
   grep -Eq "$expect" "$out/report.txt"; then
    echo "FAULT CAUGHT $name"
    exit 0
fi
echo "FAULT MISSED $name: expected a failure matching '$expect'"
exit 1
