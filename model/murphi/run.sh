#!/usr/bin/env bash
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=$root/build/model
mkdir -p "$out"

# generate, compile and run one model, print its verdict
# returns 0 on a pass, 1 on a model error with its trace, 2 if it could not run
check() {
  local name=$1
  local source=$2
  local rc=0
  local start=$SECONDS

  if ! rumur --threads 4 --deadlock-detection stuck --colour off \
      --output "$out/$name.c" "$source" > "$out/$name.gen.log" 2>&1; then
    printf '%-28s %s\n' "$name" "could not generate, see $out/$name.gen.log"
    return 2
  fi
  if ! cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread > "$out/$name.cc.log" 2>&1; then
    printf '%-28s %s\n' "$name" "could not compile, see $out/$name.cc.log"
    return 2
  fi
  timeout 300 "$out/$name" > "$out/$name.log" 2>&1 || rc=$?

  local explored
  explored=$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) states, \([0-9][0-9]*\) rules fired.*/\1 states \2 rules/p' \
    "$out/$name.log" | tail -n 1)
  local verdict=FAIL
  if [ "$rc" -eq 0 ] && grep -q 'No error found' "$out/$name.log"; then
    verdict=pass
  fi
  printf '%-28s %-4s %32s %5d s\n' "$name" "$verdict" "${explored:-?}" $((SECONDS - start))
  if [ "$verdict" = pass ]; then
    return 0
  fi
  grep -m 1 -E 'failed|deadlock|liveness property|not hit' "$out/$name.log" | sed 's/^[[:space:]]*/    /' || true
  if [ "$rc" -eq 1 ] && grep -q 'error(s) found' "$out/$name.log"; then
    return 1
  fi
  echo "    did not finish (exit $rc)"
  return 2
}

# copy a model with one constant changed
variant() {
  local source=$1
  local from=$2
  local to=$3
  grep -q "^  $from;" "$source"
  sed "s/^  $from;/  $to;/" "$source" > "$out/$4.m"
}

if [ "${1:-}" = --selftest ]; then
  kept=0
  variant "$here/link.m" 'RESEND_CLEARS_SENT: true' 'RESEND_CLEARS_SENT: false' link_resend
  variant "$here/link.m" 'EXPECT_AT_ACK: true' 'EXPECT_AT_ACK: false' link_expect
  variant "$here/ep_pipeline.m" 'BYPASS_SAME_EDGE: true' 'BYPASS_SAME_EDGE: false' ep_pipeline_bypass
  for name in link_resend link_expect ep_pipeline_bypass; do
    rc=0
    check "$name" "$out/$name.m" || rc=$?
    if [ "$rc" -ne 1 ]; then
      kept=$((kept + 1))
    fi
  done
  if [ "$kept" -ne 0 ]; then
    echo "selftest: $kept broken models not rejected"
    exit 1
  fi
  echo "selftest: all broken models rejected"
  exit 0
fi

variant "$here/link.m" 'EARLY_ACK: false' 'EARLY_ACK: true' link_early
failures=0
check link "$here/link.m" || failures=$((failures + 1))
check link_early "$out/link_early.m" || failures=$((failures + 1))
check ep_pipeline "$here/ep_pipeline.m" || failures=$((failures + 1))
echo "$((3 - failures)) passed, $failures failed"
[ "$failures" -eq 0 ]
