#!/bin/bash
# Synthesis of the line unit of both variants and of one layer's arrays, each alone
set -eu -o pipefail
out=$1
mkdir -p "$out"

synth() {
  local name=$1 top=$2 files=$3 parameters=$4
  mkdir -p "$out/$name"
  cat > "$out/$name/synth.ys" <<YS
read_slang rtl/common/seeder_pkg.sv $files --top $top $parameters
synth_ecp5 -nowidelut -top $top -json $out/$name/netlist.json
tee -o $out/$name/synth_stat.txt stat
YS
  yosys -q -l "$out/$name/yosys.log" "$out/$name/synth.ys"
}

synth unit_A engine_bitline rtl/engine/engine_bitline.sv "-G VARIANT=0" &
synth unit_B engine_bitline rtl/engine/engine_bitline.sv "-G VARIANT=1" &
synth layer engine_bitline_layer rtl/engine/engine_bitline_layer.sv "-G UNITS=1" &
status=0
for job in $(jobs -p); do wait "$job" || status=1; done
exit $status
