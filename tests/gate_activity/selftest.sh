#!/bin/bash
# every bad input must make the gate activity script fail, and for its own reason
set -u
cd "$(dirname "$0")/../.."

declare -A reasons=(
    [bench_fail]="bench did not pass"
    [gate_not_in_table]="the simulator's clock gates differ from the elaboration's: u_canceller.u_gate_spare"
    [truncated]="no end line"
    [unknown_gate]="names a group that the elaboration does not have: u_canceller.u_gate_spare"
    [unreadable_count]="unreadable line: GATE_ACTIVITY GROUP u_trunk_gate 37x248"
)

status=0
for name in "${!reasons[@]}"; do
    log=tests/cases/gate_activity/$name.log
    [ -f "$log" ] || { echo "gate_activity selftest: missing $log"; status=1; continue; }

    # the netlist column is left out, so that only the log decides
    output=$(GATE_ACTIVITY_LOG=$log GATE_ACTIVITY_NETLIST=/dev/null/none GATE_ACTIVITY_WORK=build/gate_activity_selftest \
        scripts/gate_activity.sh 2>&1)
    result=$?
    reason=$(grep "^gate_activity: FAIL" <<< "$output")
    if [ $result -ne 0 ] && [[ $reason == *"${reasons[$name]}"* ]]; then
        echo "gate_activity selftest: $name rejected: ${reason#gate_activity: }"
    else
        echo "gate_activity selftest: $name not rejected for its reason (${reason:-accepted})"
        status=1
    fi
done
[ $status -eq 0 ] && echo "gate_activity selftest: PASS" || echo "gate_activity selftest: FAIL"
exit $status
