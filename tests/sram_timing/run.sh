#!/bin/bash
# Budget run of the SRAM interface, then three bad boards that must be caught
set -u -o pipefail
bench=$1
out=$2
mkdir -p "$out"
status=0

"$bench" > "$out/budget.log" 2>&1
grep -E '^timing:|^tb_sram_timing:' "$out/budget.log"
if ! grep -q '^tb_sram_timing: PASS' "$out/budget.log"; then
  # first error of each kind
  awk '/ERROR/ { kind = $0; sub(/: change at .*/, "", kind); sub(/ (at|for|from) [0-9.]+ ns.*/, "", kind)
                 if (!(kind in seen)) { seen[kind] = 1; print } }' "$out/budget.log"
  echo "sram-timing: the interface does not close with the budget's figures"
  status=1
fi

# worst setup slack of a check in ps, never below zero
slack_ps() {
  local line value
  line=$(grep -F "timing: $1: " "$out/budget.log") || { echo "sram-timing: no line for $1" >&2; return 1; }
  value=$(sed -n 's/.*worst setup slack \(-\{0,1\}[0-9]*\.[0-9]*\) ns.*/\1/p' <<< "$line")
  [ -n "$value" ] || { echo "sram-timing: no setup slack in: $line" >&2; return 1; }
  awk -v ns="$value" 'BEGIN { ps = int(ns * 1000 + (ns < 0 ? -0.5 : 0.5)); print (ps > 0 ? ps : 0) }'
}

# a bad board must fail with the named result
caught() {
  local name=$1 expected=$2; shift 2
  if "$bench" "$@" > "$out/$name.log" 2>&1 && grep -q '^tb_sram_timing: PASS' "$out/$name.log"; then
    echo "sram-timing: $name ($*) was not caught"; status=1
  elif ! grep -q -E "$expected" "$out/$name.log"; then
    echo "sram-timing: $name ($*) failed without: $expected"; status=1
  else
    echo "sram-timing: $name ($*) is caught"
  fi
}

write_slack=$(slack_ps "sram_dq written at the SRAM") || status=1
read_slack=$(slack_ps "sram_dq read at the FPGA capture register") || status=1
if [ -n "${write_slack:-}" ] && [ -n "${read_slack:-}" ]; then
  caught late_write_data 'setup violation on sram_dq written at the SRAM' +write_data_extra_ps=$((write_slack + 100))
  caught late_read_data 'setup violation on sram_dq read at the FPGA capture register' +read_data_extra_ps=$((read_slack + 100))
  caught read_cycle_late 'ERROR at .*: read of [0-9a-f]+ gave' +read_data_extra_ps=10000
fi

[ "$status" -eq 0 ] && echo "sram-timing: PASS, the budget run closes and all three bad boards are caught"
exit $status
