#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."

work=${GATE_ACTIVITY_WORK:-build/gate_activity}
netlist=${GATE_ACTIVITY_NETLIST:-build/flow/1_synth.v}
threads=4

fail() {
    echo "gate_activity: FAIL $*"
    exit 1
}

for tool in yosys verilator jq python3; do
    command -v $tool > /dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
mkdir -p "$work"

# elaboration
# opt_clean drops only the registers that proc makes of its own temporaries (memory write and bit-select
# signals, function variables), which no RTL line declares and synthesis removes as well
mapfile -t rtl < <(jq -r '.files[]' design.json)
[ ${#rtl[@]} -gt 0 ] || fail "no RTL files in design.json"
yosys -q -l "$work/elaboration.log" -p "read_verilog -lib tests/unit/sg13g2_cell_models.v \
    $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/verilog/sg13g2_io.v; read_verilog -sv ${rtl[*]}; \
    hierarchy -top musselshell; proc; flatten; opt_clean; write_json $work/elaboration.json" > /dev/null 2>&1 \
    || fail "elaboration failed (see $work/elaboration.log)"
python3 scripts/gate_activity.py monitor "$work/elaboration.json" "$work/groups.json" "$work/monitor.sv" \
    || fail "monitor not generated"

# a log given from outside is only read, which is how the bad inputs are checked
log=${GATE_ACTIVITY_LOG:-}
if [ -z "$log" ]; then
    log=$work/workload${GATE_ACTIVITY_WINDOW:+_window_$GATE_ACTIVITY_WINDOW}

    # bench with the monitor bound into it
    # The detail monitor counts narrower enables of the current RTL and is built only when asked for, since
    # it names RTL signals that a change of the RTL may remove.
    sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
    sources=(
        tb/musselshell_tb.sv "$work/monitor.sv" scripts/gate_activity_bind.sv "${rtl[@]}"
        "$sram/RM_IHPSG13_2P_1024x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_1024x64_c2_bm_bist.v"
        "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
        "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/verilog/sg13g2_io.v" tests/unit/sg13g2_cell_models.v
    )
    obj=$work/obj
    if [ "${GATE_ACTIVITY_DETAIL:-0}" = 1 ]; then
        sources+=(scripts/gate_activity_detail.sv)
        obj=$work/obj_detail
        log=${log}_detail
    fi
    log=$log.log
    stamp=$(cat "${sources[@]}" | sha256sum | cut -c1-16)
    if [ ! -x "$obj/musselshell_tb" ] || [ "$(cat "$obj.stamp" 2>/dev/null)" != "$stamp" ]; then
        rm -f "$obj.stamp"
        echo "gate_activity: building the bench"
        # the input pads drive their pad pin as inout, which Verilator reports as ASSIGNIN
        verilator --binary --timing -j $threads -O3 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-ZERODLY \
            -Wno-ASSIGNIN +define+FUNCTIONAL --top-module musselshell_tb -Mdir "$obj" -o musselshell_tb \
            "${sources[@]}" > "$obj.log" 2>&1 || fail "bench not built (see $obj.log)"
        echo "$stamp" > "$obj.stamp"
    fi

    # the power workload, the first run of the bench list
    plusargs=$(jq -r '.bench.plusargs[0]' design.json)
    period=$(jq -r '.clocks[] | select(.port == "clk") | .period_ns' design.json)
    [[ $plusargs == *test=workload* ]] || fail "first bench run is not the workload: $plusargs"
    echo "gate_activity: running $obj/musselshell_tb $plusargs +period_ns=$period"
    start=$(date +%s)
    # shellcheck disable=SC2086
    "$obj/musselshell_tb" $plusargs +period_ns=$period ${GATE_ACTIVITY_WINDOW:+"+gate_window_frames=$GATE_ACTIVITY_WINDOW"} \
        > "$log" 2>&1
    status=$?
    echo "gate_activity: simulation took $(( $(date +%s) - start )) s"
    [ $status -eq 0 ] || fail "simulation exited with $status (see $log)"
fi

[ -f "$log" ] || fail "no log $log"
grep "^FIGURE\|codes compared\|^GATE_ACTIVITY WINDOW" "$log" | sed "s/^GATE_ACTIVITY WINDOW/counted over/; s/^/gate_activity: /"
if grep -q "^BENCH FAIL" "$log" || ! grep -q "^BENCH PASS" "$log"; then
    fail "bench did not pass (see $log)"
fi

# table
netlist_option=()
if [ -f "$netlist" ]; then
    netlist_option=(--netlist "$netlist")
    echo "gate_activity: flip-flops from the RTL elaboration, netlist column from $netlist"
else
    echo "gate_activity: flip-flops from the RTL elaboration, no netlist at $netlist"
fi
stem=$work/$(basename "$log" .log)
python3 scripts/gate_activity.py table "$work/groups.json" "$log" "${netlist_option[@]}" \
    --registers "${stem}_registers.txt" > "${stem}_table.txt"
status=$?
cat "${stem}_table.txt"
[ $status -eq 0 ] || exit 1
grep "^GATE_ACTIVITY_DETAIL " "$log" | sed "s/^GATE_ACTIVITY_DETAIL /gate_activity: narrower enable /"
echo "gate_activity: PASS"
