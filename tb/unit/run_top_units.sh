#!/bin/bash
# builds and runs the unit benches of the top's own units from random initial values; BENCHES, RTL_DIR,
# OUT_DIR, SEED and THREADS may be overridden
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
out=${OUT_DIR:-$root/build/top/unit}
seed=${SEED:-1}
threads=${THREADS:-4}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models="+define+FUNCTIONAL $sram/RM_IHPSG13_2P_256x16_c2_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
benches=${BENCHES:-"hub_route_tb hub_ep_state_tb hub_sched_tb hub_up_arb_tb hub_nrdy_erdy_tb hub_regs_tb"}

declare -A units=(
  [hub_route_tb]="hub_route"
  [hub_ep_state_tb]="hub_sram_2p_256x16 hub_ep_state"
  [hub_sched_tb]="hub_route hub_sched"
  [hub_up_arb_tb]="hub_up_arb"
  [hub_nrdy_erdy_tb]="hub_sram_2p_256x16 hub_route hub_sched hub_ep_state hub_erdy hub_up_arb"
  [hub_regs_tb]="hub_regs"
)

passed=0
failed=0
mkdir -p "$out"
for bench in $benches; do
  files="$rtl/hub_pkg.sv"
  for unit in ${units[$bench]}; do
    files="$files $rtl/$unit.sv"
  done
  log=$out/$bench.log
  if timeout 600 verilator --binary --timing --assert -j "$threads" --timescale 1ns/1ps --x-initial unique \
       -Wno-fatal -Wno-lint -Wno-style --top-module "$bench" -Mdir "$out/obj_$bench" $models $files \
       "$root/tb/unit/$bench.sv" > "$out/$bench.build.log" 2>&1 \
     && timeout 600 "$out/obj_$bench/V$bench" +verilator+rand+reset+2 +verilator+seed+$seed > "$log" 2>&1 \
     && grep -q "^PASS $bench" "$log"; then
    echo "pass $bench"
    passed=$((passed + 1))
  else
    echo "FAIL $bench (logs in $out)"
    grep -h -m 5 "ERROR\|%Error\|Assertion" "$out/$bench.build.log" "$log" 2>/dev/null
    failed=$((failed + 1))
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
