#!/usr/bin/env bash
# Run make targets side by side, keep each log, print one summary line
set -uo pipefail
jobs="$1"; shift
[ "$#" -gt 0 ] || { echo "run_targets: no targets given"; exit 1; }
logs=build/targets
mkdir -p "$logs"
rm -f "$logs"/*.status

run_one() {
  local target="$1" logs="$2" start end
  start=$(date +%s)
  if make --no-print-directory "$target" > "$logs/$target.log" 2>&1; then
    echo pass > "$logs/$target.status"
  else
    echo fail > "$logs/$target.status"
  fi
  end=$(date +%s)
  echo "$target: $(cat "$logs/$target.status") ($((end - start)) s)"
}
export -f run_one

printf '%s\n' "$@" | xargs -P "$jobs" -I{} bash -c 'run_one "$@"' _ {} "$logs"

passed=0; failed=0
for target in "$@"; do
  status=$(cat "$logs/$target.status" 2>/dev/null || echo missing)
  if [ "$status" = pass ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "---- $target ($status), last lines of $logs/$target.log"
    tail -n 40 "$logs/$target.log" 2>/dev/null || true
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
