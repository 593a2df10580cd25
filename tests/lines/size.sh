#!/bin/bash
# Synthesis of the line stage of both variants and of one line unit of each, each alone, and
# of the stage of variant A with its parts kept apart
set -eu -o pipefail
out=$1
mkdir -p "$out"
unit="rtl/engine/engine_line_window.sv rtl/engine/engine_line_unit.sv"

synth() {
  local name=$1 top=$2 files=$3 options=$4 flatten=$5
  mkdir -p "$out/$name"
  rm -f "$out/$name/synth_stat.txt"
  cat > "$out/$name/synth.ys" <<YS
read_slang rtl/common/seeder_pkg.sv $files --top $top $options
synth_ecp5 -nowidelut $flatten -top $top -json $out/$name/netlist.json
tee -o $out/$name/synth_stat.txt stat
YS
  yosys -q -l "$out/$name/yosys.log" "$out/$name/synth.ys"
}

synth lines_A engine_lines "$unit rtl/engine/engine_lines.sv" "-G VARIANT=0" "" &
synth lines_B engine_lines "$unit rtl/engine/engine_lines.sv" "-G VARIANT=1" "" &
synth unit_A engine_line_unit "$unit" "-G VARIANT=0" "" &
status=0
for job in $(jobs -p); do wait "$job" || status=1; done
synth unit_B engine_line_unit "$unit" "-G VARIANT=1" "" &
synth parts_A engine_lines "$unit rtl/engine/engine_lines.sv" "-G VARIANT=0 --keep-hierarchy" "-noflatten" &
for job in $(jobs -p); do wait "$job" || status=1; done
exit $status
