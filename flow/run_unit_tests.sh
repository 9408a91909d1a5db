#!/usr/bin/env bash
# Run every unit testbench; a folder without a test target is an error.
set -u
build=${BUILD:-build}
failed=0
count=0
for folder in tb/unit/*/; do
  name=$(basename "$folder")
  count=$((count + 1))
  if ! make -C "$folder" test BUILD="$(realpath -m "$build")/unit/$name"; then
    echo "unit tests: $name failed"
    failed=$((failed + 1))
  fi
done
[ "$count" -gt 0 ] || { echo "unit tests: no unit testbench found"; exit 1; }
echo "unit tests: $((count - failed)) of $count units passed"
[ "$failed" -eq 0 ]
