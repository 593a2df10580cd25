#!/usr/bin/env bash
# Plant one fault in a copy of the counter unit and require the counter bench to fail on it
set -euo pipefail
fault="$1"
folder="$2"
shift 2

case "$fault" in
  no_bypass)
    # the sum written in the cycle before is not passed to a read of the same counter
    from="same ? sum : store[gather_index]"; to="store[gather_index]" ;;
  clear_drops_increment)
    # a clear also drops the increment of its own cycle
    from="pending[c] <= PENDING_WIDTH'(increment[c]);"; to="pending[c] <= (pick_access && clear) ? '0 : PENDING_WIDTH'(increment[c]);" ;;
  scan_skips)
    # the scan moves on in the access's cycle, so its counter waits a whole pass
    from="if (!start) begin"; to="begin" ;;
  early_value)
    # the value is flagged valid a cycle before it is built
    from="value_valid <= word_access;"; to="value_valid <= fold_access;" ;;
  *)
    echo "planted $fault: unknown fault"; exit 1 ;;
esac

rm -rf "$folder"
mkdir -p "$folder"
python3 - rtl/ctrl/reg_counters.sv "$folder/reg_counters.sv" "$from" "$to" <<'PY'
import sys
source, target, old, new = sys.argv[1:]
text = open(source).read()
if text.count(old) != 1:
    sys.exit(f"planted: '{old}' found {text.count(old)} times in {source}")
open(target, "w").write(text.replace(old, new))
PY

verilator --binary --timing --assert -O2 -j 1 -Wno-fatal -Wno-lint -Wno-style --top-module tb_counters "$@" \
  -Mdir "$folder/obj" -o tb_counters "$folder/reg_counters.sv" tests/counters/tb_counters.sv \
  > "$folder/build.log" 2>&1 || { echo "planted $fault: build failed"; tail -n 20 "$folder/build.log"; exit 1; }
"$folder/obj/tb_counters" > "$folder/run.log" 2>&1 || true

if grep -q "^tb_counters: FAIL" "$folder/run.log" && grep -q MISMATCH "$folder/run.log"; then
  echo "planted $fault: caught, $(grep -m1 '^tb_counters: FAIL' "$folder/run.log"), first: $(grep -m1 MISMATCH "$folder/run.log")"
else
  echo "planted $fault: NOT caught"; tail -n 5 "$folder/run.log"; exit 1
fi
