#!/bin/sh
# Generate, compile and run one configuration of a Murphi model with rumur.
# usage: run_model.sh MODEL NAME EXPECT [CONSTANT=value ...]
# EXPECT is "pass", or the error text that the run must report.
set -u

model=$1
name=$2
expect=$3
shift 3

here=$(cd "$(dirname "$0")" && pwd)
out=${MURPHI_BUILD:-$here/../../build/murphi}
threads=${MURPHI_THREADS:-3}
limit=${MURPHI_TIME_LIMIT:-300}
mkdir -p "$out" && out=$(cd "$out" && pwd)

fail() {
  printf '%-34s FAIL  %s\n' "$name" "$1"
  exit 1
}

command -v rumur >/dev/null 2>&1 || fail "rumur is not installed"
command -v cc >/dev/null 2>&1 || fail "cc is not installed"

# configuration
source_file=$out/$name.m
cp "$here/$model.m" "$source_file" || fail "no model $model.m"
for setting in "$@"; do
  constant=${setting%%=*}
  value=${setting#*=}
  sed -i "s/^\(  $constant:\) [A-Za-z0-9_]*;/\1 $value;/" "$source_file"
  grep -q "^  $constant: $value;" "$source_file" || fail "no constant $constant in $model.m"
done

# verifier
rumur --quiet --threads "$threads" --deadlock-detection stuck \
  --output "$out/$name.c" "$source_file" || fail "rumur could not generate the verifier"
cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread || fail "the verifier did not compile"

# run
log=$out/$name.log
start=$(date +%s)
timeout "$limit" "$out/$name" > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

[ "$status" -eq 124 ] && fail "timed out after $limit s"
states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, [0-9]* rules fired in .*/\1/p' "$log" | tail -n 1)
[ -n "$states" ] || fail "no state count in $log (exit status $status)"

if grep -q "No error found" "$log"; then
  found="no error"
else
  found=$(awk '/error trace for the error:/ { getline; getline; sub(/^[[:space:]]+/, ""); print; exit }
               /liveness property .* violated/ { sub(/^[[:space:]]+/, ""); print; exit }
               /cover .* not hit/ { sub(/^[[:space:]]+/, ""); print; exit }' "$log")
  [ -n "$found" ] || found="error without a message (exit status $status)"
fi

summary=$(printf '%-34s %10s states %5s s  %s' "$name" "$states" "$seconds" "$found")
if [ "$expect" = pass ]; then
  if [ "$status" -eq 0 ] && [ "$found" = "no error" ]; then
    echo "$summary  PASS"
    exit 0
  fi
  echo "$summary  FAIL"
  exit 1
fi

case $found in
  *"$expect"*)
    echo "$summary  FAILS AS EXPECTED"
    exit 0
    ;;
esac
echo "$summary  FAIL (expected: $expect)"
exit 1
