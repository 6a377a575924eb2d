#!/usr/bin/env bash
# power_windows.sh: make check-idle-ratio passes the simulator, the testbench, models and netlists in
# SIMULATE, BENCH_FILES, MODEL_FILES, CHECK_LANE_NETLIST and CHECK_HOST_NETLIST, the core clock's period in
# CHECK_PERIOD_NS and the folder in CHECK_OUT,
# where the activity of the workload run's load and idle windows is written as load.vcd and idle.vcd
set -u -o pipefail

for name in SIMULATE CHECK_OUT CHECK_PERIOD_NS BENCH_FILES MODEL_FILES CHECK_LANE_NETLIST CHECK_HOST_NETLIST; do
    if [ -z "${!name:-}" ]; then
        echo "power windows: $name is not set"
        exit 1
    fi
done
for file in $BENCH_FILES $MODEL_FILES "$CHECK_LANE_NETLIST" "$CHECK_HOST_NETLIST"; do
    if [ ! -r "$file" ]; then
        echo "power windows: missing input $file"
        exit 1
    fi
done
mkdir -p "$CHECK_OUT"
sources="$MODEL_FILES $CHECK_LANE_NETLIST $CHECK_HOST_NETLIST $BENCH_FILES"

# the workload run on the netlist gives its windows
status=0
$SIMULATE -top irb_host_tb +nospecify $sources +test=workload +seed=1 +period_ns=$CHECK_PERIOD_NS > "$CHECK_OUT/workload.log" 2>&1 || status=$?
if [ "$status" -ne 0 ] || ! grep -qx 'BENCH PASS' "$CHECK_OUT/workload.log" || grep -q 'BENCH FAIL' "$CHECK_OUT/workload.log"; then
    grep -E 'BENCH FAIL|error' "$CHECK_OUT/workload.log" | head -n 3
    echo "power windows: the workload run does not pass on the netlist ($CHECK_OUT/workload.log)"
    exit 1
fi
declare -A figure
for name in load_start_ns load_end_ns idle_start_ns idle_end_ns; do
    value=$(sed -n -E "s/^FIGURE $name ([0-9]+(\.[0-9]+)?)$/\1/p" "$CHECK_OUT/workload.log")
    if [ -z "$value" ]; then
        echo "power windows: the workload run printed no figure $name"
        exit 1
    fi
    figure[$name]=$value
done
echo "windows: load ${figure[load_start_ns]} to ${figure[load_end_ns]} ns, idle ${figure[idle_start_ns]} to ${figure[idle_end_ns]} ns"

# the same run again for each window, writing its activity
for window in load idle; do
    $SIMULATE -top irb_host_tb -top power_window +nospecify $sources checks/power_window.sv \
        +test=workload +seed=1 +period_ns=$CHECK_PERIOD_NS \
        +window_from_ns=${figure[${window}_start_ns]} +window_to_ns=${figure[${window}_end_ns]} \
        +window_vcd=$CHECK_OUT/$window.vcd > "$CHECK_OUT/$window.sim.log" 2>&1 &
done
wait
for window in load idle; do
    if [ ! -s "$CHECK_OUT/$window.vcd" ]; then
        tail -n 3 "$CHECK_OUT/$window.sim.log"
        echo "power windows: no activity written for the $window window"
        exit 1
    fi
done
