#!/bin/bash
# Out-of-context place and route of the line stage with its three stereo bit arrays, one
# placement per seed
set -eu -o pipefail
[ $# -ge 3 ] || { echo "usage: ooc.sh variant folder seed..." >&2; exit 2; }
variant=$1
out=$2
mkdir -p "$out"
rm -rf "$out"/seed* "$out/synth_stat.txt"
value=$([ "$variant" = B ] && echo 1 || echo 0)

cat > "$out/synth.ys" <<YS
read_slang rtl/common/seeder_pkg.sv rtl/engine/engine_bitline_layer.sv rtl/engine/engine_line_window.sv rtl/engine/engine_line_unit.sv rtl/engine/engine_lines.sv tests/lines/tb_lines.sv --top tb_lines -G VARIANT=$value
synth_ecp5 -nowidelut -top tb_lines -json $out/netlist.json
tee -o $out/synth_stat.txt stat
YS
yosys -q -l "$out/yosys.log" "$out/synth.ys"

scripts/ooc_seeds.sh "$out/netlist.json" "$out" 107 "${@:3}"
