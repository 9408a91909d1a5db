#!/bin/sh
# Plants each fault of a list in a copy of its RTL file and expects the named test to fail.
# A list line holds, separated by tabs: name, make target, file under rtl/shell, original line,
# replacement line and the expected outcome. A fault shown to be equivalent stays in the list with
# the outcome "equivalent", and its test is still run and reported.
set -eu
list=$1
build=$2
root=$(realpath ../../..)
mkdir -p "$build"
failed=0

tab=$(printf '\t')
while IFS="$tab" read -r name target file original replacement expected; do
  case "$name" in ''|'#'*) continue ;; esac
  source_file="$root/rtl/shell/$file"
  mutant="$build/$name/$file"
  mkdir -p "$build/$name"
  if ! grep -qF -- "$original" "$source_file"; then
    echo "FAIL fault $name: line not found in $file"
    failed=1
    continue
  fi
  python3 -c 'import sys; s=open(sys.argv[1]).read(); open(sys.argv[4],"w").write(s.replace(sys.argv[2], sys.argv[3], 1))' \
    "$source_file" "$original" "$replacement" "$mutant"
  variable=$(echo "$file" | sed 's/\.sv$//' | tr a-z A-Z)_RTL
  if make --no-print-directory "$target" BUILD="$build/$name" "$variable=$mutant" > "$build/$name/make.log" 2>&1; then
    if [ "$expected" = equivalent ]; then
      echo "equivalent fault $name: $target passes, as listed"
    else
      echo "FAIL fault $name: $target passed"
      failed=1
    fi
  elif grep -q '%Error' "$build/$name/make.log"; then
    echo "FAIL fault $name: the mutant does not build"
    failed=1
  else
    echo "caught fault $name: $(grep -m1 '^ERROR\|^FAIL\|%Error' "$build/$name/make.log" | cut -c1-110)"
  fi
done < "$list"

exit $failed
