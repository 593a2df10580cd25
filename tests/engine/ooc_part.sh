#!/bin/bash
# Out-of-context synthesis and place and route of one engine submodule
set -eu -o pipefail
variant=$1
module=$2
out=$3
mkdir -p "$out"
value=$([ "$variant" = B ] && echo 1 || echo 0)

cat > "$out/synth.ys" <<YS
read_slang rtl/common/seeder_pkg.sv $(ls rtl/engine/*.sv | tr '\n' ' ') --top $module -G VARIANT=$value
synth_ecp5 -nowidelut -top $module -json $out/engine.json
tee -o $out/synth_stat.txt stat
YS

yosys -q -l "$out/yosys.log" "$out/synth.ys"

nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static --freq 107 \
  --json "$out/engine.json" --report "$out/report.json" --log "$out/nextpnr.log" -q
