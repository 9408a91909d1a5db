#!/bin/sh
# Plants each fault of a list in a copy of its RTL file and expects the named test to fail.
# A list line holds, separated by tabs: name, make target, file under rtl/shell, original line,
# replacement line and the expected outcome. A fault shown to be equivalent stays in the list with
# the outcome "equivalent" and is reported without a run. Three faults run at a time, and each
# test stops at its first error.
set -eu
list=$1
build=$2
root=$(realpath ../../..)
mkdir -p "$build"
tab=$(printf '\t')

run_fault() {
  name=$1 target=$2 file=$3 original=$4 replacement=$5 expected=$6
  source_file="$root/rtl/shell/$file"
  mutant="$build/$name/$file"
  mkdir -p "$build/$name"
  if ! grep -qF -- "$original" "$source_file"; then
    echo "FAIL fault $name: line not found in $file"
    return
  fi
  python3 -c 'import sys; s=open(sys.argv[1]).read(); open(sys.argv[4],"w").write(s.replace(sys.argv[2], sys.argv[3], 1))' \
    "$source_file" "$original" "$replacement" "$mutant"
  variable=$(echo "$file" | sed 's/\.sv$//' | tr a-z A-Z)_RTL
  if make --no-print-directory "$target" VERILATOR_JOBS=1 PLUSARGS=+stop_on_first_error BUILD="$build/$name" "$variable=$mutant" > "$build/$name/make.log" 2>&1; then
    echo "FAIL fault $name: $target passed"
  elif grep -q '%Error' "$build/$name/$target/build.log"; then
    echo "FAIL fault $name: the mutant does not build"
  else
    echo "caught fault $name: $(grep -m1 '^ERROR\|^FAIL\|%Error' "$build/$name/make.log" | cut -c1-110)"
  fi
}

running=0
while IFS="$tab" read -r name target file original replacement expected; do
  case "$name" in ''|'#'*) continue ;; esac
  if [ "$expected" = equivalent ]; then
    echo "equivalent fault $name: listed, not run" > "$build/$name.result"
    continue
  fi
  run_fault "$name" "$target" "$file" "$original" "$replacement" "$expected" > "$build/$name.result" &
  running=$((running + 1))
  if [ "$running" -ge 3 ]; then
    wait
    running=0
  fi
done < "$list"
wait

failed=0
while IFS="$tab" read -r name rest; do
  case "$name" in ''|'#'*) continue ;; esac
  if [ -s "$build/$name.result" ]; then
    cat "$build/$name.result"
    grep -q '^FAIL' "$build/$name.result" && failed=1
  else
    echo "FAIL fault $name: no result"
    failed=1
  fi
done < "$list"

exit $failed
