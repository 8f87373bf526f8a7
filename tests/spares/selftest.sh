#!/bin/bash
# spare report on a small placed design with two complete clusters, and on damaged copies of it
set -u
cd "$(dirname "$0")/../.."
cases=tests/cases/spares
work=${SPARE_REPORT_WORK:-build/spare_report_selftest}
status=0

fail() {
    echo "spare report selftest: FAIL, $*"
    exit 1
}
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
lefs=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef
for file in $lefs/sg13g2_tech.lef $lefs/sg13g2_stdcell.lef; do
    [ -f "$file" ] || fail "missing $file"
done
mkdir -p "$work"

# A DEF carries no dont_touch, so each database gets it on its spares as place_spares sets it, except where the case
# is the missing flag itself.
database() {
    local name=$1 def=$2 touch=$3
    rm -f "$work/$name.odb"
    cat > "$work/$name.tcl" <<END
read_lef $lefs/sg13g2_tech.lef
read_lef $lefs/sg13g2_stdcell.lef
read_def $def
if {$touch} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match spare_* [\$inst getName]]} {
            \$inst setDoNotTouch 1
        }
    }
    foreach net [[ord::get_db_block] getNets] {
        if {[string match spare_* [\$net getName]]} {
            \$net setDoNotTouch 1
        }
    }
}
write_db $work/$name.odb
END
    if ! openroad -exit -no_init "$work/$name.tcl" > "$work/$name.database.log" 2>&1 || [ ! -s "$work/$name.odb" ]; then
        fail "no database for $name (see $work/$name.database.log)"
    fi
}

report() {
    local name=$1 clusters=$2
    SPARE_REPORT_ODB=$work/$name.odb SPARE_REPORT_CLUSTERS=$clusters \
        openroad -exit -no_init scripts/spare_report.tcl > "$work/$name.log" 2>&1
}

# the good case passes, and its figures are those of the layout
database good $cases/good.def 1
report good 2
result=$?
log=$work/good.log
grep "^spare_report: \|^farthest\|clusters, " "$log"
if [ $result -ne 0 ] || ! grep -q "^spare_report: PASS" "$log"; then
    echo "good: spare report did not pass (see $log)"
    status=1
fi
for pattern in "^36 spare cells \(.* of 5 logic cells\) and 10 tie cells in 2 clusters, 2 complete, 2 planned$" \
    "^flop +sg13g2_dfrbp_1 +1 +2 +0 +2$" "^tie +sg13g2_tielo +5 +10 +0 +10$" \
    "^farthest logic cell _3_ at .* from cluster sa01, bound 300 um$"; do
    if ! grep -Eq "$pattern" "$log"; then
        echo "good: no line matching '$pattern' (see $log)"
        status=1
    fi
done

# A spare taken into the logic leaves its cluster in use and is no fault. The layout is too small to keep every logic
# cell within the bound of the one complete cluster left, and that distance must be the only problem.
database used $cases/used.def 1
report used 2
result=$?
log=$work/used.log
grep "^spare_report: \|spares used\|^used " "$log"
if [ $result -eq 0 ] || ! grep -Eq "^spare_report: FAIL logic cell u_unit.flag.* stands .* from the nearest complete cluster, over 300 um$" "$log"; then
    echo "used: spare report did not fail on the distance alone (see $log)"
    status=1
fi
for pattern in "clusters, 1 complete, 2 planned$" "^1 spares used, 35 left$" "^used spare_sa00_inv_0 drives fix$" \
    "^inv +sg13g2_inv_1 +4 +8 +1 +7$" "^sa00 .* 1 used$"; do
    if ! grep -Eq "$pattern" "$log"; then
        echo "used: no line matching '$pattern' (see $log)"
        status=1
    fi
done

# bad cases must fail, each for its own cause
for entry in "missing_spare:1:2:cluster sa01: xor2 0 of 1" \
    "far_cell:1:2:logic cell _3_ stands .* from the nearest complete cluster, over 300 um" \
    "used_output:1:2:cluster sa00: spare_sa00_inv_0/Y drives fix" \
    "clocked_flop:1:2:cluster sa01: spare_sa01_flop_0/CLK is on clk, not on a tie cell of its cluster" \
    "good:0:2:cluster sa00: spare_sa00_.* is not dont_touch" \
    "good:1:3:2 clusters found, 3 planned"; do
    IFS=: read -r case touch clusters cause <<< "$entry"
    name=${case}_${touch}_${clusters}
    database $name $cases/$case.def $touch
    report $name $clusters
    result=$?
    log=$work/$name.log
    grep "^spare_report: FAIL" "$log"
    if [ $result -eq 0 ] || ! grep -q "^FAIL: $cause" "$log" || ! grep -q "^spare_report: FAIL" "$log"; then
        echo "$name: spare report did not fail with '$cause' (see $log)"
        status=1
    fi
done

# inputs that cannot be judged
rm -f "$work/absent.odb"
for entry in "$work/absent.odb:does not exist" "$cases/good.def:is not a database (.odb)"; do
    design=${entry%%:*}
    cause=${entry#*:}
    log=$work/$(basename "$design").log
    SPARE_REPORT_ODB=$design SPARE_REPORT_CLUSTERS=2 openroad -exit -no_init scripts/spare_report.tcl > "$log" 2>&1
    result=$?
    grep "^spare_report: FAIL" "$log"
    if [ $result -eq 0 ] || ! grep -q "^spare_report: FAIL .*$cause" "$log"; then
        echo "$design: spare report did not fail with '$cause' (see $log)"
        status=1
    fi
done

[ $status -eq 0 ] && echo "spare report selftest: PASS" || echo "spare report selftest: FAIL"
exit $status
