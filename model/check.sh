#!/bin/sh
# usage: check.sh MODEL NAME EXPECT [CONSTANT=VALUE ...]
# EXPECT is "pass", or the error text the variant must stop on.
set -eu

model=$1
name=$2
expect=$3
shift 3

out=${MODEL_BUILD:-build/model}
threads=${MODEL_THREADS:-2}
limit=${MODEL_TIMEOUT:-300}
mkdir -p "$out"

# variant constants
cp "$model" "$out/$name.m"
for setting in "$@"; do
  constant=${setting%%=*}
  value=${setting#*=}
  sed -i "s/^  $constant: [^;]*;/  $constant: $value;/" "$out/$name.m"
  if ! grep -q "^  $constant: $value;" "$out/$name.m"; then
    echo "$name: FAIL, $model has no constant $constant" >&2
    exit 1
  fi
done

# whole states in a trace, because a difference trace can hide a change of a scalarset value
rumur --threads "$threads" --counterexample-trace full --output "$out/$name.c" "$out/$name.m" \
  > "$out/$name.rumur.log"
cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread

start=$(date +%s)
status=0
timeout "$limit" "$out/$name" > "$out/$name.log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
states=$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) states, .*/\1/p' "$out/$name.log" | tail -n 1)
found=$(sed -n '/error trace for the error/{n;n;p;q}' "$out/$name.log" | sed 's/^[[:space:]]*//')

if [ "$status" -eq 124 ]; then
  echo "$name: FAIL, still running after $limit s (see $out/$name.log)" >&2
  exit 1
fi

if [ "$expect" = pass ]; then
  if [ "$status" -eq 0 ] && grep -q "No error found" "$out/$name.log"; then
    echo "$name: pass, $states states, $seconds s"
    exit 0
  fi
  echo "$name: FAIL, exit $status: ${found:-no error line} (see $out/$name.log)" >&2
  exit 1
fi

if [ "$status" -ne 0 ] && printf '%s\n' "$found" | grep -qF "$expect"; then
  echo "$name: fails as expected ($expect), $states states, $seconds s"
  exit 0
fi
echo "$name: FAIL, expected \"$expect\", got exit $status: ${found:-no error line}" >&2
exit 1
