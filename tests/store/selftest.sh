#!/bin/bash
# The bench must fail on a vector with one wrong expected word and on one with a wrong count
set -eu -o pipefail
bench=$1
vectors=$2
scratch=$3
mkdir -p "$scratch"

# first expected word of the first case that has one, last digit changed
awk 'BEGIN { done = 0 }
     !done && $1 == "out" { n = length($3); d = substr($3, n, 1); $3 = substr($3, 1, n - 1) (d == "0" ? "1" : "0"); done = 1 }
     { print }' "$vectors" > "$scratch/wrong_word.txt"
# left-out count of the first case raised by one
awk 'BEGIN { done = 0 }
     !done && $1 == "expect" { $3 = $3 + 1; done = 1 }
     { print }' "$vectors" > "$scratch/wrong_count.txt"

status=0
for name in wrong_word wrong_count; do
  if cmp -s "$vectors" "$scratch/$name.txt"; then
    echo "selftest: $name is not changed"; status=1; continue
  fi
  "$bench" +vectors="$scratch/$name.txt" > "$scratch/$name.log" 2>&1 || true
  if grep -q "tb_store: FAIL" "$scratch/$name.log" && grep -q MISMATCH "$scratch/$name.log"; then
    echo "selftest: $name rejected"
  else
    echo "selftest: $name NOT rejected"; status=1
  fi
done
exit $status
