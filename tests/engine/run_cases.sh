#!/bin/bash
# Runs every engine vector case through the built testbenches; with a playback folder the
# testbenches hold the stand-in engine, which is given each file's playback memory
set -u
cases=$1
build=$2
playback=${3:-}

shopt -s nullglob
folders=("$cases"/engine_A_* "$cases"/engine_B_*)
if [ ${#folders[@]} -eq 0 ]; then
  echo "FAIL no engine vector cases in $cases"
  exit 1
fi

failed=0
files=0
for folder in "${folders[@]}"; do
  name=$(basename "$folder")
  variant=${name:7:1}
  for engine in 0 1 2 3; do
    file=$folder/engine$engine.txt
    files=$((files + 1))
    if [ ! -f "$file" ]; then
      echo "FAIL $file missing"
      failed=$((failed + 1))
      continue
    fi
    extra=()
    if [ -n "$playback" ]; then
      mkdir -p "$playback"
      memory=$playback/${name}_engine$engine.mem
      if ! tests/engine/playback.py "$file" "$memory"; then
        failed=$((failed + 1))
        continue
      fi
      extra=(+playback="$memory")
    fi
    # an assertion aborts the bench before its summary, so the file is named here
    if ! "$build/tb_$variant$engine/Vtb_engine" "$file" "${extra[@]}"; then
      echo "FAIL $file"
      failed=$((failed + 1))
    fi
  done
done

echo "engine cases: ${#folders[@]} folders, $files files, $failed failed"
[ $failed -eq 0 ]
