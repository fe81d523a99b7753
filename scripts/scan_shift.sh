#!/bin/bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

pnr_dir=${PNR_DIR:-build/pnr}
database=${SHIFT_DB:-$pnr_dir/final.odb}
chain_report=${CHAIN_REPORT:-$pnr_dir/scan_chains.rpt}
out=${SHIFT_DIR:-build/scan}
activity=${SHIFT_ACTIVITY:-$out/shift_activity.vcd}
spef_dir=${SPEF_DIR:-build/signoff/rotorua_vdec/parasitics}
corners=(${SHIFT_CORNERS:-slow fast})
threads=${THREADS:-4}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
libs=(
  "$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
  "$kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"
)
macro_libs=(
  "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib"
  "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x16_c2_bm_bist_typ_1p20V_25C.lib"
)

fail() {
  echo "SCAN SHIFT FAIL: $*" >&2
  exit 1
}

for file in "$database" "$chain_report"; do
  [ -f "$file" ] || fail "no $file"
done
mkdir -p "$out" "$(dirname "$activity")"

# CHAINS
# Rows of the report's chain table: chain, group, length, lockups, scan input, scan output. The protocol shifts chains
# 0 to 2 with group A, 3 to 5 with group B and 6 and 7 with group C.
protocol_groups=AAABBBCC
plusargs=()
chains=0
while IFS=$'\t' read -r chain group length lockups scan_in scan_out; do
  if [ "$scan_in" != "in_data[$chain]" ] || [ "$scan_out" != "vid_data[$chain]" ]; then
    fail "chain $chain runs from $scan_in to $scan_out"
  fi
  if [ "$group" != "${protocol_groups:$chain:1}" ]; then
    fail "chain $chain is in group $group of $chain_report, the protocol shifts it with group ${protocol_groups:$chain:1}"
  fi
  plusargs+=("+length$chain=$length" "+group$chain=$group")
  chains=$((chains + 1))
done < <(awk -F'\t' '$1 == "chain" && $3 == "length" { table = 1; next } NF < 6 { table = 0 } table' "$chain_report")
[ "$chains" -eq 8 ] || fail "$chain_report lists $chains chains, not 8"

# NETLIST
# Bond pads, I/O fillers and corners have no Liberty view and no function, so the netlist leaves them out.
cat > "$out/write_netlist.tcl" <<EOF
read_db $database
foreach lib {${libs[*]} ${macro_libs[*]}} {
  read_liberty \$lib
}
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[\$inst getMaster] getName]
  if {[llength [get_lib_cells -quiet \$master]] == 0} {
    lappend physical \$master
  }
}
write_verilog -remove_cells [lsort -unique \$physical] $out/rotorua_vdec.v
EOF
openroad -no_init -exit "$out/write_netlist.tcl" > "$out/write_netlist.log" 2>&1 \
  || fail "openroad could not write the netlist, see $out/write_netlist.log"

# PHASES OF THE LAYOUT
# Each corner's clock arrivals and the delays from each launch into the scan data and shift-enable inputs, from the
# extracted layout, go in front of the netlist's pins, so that the bench shifts with the tree's skew between groups,
# gates and lockup latches.
tables=()
for corner in "${corners[@]}"; do
  ODB="$database" SPEF_DIR="$spef_dir" PHASE_CORNER="$corner" PHASE_FILE="$out/phases_$corner.tsv" \
    openroad -no_init -exit -threads "$threads" scripts/scan_phases.tcl > "$out/phases_$corner.log" 2>&1 \
    || fail "no $corner phases, see $out/phases_$corner.log"
  grep "^phases" "$out/phases_$corner.log"
  tables+=("$out/phases_$corner.tsv:$out/phases_$corner.txt")
done
python3 scripts/scan_phases.py "$out/rotorua_vdec.v" "$out/rotorua_vdec_phased.v" "${tables[@]}" \
  || fail "the netlist could not take the phases"

# CELL MODELS
# Functions and registers come from Liberty. The clock gate is a statetable there, so its model is the bench's own.
yosys -q -l "$out/cells.log" -p "
  read_liberty -ignore_miss_func ${libs[*]}
  write_verilog -noattr $out/cells.v
  design -reset
  read_liberty -lib ${macro_libs[*]}
  write_verilog -noattr -blackboxes $out/macros.v
" || fail "yosys could not write the cell models, see $out/cells.log"

# SIMULATION
# The activity is a VCD of the netlist's nets (trace depth 2: bench and netlist, not the cells' insides). Verilator's
# SAIF counts its durations from time zero even when the dump starts later, so it would misstate the window. Most nets
# begin with an underscore, which Verilator leaves out of a trace unless told.
verilator --binary --timing --trace --trace-depth 2 --trace-underscore -Wno-fatal -Wno-lint -Wno-style -j "$threads" \
  --Mdir "$out/obj" --top-module scan_shift_tb -o scan_shift \
  tb/scan_shift_tb.sv tb/sg13g2_slgcp_1.v "$out/cells.v" "$out/macros.v" "$out/rotorua_vdec_phased.v" \
  > "$out/verilator.log" 2>&1 || fail "verilator could not build the bench, see $out/verilator.log"

# One run per corner, the first with the activity, and a run of the flush pattern, up to $threads at a time.
rm -f "$activity"
runs=()
for corner in "${corners[@]}"; do
  runs+=("scan_shift_$corner +phases=$out/phases_$corner.txt")
done
runs[0]+=" +activity=$activity"
runs+=("scan_flush +phases=$out/phases_${corners[0]}.txt +flush")
for run in "${runs[@]}"; do
  read -r name run_args <<< "$run"
  while [ "$(jobs -rp | wc -l)" -ge "$threads" ]; do
    wait -n || true
  done
  "$out/obj/scan_shift" "${plusargs[@]}" $run_args > "$out/$name.log" 2>&1 &
done
wait
status=0
for run in "${runs[@]}"; do
  name=${run%% *}
  echo "$name:"
  cat "$out/$name.log"
  grep -qx "SCAN SHIFT PASS" "$out/$name.log" || status=1
done
[ -s "$activity" ] || fail "the run wrote no activity to $activity"
[ "$status" -eq 0 ] || fail "a shift run failed"
echo "SCAN SHIFT PASS at ${corners[*]}"
