#!/usr/bin/env bash
# views.sh LEVEL: the DEF, netlist and scan chain table of one level at CHECK_STAGE, in CHECK_VIEWS,
# remade when the layout database is newer. make passes the tools, the results folder and the LEFs.
set -e -o pipefail

level=$1
for name in CHECK_STAGE CHECK_VIEWS PNR_EXE RESULTS LEFS; do
    if [ -z "${!name:-}" ]; then
        echo "views: $name is not set"
        exit 1
    fi
done

database=$RESULTS/$CHECK_STAGE.odb
def=$CHECK_VIEWS/$level.def
netlist=$CHECK_VIEWS/$level.v
chains=$CHECK_VIEWS/${level}_chains.txt
if [ ! -f "$database" ]; then
    echo "views: missing input $database (the layout of $level has not reached $CHECK_STAGE)"
    exit 1
fi
mkdir -p "$CHECK_VIEWS"
root=$PWD

if [ ! -f "$def" ] || [ "$database" -nt "$def" ]; then
    env DEF_DB="$database" DEF_FILE="$root/$def" $PNR_EXE -exit "$root/flow/scripts/write_def.tcl" > "$def.log" 2>&1 \
        || { tail -n 5 "$def.log"; echo "views: no DEF written from $database"; exit 1; }
fi
if [ ! -f "$netlist" ] || [ "$def" -nt "$netlist" ]; then
    env CHECK_DEF="$def" CHECK_LEFS="$LEFS" CHECK_NETLIST="$netlist" \
        $PNR_EXE -exit checks/netlist.tcl > "$netlist.log" 2>&1 \
        || { tail -n 5 "$netlist.log"; echo "views: no netlist written from $def"; exit 1; }
fi

# the top's chains run through the lanes, whose table comes first
if [ ! -f "$chains" ] || [ "$def" -nt "$chains" ] || [ "$level" = irb_host ]; then
    lane_chains=""
    if [ "$level" = irb_host ]; then
        lane_chains=$CHECK_VIEWS/irb_lane_chains.txt
        if [ ! -f "$lane_chains" ]; then
            echo "views: missing input $lane_chains (run the lane's views first)"
            exit 1
        fi
    fi
    env CHECK_LEVEL="$level" CHECK_DEF="$def" CHECK_LEFS="$LEFS" CHECK_CHAINS="$chains" CHECK_LANE_CHAINS="$lane_chains" \
        $PNR_EXE -exit checks/scan_chains.tcl > "$chains.log" 2>&1 \
        || { tail -n 5 "$chains.log"; echo "views: scan chains of $def not traced"; exit 1; }
fi
echo "views: $level at $CHECK_STAGE in $CHECK_VIEWS"
