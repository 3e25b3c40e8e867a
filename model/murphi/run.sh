#!/bin/bash
# Murphi model checks

set -u -o pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=${MODEL_BUILD:-$root/build/murphi}
limit=${MODEL_TIME_LIMIT:-300}

# check tools
for tool in rumur cc timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "model: $tool not found (install the Debian package rumur and a C compiler)" >&2
    exit 1
  fi
done
mkdir -p "$build"

if [ $# -eq 0 ]; then
  set -- "$here/messages.m" "$here/pipeline.m"
fi

passed=0
failed=0
for model in "$@"; do
  name=$(basename "$model" .m)
  log=$build/$name.log

  # Quiescent pipeline states repeat themselves, so the pipeline checks progress with an invariant.
  case $name in
    pipeline*) deadlock=off ;;
    *) deadlock=stuck ;;
  esac

  # generate and compile the verifier
  echo "model: $name: generating verifier"
  if ! rumur --threads 4 --colour off --deadlock-detection "$deadlock" \
      --output "$build/$name.c" "$model"; then
    echo "model: $name: FAIL (rumur rejected the model)"
    failed=$((failed + 1))
    continue
  fi
  echo "model: $name: compiling"
  if ! cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread; then
    echo "model: $name: FAIL (compile)"
    failed=$((failed + 1))
    continue
  fi

  # run with a time limit, reporting progress
  echo "model: $name: checking, limit ${limit} s, log $log"
  timeout "$limit" "$build/$name" > "$log" 2>&1 &
  pid=$!
  while kill -0 "$pid" 2> /dev/null; do
    sleep 15
    progress=$(grep -o '[0-9]* states explored in [0-9]*s' "$log" | tail -n 1)
    if [ -n "$progress" ]; then
      echo "model: $name: $progress"
    fi
  done
  wait "$pid"
  code=$?

  # judge the result
  summary=$(grep -o '[0-9]* states, [0-9]* rules fired in [0-9]*s' "$log" | tail -n 1)
  if [ "$code" -eq 124 ]; then
    echo "model: $name: FAIL (time limit of ${limit} s)"
    failed=$((failed + 1))
  elif [ "$code" -ne 0 ] || ! grep -q 'No error found' "$log"; then
    echo "model: $name: FAIL (exit $code) $summary"
    grep -A 2 'error trace for the error' "$log" | tail -n 1 | sed "s/^\s*/model: $name:   /"
    grep 'not hit' "$log" | sed "s/^\s*/model: $name:   /"
    failed=$((failed + 1))
  else
    echo "model: $name: PASS $summary"
    passed=$((passed + 1))
  fi
done

echo "model: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
