#!/usr/bin/env bash
# sdc_alone.sh: a hand-off SDC must stand alone. make passes the check's name, the file, the top
# and its netlists, the Liberty files of each corner, the timer and a folder for the logs (see checks.mk)
set -u -o pipefail

for name in CHECK_NAME CHECK_SDC CHECK_TOP CHECK_NETLISTS CHECK_SLOW_LIBS CHECK_FAST_LIBS TIMER CHECK_OUT; do
    if [ -z "${!name:-}" ]; then
        echo "sdc alone: $name is not set"
        exit 1
    fi
done
for file in "$CHECK_SDC" $CHECK_NETLISTS; do
    if [ ! -r "$file" ]; then
        echo "sdc alone: missing input $file"
        exit 1
    fi
done
folder=$(dirname "$CHECK_SDC")
mkdir -p "$CHECK_OUT"
faults=0

fault() {
    echo "fault: $*"
    faults=$((faults + 1))
}

# no file read and no environment
while IFS=: read -r number text; do
    fault "line $number sources a file: $text"
done < <(grep -n -E '(^|[;[{])[[:space:]]*source\>' "$CHECK_SDC")
while IFS=: read -r number text; do
    fault "line $number reads the environment: $text"
done < <(grep -n -E 'env\(|::env\>|getenv' "$CHECK_SDC")

# A word that starts like a path, or ends like a file name, must name a file of the folder itself.
while read -r number word; do
    if [[ $word == */* || ! -f $folder/$word ]]; then
        fault "line $number names $word, outside $folder"
    fi
done < <(awk '{
    for (field = 1; field <= NF; field++) {
        word = $field
        gsub(/^[][{}"]+|[][{}";]+$/, "", word)
        if (word ~ /^(\/|~|\.\.?\/)/ || word ~ /\.(tcl|sdc|lib|gz|v|sv|lef|def|gds|spef|odb|db)$/) print NR, word
    }
}' "$CHECK_SDC")

# a fresh session at each corner reads the file with nothing else
for corner in slow fast; do
    libs=$CHECK_SLOW_LIBS
    [ "$corner" = fast ] && libs=$CHECK_FAST_LIBS
    log=$CHECK_OUT/${CHECK_NAME}_$corner.log
    env CHECK_CORNER=$corner CHECK_LIBS="$libs" $TIMER -exit checks/sdc_alone.tcl > "$log" 2>&1
    line=$(grep -E "^sdc alone $corner: [0-9]+ faults" "$log")
    if [ -z "$line" ]; then
        tail -n 3 "$log"
        echo "sdc alone: the $corner session ended without its result, see $log"
        exit 1
    fi
    grep '^fault: ' "$log"
    count=$(sed -E 's/^sdc alone [a-z]+: ([0-9]+) faults.*/\1/' <<< "$line")
    faults=$((faults + count))
    echo "$line"
done

verdict=PASS
[ "$faults" -gt 0 ] && verdict=FAIL
echo "CHECK $CHECK_NAME $verdict $faults faults (limit 0)"
