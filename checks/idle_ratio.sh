#!/usr/bin/env bash
# idle_ratio.sh: make check-idle-ratio passes the timer, both levels' routed netlists and SPEF, the
# typical Liberty files, the top's functional SDC, the activity of the load and idle windows and the limit
set -u -o pipefail

for name in TIMER CHECK_OUT CHECK_LIMIT CHECK_LANE_NETLIST CHECK_HOST_NETLIST CHECK_LANE_SPEF CHECK_HOST_SPEF \
    CHECK_TYPICAL_LIBS CHECK_SDC CHECK_LOAD_VCD CHECK_IDLE_VCD; do
    if [ -z "${!name:-}" ]; then
        echo "idle ratio: $name is not set"
        exit 1
    fi
done
for file in "$CHECK_LANE_NETLIST" "$CHECK_HOST_NETLIST" "$CHECK_LANE_SPEF" "$CHECK_HOST_SPEF" "$CHECK_SDC" \
    "$CHECK_LOAD_VCD" "$CHECK_IDLE_VCD"; do
    if [ ! -r "$file" ]; then
        echo "idle ratio: missing input $file"
        exit 1
    fi
done
mkdir -p "$CHECK_OUT"
declare -A vcd=([load]=$CHECK_LOAD_VCD [idle]=$CHECK_IDLE_VCD)

for window in load idle; do
    env CHECK_WINDOW=$window CHECK_LIBS="$CHECK_TYPICAL_LIBS" CHECK_LANE_NETLIST="$CHECK_LANE_NETLIST" \
        CHECK_HOST_NETLIST="$CHECK_HOST_NETLIST" CHECK_LANE_SPEF="$CHECK_LANE_SPEF" CHECK_HOST_SPEF="$CHECK_HOST_SPEF" \
        CHECK_SDC="$CHECK_SDC" CHECK_VCD="${vcd[$window]}" CHECK_PINS_VCD="$CHECK_OUT/$window.pins.vcd" \
        $TIMER -exit checks/idle_power.tcl > "$CHECK_OUT/$window.power.log" 2>&1 &
done
wait

declare -A power
for window in load idle; do
    line=$(grep -E "^power $window: standard cells [0-9.e+-]+ W, [0-9.]+% of pins annotated$" "$CHECK_OUT/$window.power.log")
    if [ -z "$line" ]; then
        grep -E '^power|ERROR|Error' "$CHECK_OUT/$window.power.log" | tail -n 3
        echo "idle ratio: no power for the $window window ($CHECK_OUT/$window.power.log)"
        exit 1
    fi
    echo "$line"
    power[$window]=$(echo "$line" | sed -E 's/.*standard cells ([0-9.e+-]+) W.*/\1/')
    share=$(echo "$line" | sed -E 's/.*W, ([0-9.]+)% of pins.*/\1/')
    if awk -v share="$share" 'BEGIN { exit !(share < 95) }'; then
        echo "idle ratio: the $window window's activity reaches $share% of the pins, less than the 95% that a power figure needs"
        exit 1
    fi
done

awk -v idle="${power[idle]}" -v load="${power[load]}" -v limit="$CHECK_LIMIT" 'BEGIN {
    if (load <= 0) { print "idle ratio: no power at full load"; exit 1 }
    ratio = 100 * idle / load
    printf "CHECK idle_ratio %s %.2f %% (limit %s)\n", (ratio <= limit ? "PASS" : "FAIL"), ratio, limit
}'
