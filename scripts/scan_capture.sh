#!/bin/bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

pnr_dir=${PNR_DIR:-build/pnr}
database=${CAPTURE_DB:-$pnr_dir/final.odb}
chain_report=${CHAIN_REPORT:-$pnr_dir/scan_chains.rpt}
out=${CAPTURE_DIR:-build/capture}
shift_dir=${SHIFT_DIR:-build/scan}
spef_dir=${SPEF_DIR:-build/signoff/rotorua_vdec/parasitics}
corners=(${CAPTURE_CORNERS:-slow fast})
patterns=${CAPTURE_PATTERNS:-16}
late_group=${CAPTURE_LATE_GROUP:-}
late_ns=${CAPTURE_LATE_NS:-0}
time_limit=${CAPTURE_TIME_LIMIT:-1200}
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
started=$(date +%s)

fail() {
  echo "SCAN CAPTURE FAIL: $*" >&2
  echo "SCAN CAPTURE FAIL"
  exit 1
}

for file in "$database" "$chain_report"; do
  [ -f "$file" ] || fail "no $file"
done
[ "$patterns" -ge 1 ] 2>/dev/null || fail "CAPTURE_PATTERNS is $patterns"
mkdir -p "$out"

# CHAINS
# Same protocol as the shift simulation: chains 0 to 2 shift with group A, 3 to 5 with group B and 6 and 7 with group C.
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

# NETLIST AND CELL MODELS
# The shift simulation's netlist and models are taken when they are newer than the database, otherwise written here
# the same way.
if [ -f "$shift_dir/rotorua_vdec.v" ] && [ -f "$shift_dir/cells.v" ] && [ -f "$shift_dir/macros.v" ] \
   && [ "$shift_dir/rotorua_vdec.v" -nt "$database" ]; then
  models=$shift_dir
  echo "netlist and cell models of the shift simulation in $shift_dir"
else
  models=$out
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
  yosys -q -l "$out/cells.log" -p "
    read_liberty -ignore_miss_func ${libs[*]}
    write_verilog -noattr $out/cells.v
    design -reset
    read_liberty -lib ${macro_libs[*]}
    write_verilog -noattr -blackboxes $out/macros.v
  " || fail "yosys could not write the cell models, see $out/cells.log"
fi

# CAPTURE PHASES
# The shift phases and, in capture mode, the delays into every scan flip-flop's D pin and clock gate enable, with the
# groups that launch into each D pin.
for corner in "${corners[@]}"; do
  ODB="$database" SPEF_DIR="$spef_dir" PHASE_CORNER="$corner" PHASE_MODE=capture CHAIN_REPORT="$chain_report" \
    PHASE_FILE="$out/phases_$corner.tsv" PHASE_CONES="$out/cones_$corner.tsv" \
    openroad -no_init -exit -threads "$(( threads > 1 ? threads / 2 : 1 ))" scripts/scan_phases.tcl \
    > "$out/phases_$corner.log" 2>&1 &
done
for corner in "${corners[@]}"; do
  wait -n || fail "a phase run failed, see $out/phases_*.log"
done
for corner in "${corners[@]}"; do
  grep "^phases" "$out/phases_$corner.log" || fail "no $corner phases, see $out/phases_$corner.log"
  cmp -s "$out/cones_$corner.tsv" "$out/cones_${corners[0]}.tsv" \
    || fail "the launch groups of $corner differ from those of ${corners[0]}"
done
cones=$out/cones_${corners[0]}.tsv

# A late group for the failing run: the fast corner's phases with the group's scan flip-flop clocks moved later, run
# against the ideal run alone.
runs=(ideal "${corners[@]}")
tables=()
for corner in "${corners[@]}"; do
  tables+=("$out/phases_$corner.tsv:$out/phases_$corner.txt")
done
if [ -n "$late_group" ]; then
  python3 scripts/scan_capture.py late "$cones" "$out/phases_${corners[-1]}.tsv" "$late_group" "$late_ns" \
    "$out/phases_late.tsv" || fail "no late phases"
  tables+=("$out/phases_late.tsv:$out/phases_late.txt")
  runs=(ideal late)
fi
python3 scripts/scan_phases.py "$models/rotorua_vdec.v" "$out/rotorua_vdec_phased.v" "${tables[@]}" \
  || fail "the netlist could not take the phases"

# BENCH
# Built without a trace, and again only when its sources have changed. Verilator would join its files into one per
# build job, and a joined file of this netlist took gcc over 20 minutes against about 15 s for its largest part.
sources=(tb/scan_shift_tb.sv tb/scan_capture_tb.sv tb/sg13g2_slgcp_1.v "$models/cells.v" "$models/macros.v"
  "$out/rotorua_vdec_phased.v")
cat "${sources[@]}" | md5sum > "$out/bench.md5.new"
if [ -x "$out/obj/scan_capture" ] && cmp -s "$out/bench.md5.new" "$out/bench.md5"; then
  echo "bench in $out/obj is up to date"
else
  rm -f "$out/bench.md5"
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j "$threads" --output-groups 0 \
    --Mdir "$out/obj" --top-module scan_capture_tb -o scan_capture "${sources[@]}" \
    > "$out/verilator.log" 2>&1 || fail "verilator could not build the bench, see $out/verilator.log"
  mv "$out/bench.md5.new" "$out/bench.md5"
fi
rm -f "$out/bench.md5.new"

# SIMULATION
# The ideal run (no phases) gives the expected bits. Every run is split into the same parts of the pattern set, up to
# $threads simulations at a time.
parts=$(( threads / ${#runs[@]} ))
parts=$(( parts < 1 ? 1 : parts > patterns ? patterns : parts ))
jobs_list=()
for run in "${runs[@]}"; do
  phase_arg=""
  [ "$run" = ideal ] || phase_arg="+phases=$out/phases_$run.txt"
  for ((part = 0; part < parts; part++)); do
    from=$(( patterns * part / parts ))
    to=$(( patterns * (part + 1) / parts ))
    jobs_list+=("${run}_$part +first=$from +patterns=$((to - from)) +responses=$out/${run}_$part.txt $phase_arg")
  done
done
for job in "${jobs_list[@]}"; do
  read -r name job_args <<< "$job"
  while [ "$(jobs -rp | wc -l)" -ge "$threads" ]; do
    wait -n || true
  done
  rm -f "$out/$name.txt"
  timeout "$time_limit" "$out/obj/scan_capture" "${plusargs[@]}" $job_args > "$out/$name.log" 2>&1 &
done
wait || true
for job in "${jobs_list[@]}"; do
  name=${job%% *}
  grep -qx "SCAN CAPTURE RUN DONE" "$out/$name.log" || fail "simulation $name did not finish, see $out/$name.log"
done

# COMPARE
run_args=()
for run in "${runs[@]}"; do
  files=()
  for ((part = 0; part < parts; part++)); do
    files+=("$out/${run}_$part.txt")
  done
  run_args+=("$run=$(IFS=,; echo "${files[*]}")")
done
status=0
python3 scripts/scan_capture.py compare "$chain_report" "$cones" "$patterns" "${run_args[@]}" \
  | tee "$out/scan_capture.rpt" || status=1
echo "run time $(( $(date +%s) - started )) s, $patterns patterns in $parts parts per run, $threads threads"
[ "$status" -eq 0 ] || fail "captured bits differ from the ideal run or the patterns miss a boundary"
echo "SCAN CAPTURE PASS"
