#!/bin/bash
# The line stage testbench must reject a vector file with one seed field, a seed's cycle or unit,
# or a count changed, a seed left out, a bad line, no END, the other variant's vectors or a
# candidate outside the circle test's limits
set -u
model=$1        # a built testbench of variant A
case_file=$2    # a good variant A vector file with overflows
out=$3
mkdir -p "$out"
failed=0

# expect: name, file, text that the testbench must print
expect() {
  local name=$1 file=$2 text=$3 log
  log=$("$model" "$file" 2>&1)
  if [ $? -ne 0 ] && grep -q -- "$text" <<< "$log"; then
    echo "ok   $name: $(grep -m1 -- "$text" <<< "$log")"
  else
    echo "MISS $name: testbench did not report '$text'"
    failed=$((failed + 1))
  fi
}

# change the first line that matches a pattern: awk program on that line
mutate() {
  local name=$1 pattern=$2 program=$3
  awk "BEGIN { done = 0 } /$pattern/ && !done { $program; done = 1 } { print }" "$case_file" > "$out/$name.txt"
  cmp -s "$case_file" "$out/$name.txt" && { echo "MISS $name: no line matches /$pattern/"; failed=$((failed + 1)); }
}

mutate stereo3_id '^S ' '$10 = ($10 + 1) % 256'
expect stereo3_id "$out/stereo3_id.txt" "first mismatch: .*stereo3"
mutate word_bit '^S ' '$12 = ($12 % 2 == 0) ? $12 + 1 : $12 - 1'
expect word_bit "$out/word_bit.txt" "first mismatch: .*word"
mutate bucket '^S ' '$5 = ($5 >= 8) ? $5 - 8 : $5 + 8'
expect bucket "$out/bucket.txt" "first mismatch: .*bucket"
mutate start_cycle '^S ' '$3 = $3 + 1'
expect start_cycle "$out/start_cycle.txt" "first mismatch: .*a seed the model does not"
mutate unit '^S [0-9]+ [0-9]+ 1 ' '$4 = 0'
expect unit "$out/unit.txt" "two seeds for one unit and cycle\\|missing on unit"
mutate queue_count '^N [1-9]' '$2 = $2 - 1'
expect queue_count "$out/queue_count.txt" "first mismatch: .*queue overflow"
mutate line_count '^N [0-9]+ [1-9]' '$3 = $3 + 1'
expect line_count "$out/line_count.txt" "first mismatch: .*line overflow"
awk 'BEGIN { done = 0 } /^S / && !done { done = 1; next } { print }' "$case_file" > "$out/seed_left_out.txt"
expect seed_left_out "$out/seed_left_out.txt" "first mismatch: .*a seed the model does not"
awk 'BEGIN { done = 0 } $1 == "C" && !done { $11 = 1009; done = 1 } { print }' "$case_file" > "$out/k_range.txt"
expect k_range "$out/k_range.txt" "outside |R| <= 28, |K| <= 1008"
awk 'NR == 5 { print "X 1 2 3" } { print }' "$case_file" > "$out/bad_line.txt"
expect bad_line "$out/bad_line.txt" "unparsed line"
head -n -1 "$case_file" > "$out/no_end.txt"
expect no_end "$out/no_end.txt" "has no END"
sed 's/^VARIANT A$/VARIANT B/' "$case_file" > "$out/other_variant.txt"
expect other_variant "$out/other_variant.txt" "vectors of variant B"
expect missing "$out/does_not_exist.txt" "cannot open"

[ $failed -eq 0 ]
