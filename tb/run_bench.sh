#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

simulator=${BENCH_SIM:-verilator}
build=$(realpath -m "${BENCH_BUILD:-build/bench/$simulator}")
run_root=${BENCH_ROOT:-$root}
period_ns=0.941

bench="tb/fde_tb_pkg.sv tb/adc_driver.sv tb/sym_monitor.sv tb/cfg_monitor.sv tb/fde_tb.sv"
if [ -n "${BENCH_RTL:-}" ]; then
  design=$BENCH_RTL
else
  design="rtl/common/fde_pkg.sv $(ls rtl/common/*.sv rtl/lane/*.sv rtl/top/*.sv | grep -v '/fde_pkg.sv$' | tr '\n' ' ') $(ls sim/models/*.v | tr '\n' ' ')"
fi
sources="$design $bench"

mkdir -p "$build"
echo "$sources" > "$build/sources.new"
stale=1
if [ -f "$build/fde_tb" ] && cmp -s "$build/sources.new" "$build/sources.txt" && [ -z "$(find $sources -newer "$build/fde_tb")" ]; then
  stale=0
fi

# BUILD
if [ "$stale" = 1 ]; then
  rm -f "$build/fde_tb"
  if [ "$simulator" = icarus ]; then
    { echo "+timescale+1ns/1ps"; for file in $sources; do echo "$file"; done; } > "$build/files.f"
    iverilog -g2012 -s fde_tb -c "$build/files.f" -o "$build/fde_tb"
  else
    verilator --binary --timing -Wno-fatal --timescale 1ns/1ps --top-module fde_tb \
      -j "$(nproc)" --Mdir "$build/obj" -o ../fde_tb $sources > "$build/build.log" 2>&1 \
      || { tail -40 "$build/build.log"; exit 1; }
  fi
  mv "$build/sources.new" "$build/sources.txt"
fi

# RUN
cd "$run_root"
if [ "$simulator" = icarus ]; then
  vvp -n "$build/fde_tb" "$@" "+period_ns=$period_ns"
else
  "$build/fde_tb" "$@" "+period_ns=$period_ns"
fi
