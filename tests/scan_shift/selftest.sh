#!/bin/bash
# the scan checks on the small netlists: the good one must pass and every damaged one must fail
set -u
cd "$(dirname "$0")/../.."
status=0

for case in good spare_flop; do
    python3 scripts/check_scan_chains.py tests/cases/scan/$case.v > /dev/null || { echo "$case.v: chain check FAIL"; status=1; }
done
for case in broken five_chains no_lockup short sync_end unequal spare_flop_clocked; do
    if python3 scripts/check_scan_chains.py tests/cases/scan/$case.v > /dev/null; then
        echo "$case.v: chain check passed a damaged netlist"
        status=1
    fi
done

for case in good spare_flop; do
    bash tests/scan_shift/run.sh tests/cases/scan/$case.v > /dev/null || { echo "$case.v: shift FAIL"; status=1; }
done
if bash tests/scan_shift/run.sh tests/cases/scan/stuck_reset.v tests/cases/scan/good.v > /dev/null; then
    echo "stuck_reset.v: shift passed a damaged netlist"
    status=1
fi

[ $status -eq 0 ] && echo "scan selftest: PASS" || echo "scan selftest: FAIL"
exit $status
