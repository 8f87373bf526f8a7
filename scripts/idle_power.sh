#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/.."

limit=${1:-15}
frames=${WINDOW_FRAMES:-4}
work=${POWER_WORK:-build/power}
threads=4

fail() {
    echo "idle_power: FAIL $*"
    exit 1
}

# views of the typical corner
platform=$FLOW_HOME/platforms/ihp-sg13g2
TYP_LIB_FILES=$(make -s --no-print-directory -f - <<EOF
PLATFORM_DIR = $platform
include flow/config.mk
all:
	@echo \$(TYP_LIB_FILES)
EOF
) || fail "no typical Liberty files in flow/config.mk"
export TYP_LIB_FILES PLATFORM_DIR=$platform
for file in $TYP_LIB_FILES; do
    [ -f "$file" ] || fail "missing Liberty $file"
done

# netlist and parasitics
mkdir -p "$work"
if [ -n "${POWER_ODB:-}" ]; then
    [ -f "$POWER_ODB" ] || fail "missing database $POWER_ODB"
    export POWER_NETLIST=$work/netlist.v
    printf 'read_db %s\nwrite_verilog %s\n' "$POWER_ODB" "$POWER_NETLIST" > "$work/netlist.tcl"
    openroad -exit -no_init -threads $threads "$work/netlist.tcl" > "$work/netlist.log" 2>&1 \
        || fail "netlist not written from $POWER_ODB (see $work/netlist.log)"
    source_note="$POWER_ODB, parasitics estimated from placement"
else
    export POWER_NETLIST=${POWER_NETLIST:-build/flow/6_final.v}
    export POWER_SPEF=${POWER_SPEF:-build/flow/6_final.spef}
    [ -f "$POWER_SPEF" ] || fail "missing SPEF $POWER_SPEF"
    source_note="$POWER_SPEF"
fi
[ -f "$POWER_NETLIST" ] || fail "missing netlist $POWER_NETLIST"

# cell models
# Liberty gives no function for the clock gate, so its model and the bond pad's empty one come from idle_power_cells.v.
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=(
    "$work/cells.v"
    scripts/idle_power_cells.v
    "$sram/RM_IHPSG13_2P_1024x32_c2_bm_bist.v"
    "$sram/RM_IHPSG13_1P_1024x64_c2_bm_bist.v"
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
    "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/verilog/sg13g2_io.v"
)
standard_lib=$(echo $TYP_LIB_FILES | tr ' ' '\n' | grep sg13g2_stdcell)
yosys -q -l "$work/cells.log" -p "read_liberty -ignore_miss_func $standard_lib; write_verilog -noattr $work/cells.v" \
    > /dev/null || fail "cell models not written (see $work/cells.log)"

# gate-level bench
# Only the pins and the design are traced, because tracing the bench's own tasks stops Verilator 5.046 with an internal
# error (V3Localize). Signals whose names begin with an underscore are most of the netlist, and Verilator leaves them
# out of a trace unless told otherwise.
first=$(awk '/^ *musselshell dut/ { open = 1 } open && /\);/ { print NR + 1; exit }' tb/musselshell_tb.sv)
[ -n "$first" ] || fail "no dut instance found in tb/musselshell_tb.sv"
printf '`verilator_config\ntracing_off -file "*/musselshell_tb.sv" -lines %s-1000000\n' "$first" > "$work/trace.vlt"
sources=("$work/trace.vlt" tb/musselshell_tb.sv scripts/idle_power_tb.sv "$POWER_NETLIST" "${models[@]}")
stamp=$(cat "${sources[@]}" | sha256sum | cut -c1-16)
if [ ! -x "$work/obj/vtb" ] || [ "$(cat "$work/stamp" 2>/dev/null)" != "$stamp" ]; then
    rm -f "$work"/*.saif "$work/stamp"
    echo "idle_power: building the bench on $POWER_NETLIST"
    verilator --binary --timing --trace-saif --trace-underscore --timescale 1ns/1ps -O3 -j $threads \
        --threads $threads -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-ZERODLY -Wno-ASSIGNIN \
        -Wno-MULTIDRIVEN +define+FUNCTIONAL --top-module musselshell_tb -Mdir "$work/obj" -o vtb "${sources[@]}" \
        > "$work/build.log" 2>&1 || fail "bench not built (see $work/build.log)"
    echo "$stamp" > "$work/stamp"
fi

# activity of both runs over the same window
for run in idle workload; do
    case $run in
        idle) plusargs="+test=idle +case=idle +frames=8" ;;
        workload) plusargs="+test=workload +case=workload +frames=40" ;;
    esac
    log=$work/${run}_${frames}_frames.log
    saif=$work/${run}_${frames}_frames.saif
    if [ ! -s "$saif" ]; then
        echo "idle_power: simulating $run over $frames frames"
        "$work/obj/vtb" $plusargs +period_ns=9.615 +window_frames=$frames +activity=$saif.raw \
            > "$log" 2>&1 || fail "$run simulation failed (see $log)"
        window=$(grep "^WINDOW" "$log") || fail "$run ended before its window closed (see $log)"
        if grep -q "^error" "$log" || ! [[ $window =~ ,\ 0\ errors$ ]]; then
            fail "$run bench reported errors (see $log)"
        fi

        # Verilator writes the time from zero as the duration, and the window is put in its place.
        duration=$(echo "$window" | awk '{printf "%.0f", ($9 - $6) * 1000}')
        sed "s/^(DURATION [0-9]*)/(DURATION $duration)/" "$saif.raw" > "$saif"
        rm "$saif.raw"
    fi
    echo "idle_power: $run $(grep '^WINDOW' "$log")"
done

# power of each run
declare -A standard
for run in idle workload; do
    report=$work/$run.power.rpt
    saif=$work/${run}_${frames}_frames.saif
    if [ -n "${POWER_ODB:-}" ]; then
        POWER_SAIF=$saif openroad -exit -no_init -threads $threads scripts/idle_power.tcl > "$report" 2>&1 \
            || fail "power analysis of $run failed (see $report)"
    else
        POWER_SAIF=$saif sta -no_init -exit -threads $threads scripts/idle_power.tcl > "$report" 2>&1 \
            || fail "power analysis of $run failed (see $report)"
    fi
    grep -q "^Annotated [0-9]* pin activities" "$report" || fail "no activity annotated for $run (see $report)"

    # standard cells are the total less the macro and pad groups
    figure=$(awk '
        $1 == "Total" && NF >= 5 { total = $5; found++ }
        $1 == "Macro" && NF >= 5 { macro = $5; found++ }
        $1 == "Pad" && NF >= 5 { pad = $5; found++ }
        END { if (found == 3) printf "%.6e", total - macro - pad }' "$report")
    [[ $figure =~ ^[0-9.]+e[-+][0-9]+$ ]] || fail "report_power of $run not parsed (see $report)"
    standard[$run]=$figure
    grep -E "^(Sequential|Combinational|Clock|Macro|Pad|Total) " "$report" | sed "s/^/idle_power: $run  /"
done

# ratio
awk -v idle="${standard[idle]}" -v full="${standard[workload]}" -v limit="$limit" -v note="$source_note" 'BEGIN {
    printf "idle_power: standard cells at typical (%s)\n", note
    if (full <= 0) {
        print "idle_power: FAIL no full-load power"
        exit 1
    }
    printf "idle_power: idle %.3f mW, full load %.3f mW, ratio %.1f%%, limit %s%%\n", idle * 1e3, full * 1e3,
        100 * idle / full, limit
    if (100 * idle / full > limit) {
        print "idle_power: FAIL"
        exit 1
    }
    print "idle_power: PASS"
}'
