#!/usr/bin/env bash
# flat_timing.sh: make check-flat-timing passes the timer, both levels' routed netlists and SPEF,
# the corners' Liberty files and the top's SDC of each mode (see checks.mk)
set -u -o pipefail

for name in TIMER CHECK_OUT CHECK_LANE_NETLIST CHECK_HOST_NETLIST CHECK_LANE_SPEF CHECK_HOST_SPEF \
    CHECK_SLOW_LIBS CHECK_FAST_LIBS CHECK_FUNC_SDC CHECK_SHIFT_SDC; do
    if [ -z "${!name:-}" ]; then
        echo "flat timing: $name is not set"
        exit 1
    fi
done
for file in "$CHECK_LANE_NETLIST" "$CHECK_HOST_NETLIST" "$CHECK_LANE_SPEF" "$CHECK_HOST_SPEF" "$CHECK_FUNC_SDC" "$CHECK_SHIFT_SDC"; do
    if [ ! -r "$file" ]; then
        echo "flat timing: missing input $file"
        exit 1
    fi
done
mkdir -p "$CHECK_OUT"

# two sessions at a time, each one mode at one corner
cases="func:slow func:fast shift:slow shift:fast"
pids=()
for case in $cases; do
    mode=${case%:*}
    corner=${case#*:}
    libs=$CHECK_SLOW_LIBS
    [ "$corner" = fast ] && libs=$CHECK_FAST_LIBS
    sdc=$CHECK_FUNC_SDC
    [ "$mode" = shift ] && sdc=$CHECK_SHIFT_SDC
    env CHECK_MODE="$mode" CHECK_CORNER="$corner" CHECK_LIBS="$libs" CHECK_SDC="$sdc" \
        $TIMER -exit checks/flat_timing.tcl > "$CHECK_OUT/${mode}_$corner.log" 2>&1 &
    pids+=($!)
    if [ ${#pids[@]} -eq 2 ]; then
        wait "${pids[@]}"
        pids=()
    fi
done
wait

worst=""
failed=0
for case in $cases; do
    mode=${case%:*}
    corner=${case#*:}
    log=$CHECK_OUT/${mode}_$corner.log
    line=$(grep -E "^flat timing $mode $corner: setup -?[0-9.]+ ps, hold -?[0-9.]+ ps$" "$log")
    if [ -z "$line" ]; then
        grep -E '^flat timing|ERROR|Error' "$log" | tail -n 3
        echo "flat timing: no slack from $log"
        failed=1
        continue
    fi
    grep -E "^ports of $mode at $corner" "$log"
    echo "$line"
    for slack in $(echo "$line" | sed -E 's/.*setup (-?[0-9.]+) ps, hold (-?[0-9.]+) ps/\1 \2/'); do
        if [ -z "$worst" ] || awk -v a="$slack" -v b="$worst" 'BEGIN { exit !(a < b) }'; then
            worst=$slack
        fi
    done
done
if [ "$failed" -ne 0 ]; then
    exit 1
fi
verdict=$(awk -v slack="$worst" 'BEGIN { print (slack >= 0 ? "PASS" : "FAIL") }')
echo "CHECK flat_timing $verdict $worst ps (limit 0)"
