#!/bin/bash
# The engine testbench around the stand-in must pass a good file and fail every bad file,
# faulty stand-in and missing file below
set -u
build=$1      # stand-in testbenches, one folder per variant and engine
cases=$2
out=$3
mkdir -p "$out"
model=$build/tb_A0/Vtb_engine
good=$cases/engine_A_limits/engine0.txt
other=$cases/engine_A_limits/engine1.txt
for file in "$model" "$good" "$other"; do
  [ -e "$file" ] || { echo "FAIL $file missing"; exit 1; }
done
tests/engine/playback.py "$good" "$out/good.mem" || { echo "FAIL no playback memory for $good"; exit 1; }
failed=0

# expect: name, pass or fail, text the testbench must print, vector file, playback memory, plusargs
expect() {
  local name=$1 outcome=$2 text=$3 file=$4 memory=$5 log status
  shift 5
  log=$("$model" "$file" +playback="$memory" "$@" 2>&1)
  status=$?
  echo "$log" > "$out/$name.log"
  if { [ "$outcome" = pass ] && [ $status -eq 0 ]; } || { [ "$outcome" = fail ] && [ $status -ne 0 ]; } \
     && grep -q -- "$text" <<< "$log"; then
    echo "ok   $name: $(grep -m1 -- "$text" <<< "$log")"
  else
    echo "MISS $name: expected $outcome with '$text', exit status $status"
    sed 's/^/       /' "$out/$name.log" | head -n 5
    failed=$((failed + 1))
  fi
}

# copy of the good file with the first line starting with tag changed by an awk program
mutate() {
  local name=$1 tag=$2 program=$3
  awk -v tag="$tag" "BEGIN { done = 0 } \$1 == tag && !done { $program; done = 1 } { print }" \
    "$good" > "$out/$name.txt"
  cmp -s "$good" "$out/$name.txt" && { echo "FAIL mutation $name changed nothing"; exit 1; }
}

expect good pass "PASS" "$good" "$out/good.mem"
expect result_at_limit pass "latest result at test cycle 50" "$good" "$out/good.mem" +standin_latency=50

# results from a faulty engine
expect late_result fail "late (limit 50" "$good" "$out/good.mem" +standin_latency=51
expect missing_result fail "8 events, 7 results" "$good" "$out/good.mem" +standin_skip=1
expect same_half fail "result_half 0 again" "$good" "$out/good.mem" +standin_same_half
expect result_changes fail "result outputs changed" "$good" "$out/good.mem" +standin_wobble=30
expect seed_changes fail "seed 0 (queue index 0) read" "$good" "$out/good.mem" +standin_clobber=20
mutate engine_word SEED 'last = substr($10, 12, 1); $10 = substr($10, 1, 11) (last == "0" ? "1" : "0")'
tests/engine/playback.py "$out/engine_word.txt" "$out/engine_word.mem"
expect wrong_seed_out fail "event 0: seed 0 " "$good" "$out/engine_word.mem"

# expectations that the good stand-in does not meet
expect wrong_seed_word fail "event 0: seed 0 " "$out/engine_word.txt" "$out/good.mem"
mutate seed_id SEED '$8 = ($8 + 1) % 192'
expect wrong_seed_id fail "event 0: seed 0 " "$out/seed_id.txt" "$out/good.mem"
mutate seed_bucket SEED '$3 = ($3 + 1) % 16'
expect wrong_bucket fail "result_bucket\[0\]" "$out/seed_bucket.txt" "$out/good.mem"
mutate count_queue COUNT '$5 = $5 + 1'
expect wrong_count fail "count queue" "$out/count_queue.txt" "$out/good.mem"
mutate count_store COUNT '$7 = ($7 == 0) ? 1 : 0'
expect wrong_store_count fail "count store" "$out/count_store.txt" "$out/good.mem"
mutate seed_missing SEED 'done = 1; next'
expect missing_seed fail "result_count 64 expected 63" "$out/seed_missing.txt" "$out/good.mem"

# writes the stand-in does not see as the file gives them
mutate write_drift W '$6 = ($6 + 1) % 2048'
expect wrong_write fail "stand-in: event 0 got" "$out/write_drift.txt" "$out/good.mem"

# broken or missing files
awk 'NR == 12 { print "X 1 2 3" } { print }' "$good" > "$out/bad_line.txt"
expect bad_line fail "unparsed line" "$out/bad_line.txt" "$out/good.mem"
head -n -1 "$good" > "$out/no_end.txt"
expect no_end fail "has no END" "$out/no_end.txt" "$out/good.mem"
expect missing_file fail "cannot open" "$out/does_not_exist.txt" "$out/good.mem"
expect missing_playback fail "cannot open playback file" "$good" "$out/does_not_exist.mem"
expect wrong_engine fail "built for variant A engine 0" "$other" "$out/good.mem"

echo "engine testbench self-test: $failed missed"
[ $failed -eq 0 ]
