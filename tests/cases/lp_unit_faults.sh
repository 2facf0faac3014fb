#!/bin/sh
# Faulty copies of the low-power version's RTL for its unit tests
# Usage, from the repository root: sh tests/cases/lp_unit_faults.sh FAULT RTL_DIR COPY_DIR
set -eu
fault=$1
from=$2
copy=$3

rm -rf "$copy"
mkdir -p "$copy"
cp "$from"/*.sv "$copy"/

# $1 file, $2 line as the RTL has it, $3 the faulty line; the line must appear exactly once
change() {
  file=$copy/$1
  if [ "$(grep -cxF -- "$2" "$file")" != 1 ]; then
    echo "$fault: $1 has no single line '$2'"
    exit 1
  fi
  awk -v old="$2" -v new="$3" '$0 == old { print new; next } { print }' "$file" > "$file.new"
  mv "$file.new" "$file"
  if cmp -s "$from/$1" "$file"; then
    echo "$fault: $1 is unchanged"
    exit 1
  fi
}

case $fault in
  macro_both_passes)
    # macro 1 is enabled for reads in pass 0 as well
    change coeff_memory.sv \
      "    assign enable[m] = (read_enable && (read_pass == 1'(m))) || selected[m];" \
      "    assign enable[m] = (read_enable && (read_pass == 1'(m) || m == 1)) || selected[m];"
    ;;

  lookup_stage_open)
    # the gate of lookup stage 5 is stuck open
    change terrain_lookup.sv \
      "      .enable      (stage_enable[stage])," \
      "      .enable      (stage == 5 ? 1'b1 : stage_enable[stage]),"
    ;;

  result_entry_no_pop)
    # the shifting result entries open on their push only, not on a pop
    change result_output.sv \
      "        assign entry_enable = entry_load[index] || pop;" \
      "        assign entry_enable = entry_load[index];"
    ;;

  held_denominator_lane)
    # the held latitude denominator is taken from lane 0
    change evaluator.sv \
      "      held_denominator_q <= accumulator[1];" \
      "      held_denominator_q <= accumulator[0];"
    ;;

  lane_pass_inverted)
    # lane 0 takes the macro of the other pass
    change evaluator.sv \
      "    assign coefficient[0] = slot_pass_q ? longitude_word[17:0] : latitude_word[17:0];" \
      "    assign coefficient[0] = !slot_pass_q ? longitude_word[17:0] : latitude_word[17:0];"
    ;;

  *)
    echo "unknown fault $fault"
    exit 1
    ;;
esac
echo "$fault: $copy"
