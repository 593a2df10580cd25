#!/usr/bin/env bash
# Run make targets side by side, keep each log, and print one summary line.
# A target listed in tests/known_misses.txt still runs and still counts as
# failed when it fails, but does not fail the run; one that passes while
# listed fails the run, so that the list is kept up to date.
set -uo pipefail
jobs="$1"; shift
[ "$#" -gt 0 ] || { echo "run_targets: no targets given"; exit 1; }
logs=build/targets
mkdir -p "$logs"
for target in "$@"; do rm -f "$logs/$target.status"; done

known=tests/known_misses.txt
[ -f "$known" ] || { echo "run_targets: $known is missing"; exit 1; }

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

passed=0; failed=0; unexpected=0; listed_fail=()
for target in "$@"; do
  status=$(cat "$logs/$target.status" 2>/dev/null || echo missing)
  reason=$(awk -v t="$target" '$1 == t { $1 = ""; sub(/^ /, ""); print }' "$known")
  if [ "$status" = pass ]; then
    passed=$((passed + 1))
    if [ -n "$reason" ]; then
      unexpected=$((unexpected + 1))
      echo "---- $target passed but is listed as a known miss; take it off $known"
    fi
  else
    failed=$((failed + 1))
    if [ -n "$reason" ]; then
      listed_fail+=("$target")
      echo "---- $target ($status), known miss: $reason"
    else
      unexpected=$((unexpected + 1))
      echo "---- $target ($status), last lines of $logs/$target.log"
      tail -n 40 "$logs/$target.log" 2>/dev/null || true
    fi
  fi
done
if [ "${#listed_fail[@]}" -gt 0 ]; then
  echo "known misses that failed as listed: ${listed_fail[*]}"
fi
echo "$passed passed, $failed failed"
[ "$unexpected" -eq 0 ]
