#!/bin/bash
# macro slack on a small sign-off folder: one macro whose paths keep 0.5 ns at 9.615 ns and miss it at 8 ns
set -u
cd "$(dirname "$0")/../.."
cases=tests/cases/macro_slack
work=${MACRO_SLACK_WORK:-build/macro_slack_selftest}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
status=0

# database from the case's DEF and the kit's LEFs
mkdir -p "$work"
cat > "$work/database.tcl" <<END
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef
read_def $cases/design.def
write_db $work/final.odb
END
if ! openroad -exit -no_init "$work/database.tcl" > "$work/database.log" 2>&1 || [ ! -s "$work/final.odb" ]; then
    echo "macro slack selftest: FAIL, no database (see $work/database.log)"
    exit 1
fi

# The session script holds only the lines that macro_slack.tcl reads from sign-off's.
for sdc in met missed; do
    out=$work/$sdc
    mkdir -p "$out/layout" "$out/parasitics" "$out/timing/func/slow_1p08V_125C"
    cp "$work/final.odb" "$out/layout/final.odb"
    cp "$cases/slow_1p08V_125C.spef" "$out/parasitics/"
    cat > "$out/timing/func/slow_1p08V_125C/sta.tcl" <<END
set ::so::libs [list "$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib" "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib"]
set ::so::sdc [list "$cases/$sdc.sdc"]
set ::so::vars [list "SIGNOFF_CORNER" "slow_1p08V_125C" "SIGNOFF_ROLE" "slow" "SIGNOFF_MODE" "func"]
END
    MACRO_SLACK_SIGNOFF=$out MACRO_SLACK_MACROS=1 openroad -exit -no_init flow/macro_slack.tcl > "$out/macro_slack.log" 2>&1
    result=$?
    grep "^macro_slack:" "$out/macro_slack.log"
    if [ $sdc = met ] && { [ $result -ne 0 ] || ! grep -q "^macro_slack: PASS" "$out/macro_slack.log"; }; then
        echo "$sdc.sdc: macro slack did not pass (see $out/macro_slack.log)"
        status=1
    fi
    if [ $sdc = missed ] && { [ $result -eq 0 ] || ! grep -q "^macro_slack: FAIL .* below 0.5 ns" "$out/macro_slack.log"; }; then
        echo "$sdc.sdc: macro slack did not fail (see $out/macro_slack.log)"
        status=1
    fi
done

[ $status -eq 0 ] && echo "macro slack selftest: PASS" || echo "macro slack selftest: FAIL"
exit $status
