#!/bin/bash
# mutants of the sequencer's condition for keeping a frame, each of which the overrun test must fail
set -u
cd "$(dirname "$0")/../.."

target=rtl/ec_dt_seq.v
line="            else if (frame_start & (state != IDLE) & ~any_remaining)"
mutants=(
    "            else if (frame_start & (state != IDLE))"
    "            else if (frame_start & (state != IDLE) & any_remaining)"
    "            else if (frame_start & (state != IDLE) & 1'b0)"
    "            else if (1'b1 & (state != IDLE) & ~any_remaining)"
    "            else if (frame_start & (state == CLOSE))"
)
if [ "$(grep -cxF "$line" "$target")" -ne 1 ]; then
    echo "overrun mutants: FAIL, the condition is not found once in $target"
    exit 1
fi

caught=0
survived=0
for index in "${!mutants[@]}"; do
    copy=build/overrun/mutant$index
    rm -rf "$copy"
    mkdir -p "$copy/rtl"
    cp rtl/*.v "$copy/rtl/"
    MUTANT_LINE="${mutants[$index]}" ORIGINAL_LINE="$line" python3 -c '
import os, sys
path = sys.argv[1]
text = open(path).read().replace(os.environ["ORIGINAL_LINE"], os.environ["MUTANT_LINE"])
open(path, "w").write(text)' "$copy/$target"
    if bash tests/overrun/run.sh rtl-copy "$copy" > "$copy/run.log" 2>&1; then
        echo "mutant $index survived: ${mutants[$index]# *}"
        survived=$((survived + 1))
    else
        echo "mutant $index caught: $(grep -m 1 "^FAIL" "$copy/run.log")"
        caught=$((caught + 1))
    fi
done
if [ $survived -ne 0 ]; then
    echo "overrun mutants: FAIL, $survived of ${#mutants[@]} survived"
    exit 1
fi
echo "overrun mutants: PASS, $caught of ${#mutants[@]} caught"
