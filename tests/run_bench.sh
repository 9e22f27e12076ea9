#!/usr/bin/env bash
# usage: tests/run_bench.sh BUILD_DIR [PERIOD_NS]
set -u

build=${1:?build folder}
period=${2:-0.941}
root=$(cd "$(dirname "$0")/.." && pwd)
mkdir -p "$build"
rm -rf "$build/obj"

verilator --binary --timing -Wno-fatal -j 4 --top-module oed_tb -Mdir "$build/obj" -o oed_tb \
  "$root"/tb/oed_tb_pkg.sv "$root"/tb/oed_tb.sv \
  "$root"/rtl/*.sv "$root"/rtl/mem/*.sv "$root"/rtl/mem/models/*.sv "$root"/tb/cells/*.sv \
  > "$build/build.log" 2>&1
if [ ! -x "$build/obj/oed_tb" ]; then
  tail -n 30 "$build/build.log"
  echo "bench build failed"
  exit 1
fi

runs=(
  "+test=workload"
  "+test=framing"
  "+test=same_session"
  "+test=bank_rotation+depth_rate"
  "+test=malformed"
  "+test=control_race"
  "+test=backpressure+stall_phase"
  "+test=reset_core"
  "+test=reset_crossing"
  "+test=reset_apb"
  "+test=reset_both +verilator+rand+reset+2 +verilator+seed+7 +seed=7"
  "+test=registers"
)

passed=0
failed=0
start=$(date +%s.%N)
cd "$root"
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  log="$build/${name//[^A-Za-z0-9_=,.-]/_}.log"
  # shellcheck disable=SC2086
  timeout 120 "$build/obj/oed_tb" $run +period_ns="$period" > "$log" 2>&1
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    passed=$((passed + 1))
    echo "pass  $name"
  else
    failed=$((failed + 1))
    echo "FAIL  $name: $(grep -m1 'BENCH FAIL\|ERROR' "$log" || tail -n 1 "$log")"
  fi
  grep '^FIGURE' "$log" | sed 's/^/      /'
done
end=$(date +%s.%N)
echo "bench runs took $(awk -v s="$start" -v e="$end" 'BEGIN { printf "%.1f", e - s }') s"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
