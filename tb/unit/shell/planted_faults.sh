#!/bin/sh
# Plants each fault of the table in a copy of its source and expects its test to fail.
# Table columns, tab separated: test target, source under the repository root, name,
# original line, replacement line.
set -eu
table=$1
build=$2
root=$(realpath ../../..)
mkdir -p "$build"
status=0

while IFS="$(printf '\t')" read -r target source name original replacement; do
  case "$target" in ''|'#'*) continue ;; esac
  mutant="$build/$name/$(basename "$source")"
  mkdir -p "$build/$name"
  if ! python3 - "$root/$source" "$original" "$replacement" "$mutant" <<'PY'
import sys
text = open(sys.argv[1]).read()
if text.count(sys.argv[2]) != 1:
    sys.exit(1)
open(sys.argv[4], "w").write(text.replace(sys.argv[2], sys.argv[3]))
PY
  then
    echo "FAIL fault $name: the original line is not found exactly once in $source"
    status=1
    continue
  fi
  if make -s "$target" BUILD="$build/$name" OVERRIDE_FILE="$root/$source" OVERRIDE_WITH="$mutant" \
       > "$build/$name/make.log" 2>&1; then
    echo "FAIL fault $name: test $target passed"
    status=1
  elif [ ! -s "$build/$name/$target/run.log" ]; then
    echo "FAIL fault $name: test $target did not run (see $build/$name/make.log)"
    status=1
  else
    echo "caught $name: $(grep -m1 "ERROR\|FAIL\|Fatal" "$build/$name/$target/run.log")"
  fi
done < "$table"

exit $status
