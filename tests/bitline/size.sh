#!/bin/bash
# Synthesis of the line unit of both variants and of one layer's arrays, each alone, and of
# the unit of variant A with its parts kept apart
set -eu -o pipefail
out=$1
mkdir -p "$out"
unit="rtl/engine/engine_bitline_predict.sv rtl/engine/engine_bitline_window.sv rtl/engine/engine_bitline.sv"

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

synth unit_A engine_bitline "$unit" "-G VARIANT=0" "" &
synth unit_B engine_bitline "$unit" "-G VARIANT=1" "" &
synth layer engine_bitline_layer rtl/engine/engine_bitline_layer.sv "-G UNITS=1" "" &
status=0
for job in $(jobs -p); do wait "$job" || status=1; done
synth parts_A engine_bitline "$unit" "-G VARIANT=0 --keep-hierarchy" "-noflatten" || status=1
exit $status
