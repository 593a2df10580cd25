#!/bin/bash
# Synthesis alone (no placement) of the engine or one of its units, with the parts kept apart
set -eu -o pipefail
variant=$1          # A or B
top=$2              # seeding_engine or one of its parts
out=$3
rtl=${4:-rtl}       # source folder, so that a saved copy can be measured
tables=${5:-rtl/tables/drift_layer}
mkdir -p "$out"
value=$([ "$variant" = B ] && echo 1 || echo 0)

[ -f "$rtl/engine/seeding_engine.sv" ] || { echo "FAIL $rtl/engine/seeding_engine.sv missing"; exit 1; }
sources="$rtl/common/seeder_pkg.sv $(ls $rtl/engine/*.sv | tr '\n' ' ')"
parameters="-G VARIANT=$value ${AREA_PARAMETERS:-}"
[ "$top" = seeding_engine ] && parameters="$parameters -G TABLE_PATH=\"$tables\""

cat > "$out/synth.ys" <<YS
read_slang $sources --top $top $parameters --keep-hierarchy --unroll-limit=1000000
synth_ecp5 -nowidelut -noflatten -top $top
tee -o $out/synth_stat.txt stat
YS

yosys -q -l "$out/yosys.log" "$out/synth.ys"

python3 tests/engine/area_summary.py "$out/synth_stat.txt" | tee "$out/sites.txt"
