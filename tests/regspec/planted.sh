#!/usr/bin/env bash
# Plant one fault in a copy of the register port RTL and require the
# independent bench to report a mismatch that the run of the clean sources
# (its log is the third argument) does not report. A crash or a time-out
# counts as not caught.
set -euo pipefail
fault="$1"
folder="$2"
clean_log="$3"
[ -f "$clean_log" ] || { echo "planted $fault: no log of the clean run at $clean_log"; exit 1; }

case "$fault" in
  refused_code)
    # a domain in reset or without clock answers with a time-out
    file=control_regs.sv
    pattern='s/access_status <= STATUS_REFUSED;/access_status <= STATUS_TIMEOUT;/' ;;
  missed_increment)
    # the increment of the cycle in which the scan takes a counter is lost
    file=reg_counters.sv
    pattern="s/pending\\[c\\] <= PENDING_WIDTH'\\(increment\\[c\\]\\);/pending[c] <= '0;/" ;;
  clear_drops_increment)
    # a clear also drops the increment of its own cycle
    file=reg_counters.sv
    pattern="s/pending\\[c\\] <= PENDING_WIDTH'\\(increment\\[c\\]\\);/pending[c] <= (pick_access \\&\\& clear) ? '0 : PENDING_WIDTH'(increment[c]);/" ;;
  *)
    echo "planted $fault: unknown fault"; exit 1 ;;
esac

rm -rf "$folder"
mkdir -p "$folder/rtl"
cp rtl/common/seeder_pkg.sv rtl/ctrl/*.sv "$folder/rtl/"
perl -pi -e "$pattern" "$folder/rtl/$file"
if cmp -s "rtl/ctrl/$file" "$folder/rtl/$file"; then
  echo "planted $fault: the fault did not apply to $file"; exit 1
fi

sources="$folder/rtl/seeder_pkg.sv $folder/rtl/reg_pkg.sv"
for source in "$folder"/rtl/*.sv; do
  case "$source" in */seeder_pkg.sv|*/reg_pkg.sv) ;; *) sources="$sources $source" ;; esac
done
verilator --binary --timing --assert -O2 -j 3 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-INITIALDLY \
  --top-module tb_regspec -Mdir "$folder/obj" -o tb_regspec $sources tests/regspec/tb_regspec.sv \
  > "$folder/build.log" 2>&1 || { echo "planted $fault: build failed"; tail -n 20 "$folder/build.log"; exit 1; }

"$folder/obj/tb_regspec" +skip_wrap > "$folder/run.log" 2>&1 || true
if ! grep -q "^tb_regspec: \(PASS\|FAIL\)" "$folder/run.log"; then
  echo "planted $fault: NOT caught, the run did not finish"
  tail -n 5 "$folder/run.log"
  exit 1
fi
# a group with more failed checks than in the clean run, or a mismatch line
# that the clean run does not show
failed_by_group() { sed -n 's/^  \(.*\): [0-9]* checks, \([0-9]*\) failed$/\1\t\2/p' "$1" | sort; }
strip() { grep '^MISMATCH' "$1" | sed 's/ (at [^)]*)$//' | sort -u || true; }
grown=$(join -t $'\t' <(failed_by_group "$clean_log") <(failed_by_group "$folder/run.log") | awk -F '\t' '$3 > $2' | cut -f 1)
new_lines=$(comm -13 <(strip "$clean_log") <(strip "$folder/run.log") | wc -l)
if [ -n "$grown" ] || [ "$new_lines" -gt 0 ]; then
  echo "planted $fault: caught, more failures in: $(printf '%s' "$grown" | paste -sd ';'), $new_lines new mismatch lines, first:"
  comm -13 <(strip "$clean_log") <(strip "$folder/run.log") | sed -n 1p
  exit 0
fi
echo "planted $fault: NOT caught, no failure beyond those of the clean run"
exit 1
