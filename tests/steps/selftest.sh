#!/bin/bash
# The step stage testbench must reject each of these broken vector files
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

# change the first line that matches a pattern: awk program on that line
mutate() {
  local name=$1 pattern=$2 program=$3
  awk "BEGIN { done = 0 } /$pattern/ && !done { $program; done = 1 } { print }" "$case_file" > "$out/$name.txt"
  cmp -s "$case_file" "$out/$name.txt" && { echo "MISS $name: no line matches /$pattern/"; failed=$((failed + 1)); }
}

mutate outer_id '^C ' '$8 = ($8 + 1) % 256'
expect outer_id "$out/outer_id.txt" "first mismatch: .*outer_id"
mutate k_value '^C ' '$11 = $11 + 1'
expect k_value "$out/k_value.txt" "first mismatch: .*k "
mutate lane '^C [0-9]+ 1 ' '$3 = 0'
expect lane "$out/lane.txt" "first mismatch: .*lane"
mutate cycle '^C ' '$2 = $2 + 1'
expect cycle "$out/cycle.txt" "first mismatch: .*cycle"
mutate dropped '^C ' 'next'
expect dropped "$out/dropped.txt" "first mismatch: .*unexpected"
mutate unfinished '^U [1-9]' '$2 = $2 - 1'
expect unfinished "$out/unfinished.txt" "first mismatch: .*unfinished"
awk 'NR == 5 { print "X 1 2 3" } { print }' "$case_file" > "$out/bad_line.txt"
expect bad_line "$out/bad_line.txt" "unparsed line"
head -n -1 "$case_file" > "$out/no_end.txt"
expect no_end "$out/no_end.txt" "has no END"
sed 's/^VARIANT A$/VARIANT B/' "$case_file" > "$out/other_variant.txt"
expect other_variant "$out/other_variant.txt" "vectors of variant B"
expect missing "$out/does_not_exist.txt" "cannot open"

[ $failed -eq 0 ]
