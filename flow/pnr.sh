#!/usr/bin/env bash
# Place and route: flow/pnr.sh <pack|route> <netlist json> <output folder> <seed> [extra nextpnr options]
# A route that runs past PNR_TIME_LIMIT seconds (default 3600) is stopped and ends with status 124.
set -euo pipefail

mode=$1
json=$2
out=$3
seed=$4
shift 4

lpf=()
for file in constraints/*.lpf; do
  lpf+=(--lpf "$file")
done

mkdir -p "$out"

if [ "$mode" = pack ]; then
  nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json "$json" "${lpf[@]}" \
    --pack-only "$@" > "$out/pack.log" 2>&1 || { tail -n 30 "$out/pack.log"; exit 1; }

  # nextpnr packs a design of any size, so the device limits are checked here
  awk '/^Info:[ \t]+[A-Z_0-9]+:[ \t]+[0-9]+\/[ \t]+[0-9]+[ \t]+[0-9]+%/ {
         lines++
         if ($3 + 0 > $4 + 0) { print "over capacity: " $2 " " $3 " " $4; over = 1 }
       }
       END { if (lines == 0) { print "no utilisation in the pack log"; exit 1 } exit over }' "$out/pack.log"
else
  # the options and exit status stay beside the reports for the sign-off check
  options=(--placer heap --seed "$seed" "$@")
  echo "${options[@]}" > "$out/options.txt"
  rm -f "$out/exit.txt"
  limit=${PNR_TIME_LIMIT:-3600}
  status=0
  timeout "$limit" nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json "$json" "${lpf[@]}" "${options[@]}" \
    --report "$out/report.json" --detailed-timing-report --placed-svg "$out/placed.svg" \
    --textcfg "$out/seeder_top.config" > "$out/pnr.log" 2>&1 || status=$?
  if [ "$status" -eq 124 ]; then
    echo "route stopped at the time limit of $limit seconds" >> "$out/pnr.log"
  fi
  echo "$status" > "$out/exit.txt"
  if [ "$status" -ne 0 ]; then
    tail -n 30 "$out/pnr.log"
  fi
  exit "$status"
fi
