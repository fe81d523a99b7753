#!/bin/bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
kit="$PDK_ROOT/ihp-sg13g2/libs.ref"
work=$(mktemp -d /tmp/reset_regs.XXXXXX)
trap 'rm -rf "$work"' EXIT

# RTL files from the arguments, else from design.json
if [ $# -gt 0 ]; then
  files=("$@")
else
  cd "$root"
  mapfile -t files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
fi

# Every flip-flop must have an asynchronous reset. Memory arrays (the FIFO words) are not flip-flops at this point, so
# they are not judged. Assertions are removed first, so that the registers of their $past go with them.
yosys -q -l "$work/yosys.log" -p "
  read_liberty -lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
  read_liberty -lib $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
  read_liberty -lib $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib
  read_liberty -lib $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x16_c2_bm_bist_typ_1p20V_25C.lib
  read_slang ${files[*]} --top rotorua_vdec
  hierarchy -top rotorua_vdec
  proc
  flatten
  chformal -remove
  opt_clean
  tee -q -o $work/reset.txt select -list t:\$aldff t:\$aldffe t:\$adff t:\$adffe t:\$dffsr t:\$dffsre
  tee -q -o $work/bare.txt select -list t:\$dff t:\$dffe t:\$sdff t:\$sdffe t:\$sdffce t:\$ff t:\$dlatch t:\$adlatch
"

reset=$(wc -l < "$work/reset.txt")
bare=$(wc -l < "$work/bare.txt")
if [ "$reset" -eq 0 ]; then
  echo "RESET REGS FAIL: no register with a reset was found, so the check did not see the design"
  exit 1
fi
if [ "$bare" -ne 0 ]; then
  sed 's/^/  no reset: /' "$work/bare.txt"
  echo "RESET REGS FAIL: $bare of $((reset + bare)) flip-flop cells have no asynchronous reset"
  exit 1
fi
echo "RESET REGS PASS: all $reset flip-flop cells have an asynchronous reset"
