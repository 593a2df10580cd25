#!/bin/bash
# Out-of-context synthesis and place and route of one engine
set -eu -o pipefail
variant=$1
out=$2
tables=$3
mkdir -p "$out"
value=$([ "$variant" = B ] && echo 1 || echo 0)

for layer in 0 1 2 3 4 5; do
  [ -f "${tables}${layer}.mem" ] || { echo "FAIL drift table ${tables}${layer}.mem missing"; exit 1; }
done

cat > "$out/synth.ys" <<YS
read_slang rtl/common/seeder_pkg.sv $(ls rtl/engine/*.sv | tr '\n' ' ') --top seeding_engine -G VARIANT=$value -G TABLE_PATH="$tables"
synth_ecp5 -nowidelut -top seeding_engine -json $out/engine.json
tee -o $out/synth_stat.txt stat
YS

yosys -q -l "$out/yosys.log" "$out/synth.ys"

# LUT4 plus both halves of every CCU2C is a floor on the COMB cells; placing a design
# above the device's 83,640 only fails after a long anneal
cells=$(awk '$2 == "LUT4" { lut = $1 } $2 == "CCU2C" { carry = $1 } END { print lut + 2 * carry }' "$out/synth_stat.txt")
if [ "$cells" -gt 83640 ]; then
  echo "FAIL variant $variant needs at least $cells COMB cells, the device has 83640"
  exit 1
fi

nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static --freq 107 \
  --json "$out/engine.json" --report "$out/report.json" --log "$out/nextpnr.log" -q
