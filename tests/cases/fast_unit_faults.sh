#!/bin/sh
# Faulty copies of the monomial generator and the point input for the unit tests of the fast grade
# Usage, from the repository root: sh tests/cases/fast_unit_faults.sh FAULT RTL_DIR COPY_DIR
set -eu
fault=$1
from=$2
copy=$3

rm -rf "$copy"
mkdir -p "$copy"
cp "$from"/*.sv "$copy"/

# The module becomes NAME_core behind a wrapper with its own port list, which the grade does not change, so the
# fault takes effect with and without RAWANG_FAST. The wrapper body comes on standard input.
wrap() {
  file=$copy/$1.sv
  if [ "$(grep -c "^module $1 (" "$file")" != 1 ]; then
    echo "$fault: $file has no single line 'module $1 ('"
    exit 1
  fi
  header=$(sed -n "/^module $1 (/,/^);/p" "$file")
  sed -i "s/^module $1 (/module $1_core (/" "$file"
  if ! grep -q "^module $1_core (" "$file" || ! printf '%s\n' "$header" | tail -1 | grep -q "^);"; then
    echo "$fault: the header of $1 could not be taken from $file"
    exit 1
  fi
  { printf '\n%s\n' "$header"; cat; echo "endmodule"; } >> "$file"
}

case $fault in
  monomial_late)
    wrap monomial_generator <<'BODY'
  mono_t core_monomial;

  monomial_generator_core u_core (.*, .monomial(core_monomial));

  always_ff @(posedge clk)
    monomial <= core_monomial;
BODY
    ;;

  monomial_product_bit)
    wrap monomial_generator <<'BODY'
  mono_t core_monomial;
  logic [4:0] term_first;
  logic [4:0] term_second;

  monomial_generator_core u_core (.*, .monomial(core_monomial));

  always_ff @(posedge clk) begin
    term_first <= term;
    term_second <= term_first;
  end

  // products lose their lowest bit
  assign monomial = (term_second >= 5'd4) ? {core_monomial[19:1], 1'b0} : core_monomial;
BODY
    ;;

  point_shift)
    wrap point_input <<'BODY'
  logic [1:0][4:0] shift_plus_one;

  assign shift_plus_one[0] = line_shift[0] + 5'd1;
  assign shift_plus_one[1] = line_shift[1] + 5'd1;

  point_input_core u_core (.*, .line_shift(shift_plus_one));
BODY
    ;;

  point_tag_late)
    wrap point_input <<'BODY'
  tag_t core_tag;
  tag_t previous_tag;

  point_input_core u_core (.*, .admit_tag(core_tag));

  // every point leaves with the tag of the point before it
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      previous_tag <= '0;
    else if (admit_valid && admit_ready)
      previous_tag <= core_tag;

  assign admit_tag = previous_tag;
BODY
    ;;

  point_extra_entry)
    wrap point_input <<'BODY'
  logic core_valid;
  logic core_ready;
  norm_t core_s;
  norm_t core_l;
  tag_t core_tag;
  logic core_set;
  logic core_slot;
  logic core_norm_sat;

  point_input_core u_core (.*, .admit_valid(core_valid), .admit_ready(core_ready), .admit_s(core_s),
                           .admit_l(core_l), .admit_tag(core_tag), .admit_set(core_set), .admit_slot(core_slot),
                           .admit_norm_sat(core_norm_sat));

  // one more register stage at the admission side, so five points can be held
  assign core_ready = !admit_valid || admit_ready;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      admit_valid <= 1'b0;
    end else if (core_valid && core_ready) begin
      admit_valid <= 1'b1;
      admit_s <= core_s;
      admit_l <= core_l;
      admit_tag <= core_tag;
      admit_set <= core_set;
      admit_slot <= core_slot;
      admit_norm_sat <= core_norm_sat;
    end else if (admit_ready) begin
      admit_valid <= 1'b0;
    end
BODY
    ;;

  point_without_grade)
    file=$copy/point_input.sv
    if ! grep -q '`\(ifdef\|ifndef\|elsif\)[[:space:]]\+RAWANG_FAST\>' "$file"; then
      echo "$fault: $file has no RAWANG_FAST text"
      exit 1
    fi
    sed -i 's/\(`\(ifdef\|ifndef\|elsif\)[[:space:]]\+\)RAWANG_FAST\>/\1RAWANG_FAST_WITHHELD/g' "$file"
    if grep -q 'RAWANG_FAST\>' "$file"; then
      echo "$fault: $file still names RAWANG_FAST"
      exit 1
    fi
    ;;

  *)
    echo "unknown fault $fault"
    exit 1
    ;;
esac
