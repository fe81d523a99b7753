#!/bin/bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
kit="$PDK_ROOT/ihp-sg13g2/libs.ref"
work=$(mktemp -d /tmp/reset_x.XXXXXX)
trap 'rm -rf "$work"' EXIT

# A run with --no-reset never asserts a reset and must fail.
plusargs=()
if [ "${1:-}" = "--no-reset" ]; then
  plusargs+=(+no_reset)
  shift
fi

# RTL files from the arguments, else from design.json
if [ $# -gt 0 ]; then
  files=("$@")
else
  cd "$root"
  if [ ! -f design.json ]; then
    echo "reset_x: no design.json, so give the RTL files" >&2
    exit 2
  fi
  mapfile -t files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
fi

# Four-state simulation needs plain Verilog, so slang reads the RTL and yosys writes it back after proc.
# Case statements become mux trees, so that an unknown select gives an unknown result.
yosys -q -l "$work/yosys.log" -p "
  read_liberty -lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
  read_liberty -lib $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
  read_liberty -lib $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib
  read_liberty -lib $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x16_c2_bm_bist_typ_1p20V_25C.lib
  read_slang ${files[*]} --top rotorua_vdec
  hierarchy -top rotorua_vdec
  proc
  pmuxtree
  opt_clean
  write_verilog -noattr $work/rotorua_vdec_rtl.v
"

iverilog -g2012 -DFUNCTIONAL -o "$work/reset_x" -s reset_x_tb \
  "$root/tb/reset_x_tb.sv" "$work/rotorua_vdec_rtl.v" \
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
  "$kit/sg13g2_io/verilog/sg13g2_io.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x16_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  2> "$work/iverilog.log" || { cat "$work/iverilog.log" >&2; exit 1; }

vvp -n "$work/reset_x" ${plusargs[@]+"${plusargs[@]}"} | tee "$work/reset_x.log"
grep -q "^RESET X PASS" "$work/reset_x.log"
