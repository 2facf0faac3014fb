#!/bin/sh
# Faulty copies of the low-power version's RTL for its unit tests
# Usage, from the repository root: sh tests/cases/lp_unit_faults.sh FAULT RTL_DIR COPY_DIR
# or sh tests/cases/lp_unit_faults.sh list, which prints each fault with the test that must fail on it, the probe
# message or proof assertion that it must fail with, and the testbench runs that it needs.
set -eu

if [ "${1:-}" = list ]; then
  cat <<'CASES'
macro_both_passes|coefficient_reads|-|+test=workload
lookup_stage_open|gates|-|+test=workload
result_entry_no_pop|ports|-|+test=backpressure
held_denominator_lane|ports|-|+test=workload
lane_pass_inverted|ports|-|+test=workload
read_enable_stuck|probes|no lookup owed|+test=workload
drain_set_early_start|proofs|drain_set|-
short_fifo|probes|waiting in the map queue|+test=backpressure
latitude_hold_inverted|probes|a division landed|+test=workload
wdata_capture_inverted|probes|access registers changed outside a capture cycle|+test=coefaccess
pop_without_valid|gates|-|+test=workload
CASES
  exit 0
fi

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

# $1 file, $2 line, $3 the faulty line; only the first of several equal lines is changed
change_first() {
  file=$copy/$1
  if ! grep -qxF -- "$2" "$file"; then
    echo "$fault: $1 has no line '$2'"
    exit 1
  fi
  awk -v old="$2" -v new="$3" '!done && $0 == old { print new; done = 1; next } { print }' "$file" > "$file.new"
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

  read_enable_stuck)
    # the tile macros of the last slot read are read in every cycle
    change terrain_lookup.sv \
      "      read_valid <= stage_valid[2];" \
      "      read_valid <= 1'b1;"
    ;;

  drain_set_early_start)
    # the dividers start a cycle earlier, where the inverted drain_set_q selects the other set; the line appears
    # in both branches of the define, and the first is that of RAWANG_LP
    change_first evaluator.sv \
      "    assign division_start = sums_ready_q && sums_pass_q;" \
      "    assign division_start = product_end_q && product_pass_q;"
    ;;

  short_fifo)
    # a result FIFO of two entries, so that final points wait in the map queue
    change result_output.sv \
      "  localparam int DEPTH = 8;" \
      "  localparam int DEPTH = 2;"
    ;;

  latitude_hold_inverted)
    # context 3 loads its latitude in every open cycle of its gate but the division cycle
    change point_context.sv \
      "        point_lat <= div_lat;" \
      "        point_lat <= (index == 3) ? point_lat : div_lat;"
    change point_context.sv \
      "      if (height_hit) begin" \
      "      if (index == 3 && !div_hit) begin
        point_lat <= div_lat;
      end
      if (height_hit) begin"
    ;;

  wdata_capture_inverted)
    # wdata loads in every cycle but the capture cycle, and the other access registers as before
    change config_registers.sv \
      "      wdata <= access_wdata;" \
      ""
    change config_registers.sv \
      "  // access capture, once the request is seen" \
      "  always_ff @(posedge clk) begin
    if (!((state == STATE_IDLE) && request_sync[1])) begin
      wdata <= access_wdata;
    end
  end
"
    ;;

  pop_without_valid)
    # a ready result stream counts as a pop with the FIFO empty
    change result_output.sv \
      "  assign pop = rs_tvalid && rs_tready;" \
      "  assign pop = rs_tready;"
    ;;

  *)
    echo "unknown fault $fault"
    exit 1
    ;;
esac
echo "$fault: $copy"
