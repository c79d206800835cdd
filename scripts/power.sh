#!/usr/bin/env bash
# Standard-cell power of the three workloads: scripts/power.sh [NETLIST [SPEF]]
set -euo pipefail

project=$(cd "$(dirname "$0")/.." && pwd)
netlist=${1:-$project/build/cre/results/ihp-sg13g2/cre/base/1_2_yosys.v}
parasitics=${2:-}
build=${POWER_BUILD:-$project/build/power}
workloads="sustained idle partial"
export TMPDIR=/tmp

fail() {
    echo "POWER FAIL: $*"
    exit 1
}

# Tools and inputs
for tool in yosys verilator sta timeout awk; do
    command -v "$tool" >/dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
[ -f "$netlist" ] || fail "no netlist $netlist"

# Only a flat netlist can be read. In a hierarchical one the activity reaches only the top-level nets, and the
# figures come out wrong without any error (a partial ratio of 95.7% on one synthesized netlist).
modules=$(grep -c '^ *module ' "$netlist" || true)
[ "$modules" -eq 1 ] || fail "$netlist holds $modules modules, not one flat module; flatten it first (yosys flatten)"
if [ -n "$parasitics" ]; then
    [ -f "$parasitics" ] || fail "no parasitics $parasitics"
    parasitics=$(realpath "$parasitics")
fi
libraries=$PDK_ROOT/ihp-sg13g2/libs.ref
sram_models=$libraries/sg13g2_sram/verilog

# The simulation and the analysis read one copy, in case the flow rewrites the netlist meanwhile.
rm -rf "$build"
mkdir -p "$build"
cp "$netlist" "$build/netlist.v"
cd "$project"

# Cell models
timeout 300 yosys -q -l "$build/cells.log" \
    -p "read_liberty -ignore_miss_func $libraries/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib" \
    -p "write_verilog -noattr $build/cells.v" >/dev/null || fail "cell models, see $build/cells.log"

# Activity
# POWER_ACTIVITY_DIR names the bench results and activity files of an earlier run of the same netlist, which
# are then read instead of simulating again.
if [ -n "${POWER_ACTIVITY_DIR:-}" ]; then
    for workload in $workloads; do
        [ -f "$POWER_ACTIVITY_DIR/$workload.saif" ] || fail "no $workload activity in $POWER_ACTIVITY_DIR"
        cp "$POWER_ACTIVITY_DIR/$workload.saif" "$build/"
        grep -q '(INSTANCE dut' "$build/$workload.saif" || fail "$workload activity has no design instance"
    done
    [ -f "$POWER_ACTIVITY_DIR/bench.txt" ] || fail "no bench results in $POWER_ACTIVITY_DIR"
    cp "$POWER_ACTIVITY_DIR/bench.txt" "$build/"
else
    # Gate-level bench
    # Verilator 5.046 stops with an internal error (V3Localize) when it traces the bench's forked clock tasks. Public
    # variables at the bench's level keep them out of that step. Split functions and light C++ optimization shorten
    # the build of the traced netlist, which compiles about 2,500 C++ files and takes over 30 minutes on four jobs.
    build_jobs=${POWER_BUILD_JOBS:-12}
    timeout 3600 verilator --binary --timing --trace-saif --trace-underscore --public-depth 2 --output-split-cfuncs 2000 \
        -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0" -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
        --top-module power_bench -j "$build_jobs" --Mdir "$build/bench" +define+FUNCTIONAL \
        "$build/cells.v" scripts/sg13g2_slgcp_1.v "$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
        "$sram_models/RM_IHPSG13_1P_512x32_c2_bm_bist.v" "$sram_models/RM_IHPSG13_1P_256x48_c2_bm_bist.v" \
        "$build/netlist.v" tb/cre_tb.sv scripts/power_bench.sv >"$build/bench.log" 2>&1 \
        || fail "bench build, see $build/bench.log"

    # Workloads, three at a time
    jobs=""
    for workload in $workloads; do
        timeout 1200 "$build/bench/Vpower_bench" +case="$workload" +period_ns=8.695 \
            +activity="$build/$workload.saif" >"$build/$workload.log" 2>&1 &
        jobs="$jobs $!"
    done
    for job in $jobs; do
        wait "$job" || fail "a gate-level run crashed or timed out, see $build/*.log"
    done
    for workload in $workloads; do
        grep -q '^- Verilator: \$finish' "$build/$workload.log" || fail "$workload run did not finish, see $build/$workload.log"
        grep -q '(INSTANCE dut' "$build/$workload.saif" || fail "$workload activity has no design instance"
        if grep -q '^BENCH PASS' "$build/$workload.log" && ! grep -q '^BENCH FAIL' "$build/$workload.log"; then
            echo "$workload PASS"
        else
            echo "$workload FAIL"
            grep -m 1 '^BENCH FAIL' "$build/$workload.log" | sed "s/^/$workload: /" >&2
        fi
    done >"$build/bench.txt"
fi

# Power, three at a time
jobs=""
for workload in $workloads; do
    POWER_NETLIST=$build/netlist.v POWER_PARASITICS=$parasitics POWER_ACTIVITY=$build/$workload.saif \
        POWER_REPORT=$build/$workload.power POWER_BREAKDOWN=$build/$workload.breakdown timeout 900 sta -no_init -exit scripts/power.tcl \
        >"$build/$workload.sta.log" 2>&1 &
    jobs="$jobs $!"
done
for job in $jobs; do
    wait "$job" || fail "power analysis failed or timed out, see $build/*.sta.log"
done

# Figures
# Every line of both reports must be known, so that a changed format stops the script instead of being misread.
for workload in $workloads; do
    awk -v workload="$workload" '
        FNR == 1 { file++ }
        file == 1 && /^Group +Internal +Switching +Leakage +Total *$/ { next }
        file == 1 && /^ +Power +Power +Power +Power \(Watts\) *$/ { next }
        file == 1 && /^-+$/ { next }
        file == 1 && /^ +[0-9.]+% +[0-9.]+% +[0-9.]+% *$/ { next }
        file == 1 && /^(Sequential|Combinational|Clock|Macro|Pad|Total) +([-0-9.e+]+ +){4}[0-9.]+% *$/ { group[$1] = $5; next }
        file == 2 && /^(annotated|driven) +[0-9]+ *$/ { nets[$1] = $2; next }
        { print "unparsed line in " FILENAME ": " $0 > "/dev/stderr"; bad = 1 }
        END {
            if (bad || !("Total" in group) || !("Macro" in group) || !("annotated" in nets) || nets["driven"] == 0) exit 1
            printf "%s %.6g %.6g %.4f\n", workload, group["Total"], group["Macro"], nets["annotated"] / nets["driven"]
        }' "$build/$workload.power" "$build/$workload.power.annotation" \
        || fail "$workload power report not understood, see $build/$workload.power"
done >"$build/figures.txt"

# Breakdown by unit and clock-tree level, in mW
for workload in $workloads; do
    [ -s "$build/$workload.breakdown" ] || fail "no breakdown for $workload, see $build/$workload.sta.log"
done
awk -F '\t' '
    FNR == 1 { file++ }
    NF != 3 { print "unparsed breakdown line in " FILENAME ": " $0 > "/dev/stderr"; bad = 1; next }
    { power[$3, file] = $1; cells[$3] = $2; classes[$3] = 1 }
    END {
        if (bad) exit 1
        printf "%-58s %6s %10s %8s %8s\n", "class", "cells", "sustained", "idle", "partial"
        for (class in classes)
            printf "%-58s %6d %10.3f %8.3f %8.3f\n", class, cells[class], 1e3 * power[class, 1], 1e3 * power[class, 2], 1e3 * power[class, 3]
    }' "$build/sustained.breakdown" "$build/idle.breakdown" "$build/partial.breakdown" \
    | sort >"$build/breakdown.txt" || fail "breakdown not understood"

# Report
# Standard-cell power is the total less the macro group (the six SRAMs).
awk -v parasitics="$parasitics" '
    FILENAME ~ /bench.txt$/ { bench[$1] = $2; next }
    { cells[$1] = $2 - $3; macros[$1] = $3; annotated[$1] = $4 }
    END {
        printf "%-10s %16s %12s %10s  %s\n", "workload", "std cells (mW)", "SRAMs (mW)", "annotated", "bench"
        split("sustained idle partial", order)
        for (i = 1; i <= 3; i++) {
            name = order[i]
            printf "%-10s %16.3f %12.3f %9.1f%%  %s\n", name, 1e3 * cells[name], 1e3 * macros[name], 100 * annotated[name], bench[name]
            if (bench[name] != "PASS" || annotated[name] < 0.95)
                failed = 1
        }
        idle = cells["idle"] / cells["sustained"]
        partial = cells["partial"] / cells["sustained"]
        printf "idle/full %.1f%% (at most 15%%), partial/full %.1f%% (at most 50%%)\n", 100 * idle, 100 * partial
        if (parasitics == "")
            print "Estimates: the netlist has no parasitics."
        if (idle > 0.15 || partial > 0.50)
            failed = 1
        print failed ? "POWER FAIL" : "POWER PASS"
        exit failed
    }' "$build/bench.txt" "$build/figures.txt"
