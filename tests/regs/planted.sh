#!/bin/bash
# Plant one fault in a copy of the register port sources and require the bench to fail on it
set -eu -o pipefail
fault=$1
scratch=$2

bench=tb_regs
case "$fault" in
  refused_code)
    file=reg_pkg.sv; from="STATUS_REFUSED     = 8'h02"; to="STATUS_REFUSED     = 8'h01" ;;
  stale_tag)
    file=control_regs.sv; from="else if (ack_tag_sync[1][channel] == tag[channel])"; to="else if (ack_tag_sync[1][channel] != ack_tag_sync[0][channel])" ;;
  late_request)
    file=reg_remote.sv; from="if (!ready) served <= tag_sync[1];"; to="if (!ready) served <= served;" ;;
  stray_clear)
    file=reg_counters.sv; from="wipe        <= pick_access && clear;"; to="wipe        <= clear;" ;;
  early_data)
    bench=tb_sram; file=sram_ctrl.sv; from="sram_dq_drive <= write_pipe[1];"; to="sram_dq_drive <= write_pipe[0];" ;;
  early_capture)
    bench=tb_sram; file=sram_ctrl.sv; from="CAPTURE_CYCLE = 2;"; to="CAPTURE_CYCLE = 1;" ;;
  read_after_write)
    bench=tb_sram; file=sram_ctrl.sv; from="!issue_write && !write_pipe[0] && fetch_needed"; to="!issue_write && fetch_needed" ;;
  short_record)
    bench=tb_spy; file=spy_copier.sv; from="return 8'(6 + "; to="return 8'(5 + " ;;
  deep_queue)
    bench=tb_spy; file=spy_copier.sv; from="queue_full  <= queue_next == 4'd8;"; to="queue_full  <= queue_next == 4'd9;" ;;
  late_start)
    bench=tb_spy; file=spy_copier.sv; from="localparam int START_LIMIT = 13;"; to="localparam int START_LIMIT = 14;" ;;
  hit_order)
    bench=tb_spy_writer; file=spy_writer.sv; from=": held[i][23:0];"; to=": held[4 - i][23:0];" ;;
  lost_deferral)
    bench=tb_spy_writer; file=spy_writer.sv; from="end else if (!record_here[c]) begin"; to="end else begin" ;;
  cut_copied)
    bench=tb_spy; file=spy_copier.sv; from="head_refused <= queue[queue_head[2:0]][12] || age"; to="head_refused <= age" ;;
  tag_slot)
    bench=tb_accept_front; file=spy_accept.sv; from="assign accept_buffer_slot = buffer_history[accept_event_slot[3:0]];"
    to="assign accept_buffer_slot = accept_event_slot[3:0];" ;;
  cut_unmarked)
    bench=tb_accept_front; file=spy_accept.sv; from="assign accept_cut         = delay_held != '0 && "
    to="assign accept_cut         = 1'b0 && " ;;
  *)
    echo "planted: unknown fault $fault"; exit 1 ;;
esac

rm -rf "$scratch"
mkdir -p "$scratch/rtl"
cp rtl/ctrl/*.sv "$scratch/rtl/"
python3 - "$scratch/rtl/$file" "$from" "$to" <<'PY'
import sys
path, old, new = sys.argv[1:]
text = open(path).read()
if text.count(old) != 1:
    sys.exit(f"planted: '{old}' found {text.count(old)} times in {path}")
open(path, "w").write(text.replace(old, new))
PY

sources=("$scratch/rtl/reg_pkg.sv")
for source in "$scratch"/rtl/*.sv; do
  [ "$source" = "$scratch/rtl/reg_pkg.sv" ] || sources+=("$source")
done
if [ "$bench" = tb_regs ]; then
  extra=(rtl/common/seeder_pkg.sv "${sources[@]}" rtl/top/reset_sync.sv)
elif [ "$bench" = tb_sram ]; then
  extra=("$scratch/rtl/sram_ctrl.sv" sim/primitives/ODDRX1F.v sim/sram/sram_pipelined.sv tests/regs/sram_board.sv)
elif [ "$bench" = tb_spy_writer ]; then
  extra=(rtl/common/seeder_pkg.sv "$scratch/rtl/spy_writer.sv" "$scratch/rtl/spy_prebuffer.sv")
elif [ "$bench" = tb_accept_front ]; then
  extra=(rtl/common/seeder_pkg.sv rtl/top/slot_timer.sv "$scratch/rtl/spy_accept.sv")
else
  extra=("$scratch/rtl/spy_copier.sv" "$scratch/rtl/sram_ctrl.sv" sim/primitives/ODDRX1F.v sim/sram/sram_pipelined.sv \
    tests/regs/sram_board.sv)
fi
verilator --binary --timing --assert -O2 -j 3 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-INITIALDLY \
  --top-module "$bench" -Mdir "$scratch/obj" -o "$bench" "${extra[@]}" tests/regs/$bench.sv \
  > "$scratch/build.log" 2>&1 || { tail -n 20 "$scratch/build.log"; exit 1; }
"$scratch/obj/$bench" > "$scratch/run.log" 2>&1 || true

if grep -q "$bench: FAIL" "$scratch/run.log" && grep -q MISMATCH "$scratch/run.log"; then
  echo "planted $fault: caught, $(grep -c MISMATCH "$scratch/run.log") mismatches, first: $(grep -m1 MISMATCH "$scratch/run.log")"
else
  echo "planted $fault: NOT caught"; tail -n 5 "$scratch/run.log"; exit 1
fi
