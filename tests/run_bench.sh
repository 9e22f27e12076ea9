#!/usr/bin/env bash
# usage: tests/run_bench.sh BUILD_DIR [PERIOD_NS [WINDOW_DEPTH]]
set -u

build=${1:?build folder}
period=${2:-0.941}
depth=${3:-}
root=$(cd "$(dirname "$0")/.." && pwd)
mkdir -p "$build"
build=$(cd "$build" && pwd)
rm -rf "$build/obj" "$build/rtl"

# Another depth builds from a copy of the top with its parameter default changed, because the
# bench instantiates the design without overrides, as the synthesized netlist needs.
sources=("$root"/rtl/*.sv)
if [ -n "$depth" ]; then
  mkdir -p "$build/rtl"
  sed -E "s/(parameter int WINDOW_DEPTH = )[0-9]+/\1$depth/" "$root/rtl/oed.sv" > "$build/rtl/oed.sv"
  if [ "$(grep -c "parameter int WINDOW_DEPTH = $depth\b" "$build/rtl/oed.sv")" != 1 ]; then
    echo "WINDOW_DEPTH $depth could not be set in a copy of rtl/oed.sv"
    exit 1
  fi
  sources=("$build/rtl/oed.sv")
  for file in "$root"/rtl/*.sv; do
    [ "$(basename "$file")" = oed.sv ] || sources+=("$file")
  done
fi

verilator --binary --timing -Wno-fatal -j 4 --top-module oed_tb -Mdir "$build/obj" -o oed_tb \
  "$root"/tb/oed_tb_pkg.sv "$root"/tb/oed_tb.sv \
  "${sources[@]}" "$root"/rtl/mem/*.sv "$root"/rtl/mem/models/*.sv "$root"/tb/cells/*.sv \
  > "$build/build.log" 2>&1
if [ ! -x "$build/obj/oed_tb" ]; then
  tail -n 30 "$build/build.log"
  echo "bench build failed"
  exit 1
fi

if [ -n "$depth" ]; then
  runs=(
    "+test=depth_rate"
    "+test=workload"
    "+test=framing"
  )
else
  runs=(
    "+test=workload"
    "+test=framing"
    "+test=same_session+entry_overlap"
    "+test=bank_rotation+depth_rate"
    "+test=malformed"
    "+test=control_race+apb_phase"
    "+test=backpressure+stall_phase+type_stall"
    "+test=reset_core"
    "+test=reset_crossing"
    "+test=reset_apb+apb_withdraw"
    "+test=reset_both +verilator+rand+reset+2 +verilator+seed+7 +seed=7"
    "+test=registers"
  )
fi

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
  if [ -n "$depth" ] && ! grep -q "^STATUS.WINDOW_DEPTH reads $depth\$" "$log"; then
    failed=$((failed + 1))
    echo "FAIL  $name: STATUS.WINDOW_DEPTH does not read $depth"
  elif [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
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
