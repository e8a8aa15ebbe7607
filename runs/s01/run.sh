#!/bin/sh
# Run record s01: builds runs/s01/exit_ready_tb.sv with the RTL of the
# checkout given as $1 (default: this one) in Verilator, as the sign-off
# bench builds the RTL, and runs it. Output folder: $2 (default build/s01).
set -e
root=${1:-.}
out=${2:-build/s01}
mkdir -p "$out"
cat tb/models/tlc_sram_2p_model.sv tb/models/RM_IHPSG13_2P_512x32_c2_bm_bist.sv tests/models/sg13g2_clock_gates.v \
  tb/models/RM_IHPSG13_2P_256x16_c2_bm_bist.sv > "$out/models.sv"
verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir "$out/obj" --cc --main --exe \
  --top-module exit_ready_tb -o exit_ready --x-initial unique --x-assign unique -I"$root/rtl" \
  "$root/rtl/tlc_pkg.sv" "$out/models.sv" "$root"/rtl/tlc_sync2.sv "$root"/rtl/tlc_reset_sync.sv \
  $(ls "$root"/rtl/*.sv | grep -v -e tlc_pkg -e tlc_sync2 -e tlc_reset_sync -e keitele_tlc.sv) \
  "$root/rtl/keitele_tlc.sv" runs/s01/exit_ready_tb.sv > "$out/build.log" 2>&1
make -C "$out/obj" -f Vexit_ready_tb.mk -j 4 >> "$out/build.log" 2>&1
"$out/obj/exit_ready" +verilator+seed+1 +verilator+rand+reset+2
