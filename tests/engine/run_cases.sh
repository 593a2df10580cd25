#!/bin/bash
# Runs every engine vector case under a case folder and fails on any missing piece
set -u
cases=$1
tables=$2
build=$3

for layer in 0 1 2 3 4 5; do
  if [ ! -f "${tables}${layer}.mem" ]; then
    echo "FAIL drift table ${tables}${layer}.mem missing"
    exit 1
  fi
done

shopt -s nullglob
folders=("$cases"/engine_A_* "$cases"/engine_B_*)
if [ ${#folders[@]} -eq 0 ]; then
  echo "FAIL no engine vector cases in $cases"
  exit 1
fi

failed=0
for folder in "${folders[@]}"; do
  name=$(basename "$folder")
  variant=${name:7:1}
  for engine in 0 1 2 3; do
    file=$folder/engine$engine.txt
    if [ ! -f "$file" ]; then
      echo "FAIL $file missing"
      failed=$((failed + 1))
      continue
    fi
    if ! "$build/tb_$variant$engine/Vtb_engine" "$file"; then
      failed=$((failed + 1))
    fi
  done
done

echo "engine cases: ${#folders[@]} folders, $failed files failed"
[ $failed -eq 0 ]
