#!/usr/bin/env bash
# Synthesis of one variant: flow/synth.sh <A|B> <output folder>
set -euo pipefail

variant=$1
out=$2
work=$out/synth.$$

rm -rf "$work"
mkdir -p "$work"
VARIANT=$variant OUT=$work yosys -q -l "$work/synth.log" -c flow/synth.tcl \
  || { tail -n 30 "$work/synth.log"; exit 1; }

# the netlist moves in last, so a reader never sees half of it
mv "$work/synth.log" "$work/utilisation.txt" "$out/"
mv "$work/seeder_top.json" "$out/seeder_top.json"
rm -rf "$work"
