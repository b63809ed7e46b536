#!/usr/bin/env bash
# =============================================================================
# run_models.sh : compile and check the Murphi models
# =============================================================================

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/model
threads=4
limit=300
failures=0
summary=()
mkdir -p "$out"
rumur --version

# Compile one model and run it, expecting either no error or the given one
check() {
  local name=$1 source=$2 expected=${3:-}
  rumur --threads "$threads" --pack-state off -o "$out/$name.c" "$source"
  cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread

  local start=$SECONDS status=0
  timeout "$limit" "$out/$name" > "$out/$name.log" 2>&1 || status=$?
  local seconds=$((SECONDS - start))
  local states
  states=$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' "$out/$name.log" | cut -d' ' -f1 || true)

  local result
  if [ "$status" -eq 124 ]; then
    result="FAIL (over ${limit} s)"
  elif [ -z "$expected" ] && [ "$status" -eq 0 ] && grep -q "No error found" "$out/$name.log"; then
    result="pass"
  elif [ -n "$expected" ] && [ "$status" -ne 0 ] && grep -qF "$expected" "$out/$name.log"; then
    result="pass (fails as expected)"
  else
    result="FAIL"
  fi
  case $result in FAIL*) failures=$((failures + 1)) ;; esac
  summary+=("$(printf '%-28s %-26s %10s states %5d s' "$name" "$result" "${states:-?}" "$seconds")")
}

# Copy a model with one constant changed
variant() {
  local name=$1 model=$2 constant=$3 value=$4
  sed -E "s/^(  $constant +: )(true|false);/\1$value;/" "$root/model/murphi/$model.m" > "$out/$name.m"
  grep -Eq "^  $constant +: $value;" "$out/$name.m"
}

# Models as specified
check messages "$root/model/murphi/messages.m"
check pipeline "$root/model/murphi/pipeline.m"

# Counterexamples kept as tests
variant messages_strict_order messages STRICT_ORDER true
check messages_strict_order "$out/messages_strict_order.m" \
  "poison order broken within a class"

variant messages_probe_grant messages PROBE_GRANT false
check messages_probe_grant "$out/messages_probe_grant.m" \
  'liveness property "denied headers leave without home-agent credit" violated'

variant pipeline_oldest_pass_first pipeline OLDEST_PASS_FIRST false
check pipeline_oldest_pass_first "$out/pipeline_oldest_pass_first.m" \
  "home-agent order broken within a class and segment"

variant pipeline_slot_booking pipeline SLOT_BOOKING false
check pipeline_slot_booking "$out/pipeline_slot_booking.m" \
  "two bank reads in one slot"

variant pipeline_table_waits pipeline TABLE_WAITS false
check pipeline_table_waits "$out/pipeline_table_waits.m" \
  "table changed while a header reads it"

printf '%s\n' "${summary[@]}"
if [ "$failures" -ne 0 ]; then
  echo "$failures model run(s) failed"
  exit 1
fi
