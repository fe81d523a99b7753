#!/bin/bash
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${FORMAL_DIR:-$root/build/formal}/mutants
mkdir -p "$out"

# Each check must fail on the mutant that it answers, planted on one line of a copy of the RTL.
plant() {
  local name=$1 file=$2 line=$3 from=$4 to=$5
  local work="$out/$name"

  rm -rf "$work"
  mkdir -p "$work/tb" "$work/rtl"
  cp -r "$root/tb/formal" "$work/tb/formal"
  cp "$root/tb/sg13g2_slgcp_1.v" "$work/tb/"
  cp "$root"/rtl/*.sv "$work/rtl/"
  sed -i "${line}s/${from}/${to}/" "$work/rtl/$file"
  if cmp -s "$root/rtl/$file" "$work/rtl/$file"; then
    echo "$name: the mutant was not planted at $file:$line"
    return 1
  fi
}

prove() {
  local name=$1 task=$2
  local work="$out/$name"

  (cd "$work/tb/formal" && sby -f -d "$work/run" intent.sby "$task" > "$work/sby.log" 2>&1)
  if grep -q "DONE (FAIL" "$work/sby.log"; then
    echo "$name: caught by $(grep -m1 'failed assertion' "$work/sby.log" | sed 's/.*failed assertion //')"
    return 0
  fi
  echo "$name: not caught, $(tail -1 "$work/sby.log")"
  return 1
}

status=0

# BANK A'S CYCLE-COUNTER GATE ENABLE STUCK ON
plant count_gate precinct_buf.sv 563 \
  '\.enable_i  (prc_run\[b\] || prc_first_write\[b\])' '.enable_i  ((b == 0) || prc_run[b] || prc_first_write[b])' &&
  prove count_gate pbuf || status=1

# SCAN TERM OF BANK B'S FOURTH MACRO GATE STUCK
plant macro_gate precinct_buf.sv 355 '\.scan_en_i (scan_en)' '.scan_en_i (scan_en \&\& !(b == 1 \&\& m == 3))' &&
  prove macro_gate pbuf || status=1

# DAT_PENDING CONDITION INVERTED
# The trace is about 90 steps deep, which the bounded run finds in seconds and the unbounded engine does not.
plant dat_pending bpc_decoder.sv 499 'state_next == DATA' 'state_next != DATA' &&
  prove dat_pending front_deep || status=1

# DATA TO IDLE CONDITION STUCK AT 0
plant data_end bpc_decoder.sv 292 "(read_word == count_words) \& (credit == 3'd0)" "1'b0" &&
  prove data_end front_deep || status=1

# BIT 8 OF THE EVENT COUNTERS' ADDER STUCK AT 0
plant count_bit counter16.sv 12 "{1'b0, count} + {15'd0, events};" "({1'b0, count} + {15'd0, events}) \& 17'h1feff;" &&
  prove count_bit counter || status=1

# PIPE_LAST_Q WITHOUT RESET
if plant pipe_last lift53.sv 278 "pipe_last_q       <= '0;" ""; then
  mapfile -t files < <(cd "$root" && python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
  if bash "$root/tb/reset_regs.sh" "${files[@]/#/$out/pipe_last/}" > "$out/pipe_last/reset_regs.log" 2>&1; then
    echo "pipe_last: not caught by reset_regs.sh"
    status=1
  else
    echo "pipe_last: caught, $(grep 'no reset' "$out/pipe_last/reset_regs.log" | sed 's/^ *//')"
  fi
else
  status=1
fi

exit $status
