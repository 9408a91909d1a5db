#!/usr/bin/env bash
# Run every unit testbench side by side; TARGET=planted runs their planted-fault checks instead.
set -u
build=$(realpath -m "${BUILD:-build}")/unit
target=${TARGET:-test}
mkdir -p "$build"
names=()
for folder in tb/unit/*/; do
  name=$(basename "$folder")
  names+=("$name")
  make -C "$folder" "$target" BUILD="$build/$name" > "$build/$name.log" 2>&1 &
  pids+=($!)
done
[ "${#names[@]}" -gt 0 ] || { echo "unit tests: no unit testbench found"; exit 1; }

failed=0
for i in "${!names[@]}"; do
  if wait "${pids[$i]}"; then
    echo "unit tests: ${names[$i]} passed ($target)"
  else
    echo "unit tests: ${names[$i]} FAILED ($target), last lines of $build/${names[$i]}.log:"
    tail -n 15 "$build/${names[$i]}.log"
    failed=$((failed + 1))
  fi
done
echo "unit tests: $((${#names[@]} - failed)) of ${#names[@]} units passed"
[ "$failed" -eq 0 ]
