#!/bin/bash
# Out-of-context place and route of the line unit with its three bit arrays
set -eu -o pipefail
variant=$1
out=$2
mkdir -p "$out"
rm -f "$out/report.json"
value=$([ "$variant" = B ] && echo 1 || echo 0)

cat > "$out/synth.ys" <<YS
read_slang rtl/common/seeder_pkg.sv rtl/engine/engine_bitline_layer.sv rtl/engine/engine_bitline_predict.sv rtl/engine/engine_bitline_window.sv rtl/engine/engine_bitline.sv tests/bitline/tb_bitline.sv --top tb_bitline -G VARIANT=$value
synth_ecp5 -nowidelut -top tb_bitline -json $out/netlist.json
tee -o $out/synth_stat.txt stat
YS
yosys -q -l "$out/yosys.log" "$out/synth.ys"

nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static --freq 107 \
  --json "$out/netlist.json" --report "$out/report.json" --log "$out/nextpnr.log" -q
