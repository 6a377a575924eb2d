#!/usr/bin/env bash
# clock_tree.sh RESULT: make check-clock-tree passes the timer, both levels' routed netlists and SPEF,
# the corners' Liberty files, the top's functional SDC and the limits (see checks.mk)
set -u -o pipefail

result=${1:-}
for name in TIMER CHECK_OUT CHECK_LANE_NETLIST CHECK_HOST_NETLIST CHECK_LANE_SPEF CHECK_HOST_SPEF \
    CHECK_SLOW_LIBS CHECK_FAST_LIBS CHECK_SDC LANE_INSERTION_LIMIT BLOCK_INSERTION_LIMIT CLOCK_BALANCE_LIMIT CLOCK_SKEW_LIMIT; do
    if [ -z "${!name:-}" ]; then
        echo "clock tree: $name is not set"
        exit 1
    fi
done
inputs="$CHECK_LANE_NETLIST $CHECK_HOST_NETLIST $CHECK_LANE_SPEF $CHECK_HOST_SPEF $CHECK_SDC checks/clock_tree.tcl"
for file in $inputs; do
    if [ ! -r "$file" ]; then
        echo "clock tree: missing input $file"
        exit 1
    fi
done
mkdir -p "$CHECK_OUT"

# figures, corners and limit of each result
case $result in
    clock_insertion_lane) figures=insertion_lane; corners=slow; kind=most; limit=$LANE_INSERTION_LIMIT ;;
    clock_insertion_block) figures=insertion_block; corners=slow; kind=most; limit=$BLOCK_INSERTION_LIMIT ;;
    clock_balance) figures=balance_lane; corners="slow fast"; kind=within; limit=$CLOCK_BALANCE_LIMIT ;;
    clock_axi_balance) figures=balance_axi; corners="slow fast"; kind=within; limit=$CLOCK_BALANCE_LIMIT ;;
    clock_skew) figures="skew_setup skew_hold"; corners="slow fast"; kind=size; limit=$CLOCK_SKEW_LIMIT ;;
    *)
        echo "clock tree: no result named '$result'"
        exit 1
        ;;
esac

# Both corners run once for the five results. A session is run again when its log is missing or
# older than an input, and make removes the logs before each check.
for corner in slow fast; do
    log=$CHECK_OUT/$corner.log
    fresh=1
    for file in $inputs; do
        if [ ! -f "$log" ] || [ "$file" -nt "$log" ]; then
            fresh=0
        fi
    done
    [ "$fresh" -eq 1 ] && continue
    libs=$CHECK_SLOW_LIBS
    [ "$corner" = fast ] && libs=$CHECK_FAST_LIBS
    env CHECK_CORNER="$corner" CHECK_LIBS="$libs" \
        $TIMER -exit checks/clock_tree.tcl > "$log.part" 2>&1 && mv "$log.part" "$log" &
done
wait

# every figure of both corners, or none
rows=$CHECK_OUT/figures_$result.txt
: > "$rows"
for corner in slow fast; do
    log=$CHECK_OUT/$corner.log
    [ -f "$log" ] || log=$log.part
    count=$(sed -n -E "s/^clock tree $corner: ([0-9]+) figures$/\1/p" "$log" 2>/dev/null)
    pattern='^  (insertion_lane|insertion_block|balance_lane|balance_axi|skew_setup|skew_hold) +[^ ]+ +-?[0-9]+\.[0-9]$'
    found=$(grep -c -E "$pattern" "$log" 2>/dev/null)
    if [ -z "$count" ] || [ "$count" != "$found" ]; then
        grep -v -E '^(read |generated-by|\[INFO)' "$log" 2>/dev/null | tail -n 3
        echo "clock tree: no figures from the $corner session ($log)"
        exit 1
    fi
    grep -E "$pattern" "$log" | awk -v corner="$corner" '{ print $1, $2, corner, $3 }' >> "$rows"
done

# the table of both corners, then the items of this result beyond their limit
awk -v lane="$LANE_INSERTION_LIMIT" -v block="$BLOCK_INSERTION_LIMIT" -v balance="$CLOCK_BALANCE_LIMIT" \
    -v skew="$CLOCK_SKEW_LIMIT" '
    BEGIN {
        target["insertion_lane"] = "at most " lane " at slow"
        target["insertion_block"] = "at most " block " at slow"
        target["balance_lane"] = "-" balance " to " balance
        target["balance_axi"] = "-" balance " to " balance
        target["skew_setup"] = "size at most " skew
        target["skew_hold"] = "size at most " skew
    }
    !(($1, $2) in seen) { seen[$1, $2] = 1; order[++rows] = $1 SUBSEP $2 }
    { value[$1, $2, $3] = $4 }
    END {
        printf "%-16s %-10s %9s %9s   %s\n", "clock tree, ps", "item", "slow", "fast", "target"
        for (row = 1; row <= rows; row++) {
            split(order[row], key, SUBSEP)
            printf "%-16s %-10s %9s %9s   %s\n", key[1], key[2], value[key[1], key[2], "slow"], \
                value[key[1], key[2], "fast"], target[key[1]]
        }
    }' "$rows"
if [ "$result" = clock_skew ]; then
    grep -h -E '^skew (setup|hold) at ' "$CHECK_OUT/slow.log" "$CHECK_OUT/fast.log"
fi
echo

awk -v figures=" $figures " -v corners=" $corners " -v kind="$kind" -v limit="$limit" -v result="$result" '
    index(figures, " " $1 " ") && index(corners, " " $3 " ") {
        judged++
        size = ($4 < 0) ? -$4 : $4
        excess = (kind == "most") ? $4 - limit : size - limit
        if (excess > 0) {
            printf "%s: %s %s at %s is %.1f ps, beyond its limit\n", result, $1, $2, $3, $4
        }
        if (judged == 1 || excess > worst_excess) {
            worst_excess = excess
            worst = $4
        }
    }
    END {
        if (!judged) {
            print "clock tree: no figure for " result
            exit 1
        }
        limit_text = (kind == "within") ? "-" limit " to " limit : limit
        printf "CHECK %s %s %.1f ps (limit %s)\n", result, (worst_excess > 0 ? "FAIL" : "PASS"), worst, limit_text
    }' "$rows"
