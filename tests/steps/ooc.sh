#!/bin/bash
# Out-of-context synthesis and place and route of the step stage (A or B) or the axial bin layer
set -eu -o pipefail
part=$1
out=$2
[ $# -ge 3 ] || { echo "usage: ooc.sh part folder seed..." >&2; exit 2; }
rm -rf "$out"
mkdir -p "$out"

case "$part" in
  A|B)
    top=engine_steps
    sources="rtl/common/seeder_pkg.sv rtl/engine/engine_steps.sv"
    options="-G VARIANT=$([ "$part" = B ] && echo 1 || echo 0)" ;;
  layer_A|layer_B)
    top=engine_bitline_layer
    sources="rtl/common/seeder_pkg.sv rtl/engine/engine_bitline_layer.sv"
    options="-G CELLS=48 -G SPLIT_SLOTS=1 -G READERS=$([ "$part" = layer_B ] && echo 8 || echo 4)" ;;
  *)
    echo "ooc.sh: unknown part $part" >&2
    exit 2 ;;
esac

cat > "$out/synth.ys" <<YS
read_slang $sources --top $top $options
synth_ecp5 -nowidelut -top $top -json $out/netlist.json
tee -o $out/synth_stat.txt stat
YS
yosys -q -l "$out/yosys.log" "$out/synth.ys"

scripts/ooc_seeds.sh "$out/netlist.json" "$out" 107 "${@:3}"
