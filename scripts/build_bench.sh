#!/usr/bin/env bash
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
out=${1:-$root/build/bench}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$out"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 -I"$root/rtl" \
    "$root"/rtl/*.sv "$root/tb/cells/sg13g2_slgcp_1.sv" \
    "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$root/tb/nbfe_tb_pkg.sv" "$root/tb/nbfe_tb.sv" \
    --top-module nbfe_tb --Mdir "$out/obj" -o nbfe_tb > "$out/build.log" 2>&1
echo "$out/obj/nbfe_tb"
