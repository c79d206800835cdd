#!/usr/bin/env bash
# Unknown values at the control outputs after reset: scripts/xcheck.sh [NETLIST [PLUSARGS]]
set -euo pipefail

project=$(cd "$(dirname "$0")/.." && pwd)
netlist=${1:-$project/build/cre/results/ihp-sg13g2/cre/base/1_2_yosys.v}
shift || true
build=$project/build/xcheck

fail() {
    echo "XCHECK FAIL: $*"
    exit 1
}

# Tools and inputs
for tool in iverilog vvp timeout; do
    command -v "$tool" >/dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
[ -f "$netlist" ] || fail "no netlist $netlist"
netlist=$(realpath "$netlist")
cell_models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram_models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

mkdir -p "$build"
rm -f "$build/compile.log" "$build/xcheck.vvp" "$build/xcheck.log"
cd "$project"

# Bench
# The kit's cell models include the scan clock gate, so the project's model of it is left out.
# FUNCTIONAL selects the SRAM models without timing checks. Icarus reports the cells' ifnone paths as
# unsupported and goes on, since the bench runs without specify delays.
timeout 900 iverilog -g2012 -DFUNCTIONAL -s xcheck_bench -o "$build/xcheck.vvp" \
    "$cell_models/sg13g2_udp.v" "$cell_models/sg13g2_stdcell.v" \
    "$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$sram_models/RM_IHPSG13_1P_512x32_c2_bm_bist.v" "$sram_models/RM_IHPSG13_1P_256x48_c2_bm_bist.v" \
    "$netlist" scripts/xcheck_bench.sv >"$build/compile.log" 2>&1 \
    || fail "bench build, see $build/compile.log"

# Simulation
status=0
timeout 600 vvp -n "$build/xcheck.vvp" "$@" >"$build/xcheck.log" 2>&1 || status=$?
grep '^XCHECK' "$build/xcheck.log" || true
[ "$status" -eq 0 ] || fail "simulation ended with status $status, see $build/xcheck.log"
grep -q '^XCHECK FAIL' "$build/xcheck.log" && fail "see $build/xcheck.log"
grep -q '^XCHECK PASS' "$build/xcheck.log" || fail "no pass line in $build/xcheck.log"
