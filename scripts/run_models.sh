#!/usr/bin/env bash
set -u

cd "$(dirname "$0")/.."
out=build/murphi
mkdir -p "$out"

for tool in rumur cc timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "model: $tool not found" >&2
    exit 2
  fi
done

failed=0

check_model() {
  local name=$1
  local log=$out/$name.log
  rm -f "$out/$name" "$out/$name.c" "$log"

  if ! rumur --quiet --threads 4 --deadlock-detection stuck --colour off \
       --output "$out/$name.c" "murphi/$name.m"; then
    echo "$name: FAIL, rumur could not translate the model"
    failed=1
    return
  fi
  if ! cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread; then
    echo "$name: FAIL, the verifier did not compile"
    failed=1
    return
  fi

  # a model that needs more than five minutes is to be cut down, not waited for
  timeout 300 "$out/$name" > "$log" 2>&1
  local code=$?

  local summary
  summary=$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' "$log" | tail -n 1 | sed 's/^[[:space:]]*//')
  if [ "$code" -eq 0 ] \
     && grep -q 'No error found' "$log" \
     && [ -n "$summary" ] \
     && ! grep -qE 'error\(s\) found|deadlock|violated|Assertion failed|invariant .* failed' "$log"; then
    echo "$name: pass, $summary"
  else
    if [ "$code" -eq 124 ]; then
      echo "$name: FAIL, stopped after 300 s"
    else
      echo "$name: FAIL, exit $code, log in $log"
    fi
    grep -E 'error|deadlock|violated|failed' "$log" | head -n 5
    failed=1
  fi
}

check_model window_messages
check_model window_pipeline

exit "$failed"
