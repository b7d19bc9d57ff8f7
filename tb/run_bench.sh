#!/usr/bin/env bash
# builds the top-level bench once and runs every line of tb/runs.txt, as sign-off does
# usage: tb/run_bench.sh [run-name-pattern]; OUT_DIR and THREADS may be set
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
out=${OUT_DIR:-build/bench}
threads=${THREADS:-4}
pattern=${1:-}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$out"

timeout 1200 verilator --binary --timing --assert -j "$threads" -Wno-fatal -Wno-lint -Wno-style \
  --timescale 1ns/1ps --top-module hub_tb -Mdir "$out/obj" +define+FUNCTIONAL \
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_256x16_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" -f tb/hub_tb.f > "$out/build.log" 2>&1 \
  || { tail -20 "$out/build.log"; echo "bench build failed"; exit 1; }

passed=0
failed=0
while read -r line; do
  [ -n "$line" ] || continue
  name=$(echo "$line" | sed 's/^+//; s/ +/,/g')
  if [ -n "$pattern" ] && [[ "$name" != *$pattern* ]]; then
    continue
  fi
  log="$out/$name.log"
  timeout 120 "$out/obj/Vhub_tb" $line +period_ns=8 > "$log" 2>&1 || true
  # the simulator's own summary follows the bench's last line
  if [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    passed=$((passed + 1))
    echo "pass $name $(grep '^FIGURE' "$log" | tr '\n' ' ')"
  else
    failed=$((failed + 1))
    echo "FAIL $name: $(grep -m1 -i 'fail\|error' "$log" | cut -c1-200)"
  fi
done < tb/runs.txt
echo "$passed passed, $failed failed"
[ "$failed" = 0 ]
