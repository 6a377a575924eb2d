#!/usr/bin/env bash
# run_check.sh NAME UNIT LIMIT SECONDS LOG COMMAND...: one check under a time limit. a check that ends
# without exactly one result line of its own, or whose command fails, is a FAIL with the reason from its log.
set -u -o pipefail

name=$1
unit=$2
limit=$3
seconds=$4
log=$5
shift 5

mkdir -p "$(dirname "$log")"
start=$SECONDS
status=0
timeout --kill-after=30 "$seconds" "$@" > "$log" 2>&1 || status=$?
elapsed=$((SECONDS - start))

results=$(grep -E "^CHECK $name " "$log")
count=$(printf '%s' "$results" | grep -c '^CHECK' || true)
format="^CHECK $name (PASS|FAIL) -?[0-9.]+ [^ ]+ \\(limit [^)]+\\)$"

if [ "$status" -eq 124 ] || [ "$status" -eq 137 ]; then
    reason="timed out after $seconds s"
elif [ "$count" -ne 1 ]; then
    last=$(grep -v -E '^[[:space:]]*$|^make(\[[0-9]+\])?: \*\*\* \[' "$log" | tail -n 1)
    reason="$count result lines, exit $status: ${last:-empty log}"
elif ! printf '%s' "$results" | grep -q -E "$format"; then
    reason="unparsed result line: $results"
elif [ "$status" -ne 0 ]; then
    reason="exit $status after its result line"
else
    case $results in
        "CHECK $name PASS "*)
            echo "$results ($elapsed s)"
            exit 0
            ;;
    esac
    grep -v -E '^\[(INFO|WARNING)' "$log" | grep -B 8 -E "^CHECK $name " | grep -v -E "^CHECK $name |^--$"
    echo "$results ($elapsed s)"
    exit 1
fi
echo "CHECK $name FAIL - $unit (limit $limit): $reason ($elapsed s)"
exit 1
