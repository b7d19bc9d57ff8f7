#!/usr/bin/env bash
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=$root/build/model
mkdir -p "$out"

failures=0

# generate, compile and run one model, print its verdict
check() {
  local name=$1
  local source=$2
  local rc=0
  local start=$SECONDS

  rumur --threads 4 --deadlock-detection stuck --colour off \
    --output "$out/$name.c" "$source" > "$out/$name.gen.log" 2>&1
  cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread
  timeout 300 "$out/$name" > "$out/$name.log" 2>&1 || rc=$?

  local states
  states=$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) states, .*/\1/p' "$out/$name.log" | tail -n 1)
  local verdict=FAIL
  if [ "$rc" -eq 0 ] && grep -q 'No error found' "$out/$name.log"; then
    verdict=pass
  fi
  printf '%-28s %-4s %10s states %5d s\n' "$name" "$verdict" "${states:-?}" $((SECONDS - start))
  if [ "$verdict" != pass ]; then
    grep -m 1 -E 'failed|deadlock|liveness property' "$out/$name.log" | sed 's/^[[:space:]]*/    /' || true
    return 1
  fi
}

# copy a model with one rule choice flipped
broken() {
  local source=$1
  local from=$2
  local to=$3
  local copy=$out/$4.m
  grep -q "$from" "$source"
  sed "s/$from/$to/" "$source" > "$copy"
  echo "$copy"
}

if [ "${1:-}" = --selftest ]; then
  rejected=0
  link_bad=$(broken "$here/link.m" 'RESEND_CLEARS_SENT: true' 'RESEND_CLEARS_SENT: false' link_broken)
  ep_bad=$(broken "$here/ep_pipeline.m" 'BYPASS_SAME_EDGE: true' 'BYPASS_SAME_EDGE: false' ep_pipeline_broken)
  check link_broken "$link_bad" || rejected=$((rejected + 1))
  check ep_pipeline_broken "$ep_bad" || rejected=$((rejected + 1))
  if [ "$rejected" -ne 2 ]; then
    echo "selftest: a broken model passed"
    exit 1
  fi
  echo "selftest: both broken models rejected"
  exit 0
fi

check link "$here/link.m" || failures=$((failures + 1))
check ep_pipeline "$here/ep_pipeline.m" || failures=$((failures + 1))
echo "$((2 - failures)) passed, $failures failed"
[ "$failures" -eq 0 ]
