#!/bin/bash
# mutants of the suppressor's saturating steps, each of which its unit bench must fail, and the bench's check that the
# loud phase takes every step past both limits, which must fail when the patterns are halved
set -u
cd "$(dirname "$0")/../.."

target=rtl/ec_suppressor.v
function_high="                sat16 = 16'h7fff;"
function_low="                sat16 = 16'h8000;"
band_e="            band_e <= sat16(analysis_round_e >>> 15);"
band_x="            band_x <= sat16(analysis_round_x >>> 15);"
synthesis="    wire [15:0] synthesis_value = sat16(synthesis_round >>> FB_SYN_SHIFT);"
overlap="            overlap_out <= sat16(overlap_sum);"
originals=("$function_high" "$function_low" "$band_e" "$band_x" "$synthesis" "$overlap")
mutants=(
    "                ;"
    "                ;"
    "            band_e <= analysis_round_e[30:15];"
    "            band_x <= analysis_round_x[30:15];"
    "    wire [15:0] synthesis_value = synthesis_round[28:13];"
    "            overlap_out <= overlap_sum[15:0];"
)
names=(
    "sat16 without its value above 32767"
    "sat16 without its value below -32768"
    "analysis of e without its limits"
    "analysis of x without its limits"
    "synthesis without its limits"
    "overlap-add without its limits"
)
for line in "${originals[@]}"; do
    if [ "$(grep -cxF "$line" "$target")" -ne 1 ]; then
        echo "suppressor mutants: FAIL, a line is not found once in $target: ${line#"${line%%[! ]*}"}"
        exit 1
    fi
done

root=build/suppressor/mutants
rm -rf "$root"
run_copy() {
    local copy=$1
    shift
    bash tests/unit/run_suppressor.sh rtl-copy "$copy" "$@" > "$copy/run.log" 2>&1
    echo $? > "$copy/status"
}

# the unchanged RTL with halved patterns: the saturation check must fail
mkdir -p "$root/quiet/rtl"
cp rtl/*.v "$root/quiet/rtl/"
run_copy "$root/quiet" +quiet_patterns &
for index in "${!mutants[@]}"; do
    copy=$root/mutant$index
    mkdir -p "$copy/rtl"
    cp rtl/*.v "$copy/rtl/"
    MUTANT_LINE="${mutants[$index]}" ORIGINAL_LINE="${originals[$index]}" python3 -c '
import os, sys
path = sys.argv[1]
text = open(path).read().replace(os.environ["ORIGINAL_LINE"], os.environ["MUTANT_LINE"])
open(path, "w").write(text)' "$copy/$target"
    if cmp -s "$copy/$target" "$target"; then
        echo "suppressor mutants: FAIL, mutant $index left $target unchanged"
        exit 1
    fi
    run_copy "$copy" &
    # at most four simulations at a time
    while [ "$(jobs -rp | wc -l)" -ge 4 ]; do
        sleep 1
    done
done
wait

status=0
if [ "$(cat "$root/quiet/status" 2>/dev/null)" = 1 ] && grep -q "^ERROR saturation" "$root/quiet/build/reference.log"; then
    echo "halved patterns: saturation check fails as meant ($(grep -c "^ERROR saturation" \
        "$root/quiet/build/reference.log") of 8 limits not reached)"
else
    echo "halved patterns: FAIL, the saturation check did not fail"
    tail -n 5 "$root/quiet/run.log"
    status=1
fi
caught=0
survived=0
for index in "${!mutants[@]}"; do
    copy=$root/mutant$index
    code=$(cat "$copy/status" 2>/dev/null || echo none)
    if [ "$code" = 1 ] && grep -q "^ERROR" "$copy/build/reference.log"; then
        echo "mutant $index caught: ${names[$index]}, $(grep -c "^ERROR" "$copy/build/reference.log") error lines," \
            "first: $(grep -m 1 "^ERROR" "$copy/build/reference.log")"
        caught=$((caught + 1))
    else
        echo "mutant $index survived or did not run (status $code): ${names[$index]}"
        tail -n 5 "$copy/run.log"
        survived=$((survived + 1))
    fi
done
if [ $survived -ne 0 ] || [ $status -ne 0 ]; then
    echo "suppressor mutants: FAIL, $survived of ${#mutants[@]} survived or did not run"
    exit 1
fi
echo "suppressor mutants: PASS, $caught of ${#mutants[@]} caught"
