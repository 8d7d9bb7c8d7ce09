#!/bin/sh
# Usage: run_model.sh NAME SOURCE pass|fail [SED_EXPRESSION ...]
set -u

name=$1
source=$2
expect=$3
shift 3

build=${MODEL_BUILD:-build/model}
limit=${MODEL_TIME_LIMIT:-300}
threads=${MODEL_THREADS:-2}
mkdir -p "$build" || exit 1
model="$build/$name.m"
log="$build/$name.log"

fail() {
  echo "model $name: FAIL ($1)"
  exit 1
}

command -v rumur > /dev/null || fail "rumur not found"

# variant
cp "$source" "$model" || fail "cannot copy $source"
for expression in "$@"; do
  sed -i -e "$expression" "$model" || fail "sed failed"
done
if [ "$expect" = fail ] && cmp -s "$source" "$model"; then
  fail "the substitution matched nothing"
fi

# generate, compile, run
rumur --deadlock-detection stuck --threads "$threads" --output "$build/$name.c" "$model" \
  > "$build/$name.rumur.log" 2>&1 || fail "rumur rejected the model, see $build/$name.rumur.log"
cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread \
  > "$build/$name.cc.log" 2>&1 || fail "compile failed, see $build/$name.cc.log"

start=$(date +%s)
timeout "$limit" "$build/$name" > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

[ $status -eq 124 ] && fail "no verdict within $limit s"
states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$log" | tail -n 1)
[ -n "$states" ] || fail "no state count in $log"
result="$states states in $seconds s"

if [ "$expect" = pass ]; then
  [ $status -eq 0 ] || fail "$result, exit status $status, see $log"
  grep -q "No error found" "$log" || fail "$result, no verdict line in $log"
  grep -q "not hit" "$log" && fail "$result, a cover was not hit, see $log"
  echo "model $name: PASS, $result"
else
  [ $status -eq 1 ] || fail "exit status $status, see $log"
  grep -q "error(s) found" "$log" || fail "no error reported in $log"
  error=$(sed -n '/error trace for the error/{n;n;p;q}' "$log" | sed 's/^[[:space:]]*//')
  [ -n "$error" ] || fail "no counterexample trace in $log"
  echo "model $name: fails as it must ($error), $result, trace in $log"
fi
