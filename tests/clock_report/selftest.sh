#!/bin/bash
# clock report on a small placed design: one buffer, the trunk gate, two registers ahead of it and three behind it
set -u
cd "$(dirname "$0")/../.."
cases=tests/cases/clock_report
work=${CLOCK_REPORT_WORK:-build/clock_report_selftest}
status=0

fail() {
    echo "clock report selftest: FAIL, $*"
    exit 1
}
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

# slow corner views
platform=$FLOW_HOME/platforms/ihp-sg13g2
SLOW_LIB_FILES=$(make -s --no-print-directory -f - <<EOF
PLATFORM_DIR = $platform
include flow/config.mk
all:
	@echo \$(SLOW_LIB_FILES)
EOF
) || fail "no slow Liberty files in flow/config.mk"
[ -n "$SLOW_LIB_FILES" ] || fail "SLOW_LIB_FILES is empty in flow/config.mk"
for file in $SLOW_LIB_FILES $platform/setRC.tcl; do
    [ -f "$file" ] || fail "missing $file"
done
export SLOW_LIB_FILES PLATFORM_DIR=$platform

# database from the case's DEF and the kit's LEFs
mkdir -p "$work"
rm -f "$work/design.odb"
cat > "$work/database.tcl" <<END
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_def $cases/design.def
write_db $work/design.odb
END
if ! openroad -exit -no_init "$work/database.tcl" > "$work/database.log" 2>&1 || [ ! -s "$work/design.odb" ]; then
    fail "no database (see $work/database.log)"
fi

report() {
    local name=$1
    shift
    env CLOCK_REPORT_ODB=$work/design.odb CLOCK_REPORT_SDC=$cases/design.sdc "$@" \
        openroad -exit -no_init scripts/clock_report.tcl > "$work/$name.log" 2>&1
}

# good power file, with and without the targets enforced
for targets in 0 1; do
    name=good_targets_$targets
    report $name CLOCK_REPORT_POWER=$cases/instances.tsv CLOCK_REPORT_TARGETS=$targets
    result=$?
    log=$work/$name.log
    grep "^clock_report: \|^target " "$log"
    if [ $result -ne 0 ] || ! grep -q "^clock_report: PASS" "$log"; then
        echo "$name: clock report did not pass (see $log)"
        status=1
        continue
    fi

    # the walk must find both register groups and every stage of the tree
    for pattern in "^clk +registers +3 " "^clk +ahead of trunk gate +2 " "^clk +below root, level 1 +1 " \
        "^clk +trunk gate +1 " "^tree cells: buffer 1, trunk gate 1$" "^clock network buffers and delay cells: 0.010 mW$" \
        "^clk registers behind trunk gate +3 " "^clk ahead of trunk gate behind root +2 " \
        "^total +1 +0\.006 +0\.00[1-4] +0\.00[1-4] +0\.00[1-4] "; do
        if ! grep -Eq "$pattern" "$log"; then
            echo "$name: no line matching '$pattern' (see $log)"
            status=1
        fi
    done
    if grep -q "UNMET" "$log"; then
        echo "$name: a target is unmet (see $log)"
        status=1
    fi
done

# bad power files must fail, each for its own cause
rm -f "$work/absent.tsv"
for pair in "$work/absent.tsv:does not exist" "$cases/missing_cell.tsv:tree cell clock_tree_0 is not in" \
    "$cases/unreadable_line.tsv:line 7 cannot be read" "$cases/no_total_column.tsv:has no instance or total power column" \
    "$cases/unreadable_switching.tsv:line 2 cannot be read"; do
    power=${pair%%:*}
    cause=${pair#*:}
    name=$(basename "$power" .tsv)
    log=$work/$name.log
    report $name CLOCK_REPORT_POWER=$power
    result=$?
    grep "^clock_report: FAIL" "$log"
    if [ $result -eq 0 ] || ! grep -q "^clock_report: FAIL .*$cause" "$log"; then
        echo "$power: clock report did not fail with '$cause' (see $log)"
        status=1
    fi
done

# a tree over the power target fails once the targets are judged
log=$work/tree_power_over_target.log
report tree_power_over_target CLOCK_REPORT_POWER=$cases/tree_power_over_target.tsv CLOCK_REPORT_TARGETS=1
result=$?
grep "^clock_report: FAIL" "$log"
if [ $result -eq 0 ] || ! grep -q "^target tree buffers and delay cells at most 2.585 mW *UNMET" "$log"; then
    echo "tree_power_over_target: clock report did not fail on the tree power target (see $log)"
    status=1
fi

[ $status -eq 0 ] && echo "clock report selftest: PASS" || echo "clock report selftest: FAIL"
exit $status
