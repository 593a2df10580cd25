#!/bin/bash
# The engine testbench must reject a vector file with one field changed, a bad line or no END
set -u
model=$1        # a built testbench, variant A engine 0
case_file=$2    # a good variant A engine 0 vector file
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

# change the first line starting with tag: awk program on that line
mutate() {
  local name=$1 tag=$2 program=$3
  awk -v tag="$tag" "BEGIN { done = 0 } \$1 == tag && !done { $program; done = 1 } { print }" \
    "$case_file" > "$out/$name.txt"
}

mutate acc_word ACC '$9 = ($9 == "000000000001") ? "000000000002" : "000000000001"'
expect acc_word "$out/acc_word.txt" "first mismatch: .*ACC"
mutate count_pair COUNT '$4 = $4 + 1'
expect count_pair "$out/count_pair.txt" "first mismatch: .*COUNT pair"
mutate cand_cycle CAND '$3 = $3 + 1'
expect cand_cycle "$out/cand_cycle.txt" "first mismatch: .*CAND"
mutate cand_second CAND '$13 = $13 + 1'
expect cand_second "$out/cand_second.txt" "first mismatch: .*CAND"
mutate acc_stereo ACC '$6 = ($6 == 255) ? 0 : 255'
expect acc_stereo "$out/acc_stereo.txt" "first mismatch: .*ACC"
awk 'BEGIN { done = 0 } $1 == "CAND" && !done { print $1, $2, $3, $4, $5, $6, $8, $9, $10; done = 1; next } { print }' \
  "$case_file" > "$out/cand_old_format.txt"
expect cand_old_format "$out/cand_old_format.txt" "unparsed line"
mutate seed_bucket SEED '$2 = ($2 + 1) % 16'
expect seed_bucket "$out/seed_bucket.txt" "first mismatch: .*SEED"
awk 'NR == 6 { print "X 1 2 3" } { print }' "$case_file" > "$out/bad_line.txt"
expect bad_line "$out/bad_line.txt" "unparsed line"
head -n -1 "$case_file" > "$out/no_end.txt"
expect no_end "$out/no_end.txt" "has no END"
expect missing "$out/does_not_exist.txt" "cannot open"

[ $failed -eq 0 ]
