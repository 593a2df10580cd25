#!/bin/bash
# The line unit testbench must reject a vector file with one expected bit flipped, a bad line,
# no END, the other variant's vectors or a combination outside the circle test's limits
set -u
model=$1        # a built testbench of variant A
case_file=$2    # a good variant A vector file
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

# change the first R line that matches a pattern: awk program on that line
mutate() {
  local name=$1 pattern=$2 program=$3
  awk "BEGIN { done = 0 } /$pattern/ && !done { $program; done = 1 } { print }" "$case_file" > "$out/$name.txt"
  cmp -s "$case_file" "$out/$name.txt" && { echo "MISS $name: no line matches /$pattern/"; failed=$((failed + 1)); }
}

mutate id3_bit '^R 1 ' '$6 = ($6 % 2 == 0) ? $6 + 1 : $6 - 1'
expect id3_bit "$out/id3_bit.txt" "first mismatch: .*id3"
mutate found_bit '^R 0 ' '$2 = 1'
expect found_bit "$out/found_bit.txt" "first mismatch: .*found"
mutate w2_field '^R 1 ' '$8 = $8 + 1'
expect w2_field "$out/w2_field.txt" "first mismatch: .*w2"
mutate bucket_bit '^R 1 ' '$13 = ($13 >= 8) ? $13 - 8 : $13 + 8'
expect bucket_bit "$out/bucket_bit.txt" "first mismatch: .*bucket"
awk 'BEGIN { done = 0 } $1 == "C" && !done { $8 = 1009; done = 1 } { print }' "$case_file" > "$out/k_range.txt"
expect k_range "$out/k_range.txt" "outside |R| <= 96, |K| <= 1008"
awk 'NR == 5 { print "X 1 2 3" } { print }' "$case_file" > "$out/bad_line.txt"
expect bad_line "$out/bad_line.txt" "unparsed line"
head -n -1 "$case_file" > "$out/no_end.txt"
expect no_end "$out/no_end.txt" "has no END"
sed 's/^VARIANT A$/VARIANT B/' "$case_file" > "$out/other_variant.txt"
expect other_variant "$out/other_variant.txt" "vectors of variant B"
expect missing "$out/does_not_exist.txt" "cannot open"

[ $failed -eq 0 ]
