#!/bin/bash
# The step stage must flag a copied enable flag, busy flag or mask that differs from its
# original. Each difference is planted in a copy of the stage, switched on by a plusarg, and
# lasts one cycle (in group 3 for the copies of the enable and busy flags).
set -u
case_file=$1    # a good variant A vector file
out=$2
mkdir -p "$out"
failed=0

plant() {
  local name=$1 from=$2 to=$3
  if [ "$(grep -cF -- "$from" "$out/engine_steps.sv")" != 1 ]; then
    echo "MISS $name: the line to plant in is not found once"
    failed=$((failed + 1))
    return
  fi
  FROM=$from TO=$to perl -pi -e 's/\Q$ENV{FROM}\E/$ENV{TO}/' "$out/engine_steps.sv"
}

cp rtl/engine/engine_steps.sv "$out/engine_steps.sv"
once='(group == 3 && active && count == 6'"'"'d20 && $test$plusargs("plant_'
once_mask='((active && count == 6'"'"'d20 && $test$plusargs("plant_'
plant valid "valid_copy <= !start && valid1;" \
  "valid_copy <= !start && valid1 ^ ${once}valid\"));"
plant has "has_copy   <= any2_count != '0;" \
  "has_copy   <= (any2_count != '0) ^ ${once}has\"));"
plant examining "examining_copy <= start ? 1'b0 : active ? count >= 6'd1 && count <= 6'd36 : examining_copy;" \
  "examining_copy <= (start ? 1'b0 : active ? count >= 6'd1 && count <= 6'd36 : examining_copy) ^ ${once}examining\"));"
plant busy "busy_copy      <= start ? '0 : busy_next;" \
  "busy_copy      <= (start ? '0 : busy_next) ^ P'(${once}busy\")));"
plant mask "any2_count <= m_any;" "any2_count <= m_any ^ bins_t'${once_mask}mask\")));"
if cmp -s rtl/engine/engine_steps.sv "$out/engine_steps.sv"; then
  echo "MISS nothing was planted"
  exit 1
fi

verilator --cc --exe --build -O2 -j 3 -Wno-fatal -Wno-lint -Wno-UNOPTFLAT --top-module tb_steps \
  -Mdir "$out/obj" -GVARIANT=0 -CFLAGS "-DTB_VARIANT=0" rtl/common/seeder_pkg.sv "$out/engine_steps.sv" \
  tests/steps/tb_steps.sv tests/steps/tb_steps.cpp > "$out/build.log" 2>&1 \
  || { tail -n 30 "$out/build.log"; echo "MISS the planted copy does not build"; exit 1; }

log=$("$out/obj/Vtb_steps" "$case_file" 2>&1)
if [ $? -eq 0 ] && grep -q "^PASS" <<< "$log" && ! grep -q "copy" <<< "$log"; then
  echo "ok   no plant: the planted copy passes unchanged"
else
  echo "MISS no plant: the planted copy fails without a plusarg"
  failed=$((failed + 1))
fi

for name in valid has examining busy mask; do
  text="group 3 $name copy"
  [ $name = mask ] && text="mask copy differs"
  log=$("$out/obj/Vtb_steps" "$case_file" "+plant_$name" 2>&1)
  if [ $? -ne 0 ] && grep -q "$text" <<< "$log"; then
    echo "ok   $name: $(grep -m1 "$text" <<< "$log")"
  else
    echo "MISS $name: a $name copy that differs was not flagged"
    failed=$((failed + 1))
  fi
done

[ $failed -eq 0 ]
