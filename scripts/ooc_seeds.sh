#!/usr/bin/env bash
# Out-of-context placements of one netlist, the seeds side by side: ooc_seeds.sh <netlist> <folder> <MHz> <seed>...
# OOC_PRE_PACK names a nextpnr pre-pack script, such as a file of per-clock targets.
set -euo pipefail
netlist=$1
out=$2
freq=$3
shift 3
pre_pack=()
if [[ -n "${OOC_PRE_PACK:-}" ]]; then
  pre_pack=(--pre-pack "$OOC_PRE_PACK")
fi

# nextpnr stops with an error below the target but still writes its report, which the
# summary reads and judges; a seed without a report fails there
for seed in "$@"; do
  mkdir -p "$out/seed$seed"
  nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static --freq "$freq" \
    --seed "$seed" --json "$netlist" "${pre_pack[@]}" --report "$out/seed$seed/report.json" \
    --log "$out/seed$seed/nextpnr.log" -q &
done
wait
