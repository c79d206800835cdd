#!/usr/bin/env bash
# Scan shift simulation: scripts/scan_shift.sh [PLACED_ODB|NETLIST [CHAIN_REPORT]]
set -euo pipefail

project=$(cd "$(dirname "$0")/.." && pwd)
placed=${1:-$project/build/cre/results/ihp-sg13g2/cre/base/3_place.odb}
chains=${2:-$project/build/cre/reports/ihp-sg13g2/cre/base/3_scan_chains.rpt}
build=$project/build/scan_shift
threads=4
export TMPDIR=/tmp

fail() {
    echo "SCAN SHIFT FAIL: $*"
    exit 1
}

# Tools and inputs
for tool in openroad yosys verilator timeout awk; do
    command -v "$tool" >/dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
[ -f "$placed" ] || fail "no placed design $placed"
[ -f "$chains" ] || fail "no chain report $chains"
placed=$(realpath "$placed")
libraries=$PDK_ROOT/ihp-sg13g2/libs.ref
sram_models=$libraries/sg13g2_sram/verilog

rm -rf "$build"
mkdir -p "$build"
cd "$project"

# Netlist of the stitched design
case "$placed" in
    *.v)
        cp "$placed" "$build/netlist.v"
        ;;
    *)
        printf 'read_db %s\nwrite_verilog %s\n' "$placed" "$build/netlist.v" >"$build/netlist.tcl"
        timeout 600 openroad -no_init -exit "$build/netlist.tcl" >"$build/netlist.log" 2>&1 \
            || fail "netlist not written, see $build/netlist.log"
        ;;
esac

# Chain lengths
# Every flop must be a scan flop, and the chains together must hold all of them.
awk '/^chain / { print "+length_" $2 "=" $4 }' "$chains" >"$build/lengths.txt"
[ "$(wc -l <"$build/lengths.txt")" -eq 8 ] || fail "$chains does not list eight chains"
chained=$(awk '/^chain / { total += $4 } END { print total + 0 }' "$chains")
scan_flops=$(awk '$1 ~ /^sg13g2_sdfrbpq?_[0-9]+$/ { count++ } END { print count + 0 }' "$build/netlist.v")
plain_flops=$(awk '$1 ~ /^sg13g2_dfrbpq?_[0-9]+$/ { count++ } END { print count + 0 }' "$build/netlist.v")
[ "$plain_flops" -eq 0 ] || fail "$plain_flops flops without scan in the netlist"
[ "$scan_flops" -eq "$chained" ] || fail "the netlist has $scan_flops scan flops, the chains $chained"

# Cell models
timeout 300 yosys -q -l "$build/cells.log" \
    -p "read_liberty -ignore_miss_func $libraries/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib" \
    -p "write_verilog -noattr $build/cells.v" >/dev/null || fail "cell models, see $build/cells.log"

# Bench
timeout 1800 verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    --top-module scan_shift_bench -j "$threads" --Mdir "$build/bench" +define+FUNCTIONAL \
    "$build/cells.v" scripts/sg13g2_slgcp_1.v \
    "$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$sram_models/RM_IHPSG13_1P_512x32_c2_bm_bist.v" "$sram_models/RM_IHPSG13_1P_256x48_c2_bm_bist.v" \
    "$build/netlist.v" scripts/scan_shift.sv >"$build/bench.log" 2>&1 \
    || fail "bench build, see $build/bench.log"

# Shift
status=0
timeout 600 "$build/bench/Vscan_shift_bench" $(cat "$build/lengths.txt") >"$build/shift.log" 2>&1 || status=$?
cat "$build/shift.log"
[ "$status" -eq 0 ] || fail "shift run ended with status $status, see $build/shift.log"
grep -q '^SCAN SHIFT PASS' "$build/shift.log" || fail "no pass line in $build/shift.log"
echo "SCAN SHIFT PASS: $chained flops in eight chains"
