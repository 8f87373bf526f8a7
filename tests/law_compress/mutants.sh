#!/bin/bash
# mutants of the mu-law magnitude, bias and limit, each of which the compression test must fail
set -u
cd "$(dirname "$0")/../.."

target=rtl/ec_law_compress.v
magnitude="    wire [13:0] ulaw_magnitude = ulaw_negative ? ~ulaw_scaled : ulaw_scaled;"
limit="    wire [12:0] ulaw_clipped = (ulaw_magnitude > 14'd8159) ? 13'd8159 : ulaw_magnitude[12:0];"
bias="    wire [13:0] ulaw_biased = {1'b0, ulaw_clipped} + 14'd33;"
originals=("$magnitude" "$magnitude" "$bias" "$bias" "$limit")
mutants=(
    "    wire [13:0] ulaw_magnitude = ulaw_negative ? 14'd0 - ulaw_scaled : ulaw_scaled;"
    "    wire [13:0] ulaw_magnitude = ulaw_scaled;"
    "    wire [13:0] ulaw_biased = {1'b0, ulaw_clipped} + 14'd32;"
    "    wire [13:0] ulaw_biased = {1'b0, ulaw_clipped} + 14'd34;"
    "    wire [12:0] ulaw_clipped = (ulaw_magnitude > 14'd4095) ? 13'd4095 : ulaw_magnitude[12:0];"
)
for line in "$magnitude" "$limit" "$bias"; do
    if [ "$(grep -cxF "$line" "$target")" -ne 1 ]; then
        echo "law compression mutants: FAIL, a line is not found once in $target: ${line# *}"
        exit 1
    fi
done

caught=0
survived=0
for index in "${!mutants[@]}"; do
    copy=build/law_compress/mutant$index
    rm -rf "$copy"
    mkdir -p "$copy/rtl"
    cp "$target" "$copy/rtl/"
    MUTANT_LINE="${mutants[$index]}" ORIGINAL_LINE="${originals[$index]}" python3 -c '
import os, sys
path = sys.argv[1]
text = open(path).read().replace(os.environ["ORIGINAL_LINE"], os.environ["MUTANT_LINE"])
open(path, "w").write(text)' "$copy/$target"
    if bash tests/law_compress/run.sh rtl-copy "$copy" > "$copy/run.log" 2>&1; then
        echo "mutant $index survived: ${mutants[$index]#"${mutants[$index]%%[! ]*}"}"
        survived=$((survived + 1))
    else
        echo "mutant $index caught: $(grep -m 1 "^FAIL: .* inputs differ" "$copy/run.log")"
        caught=$((caught + 1))
    fi
done
if [ $survived -ne 0 ]; then
    echo "law compression mutants: FAIL, $survived of ${#mutants[@]} survived"
    exit 1
fi
echo "law compression mutants: PASS, $caught of ${#mutants[@]} caught"
