#!/bin/sh
# Build and run a level's testbench in Verilator, every run or the named ones
# usage: tb/run_bench.sh slice|top [RUN ...] [-- PLUSARG ...]
set -eu

level=$1
shift
case "$level" in
  slice)
    top=dpe_slice_tb
    runs="workload lengths length_pairs,many_flows back_to_back ring_phase clk_reset ring_reset starve idle_wrap registers,drr_deficit credit_init group_change"
    ;;
  top)
    top=dpe_top_tb
    runs="workload classify resets tables map cut_count ring_cut"
    ;;
  *)
    echo "usage: $0 slice|top [RUN ...] [-- PLUSARG ...]" >&2
    exit 2
    ;;
esac

# split run names from extra plusargs
chosen=""
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  chosen="$chosen $1"
  shift
done
if [ $# -gt 0 ]; then
  shift
fi
if [ -n "$chosen" ]; then
  runs=$chosen
fi

# list the sources, package first
root=$(pwd)
build=$root/build/bench/$level
mkdir -p "$build"
{
  echo rtl/common/dpe_pkg.sv
  ls rtl/common/*.sv | grep -v dpe_pkg.sv
  ls rtl/slice/*.sv
  if [ "$level" = top ]; then
    ls rtl/top/*.sv
  fi
  ls tb/models/*.sv
  echo tb/bench_pkg.sv
  ls tb/bench_*.sv | grep -v bench_pkg.sv
  echo "tb/$top.sv"
} > "$build/files.f"

echo "building $top in $build"
verilator --binary --timing -j ${BENCH_JOBS:-2} -Wno-fatal -Wno-lint -Wno-style --top-module "$top" \
  -Mdir "$build/obj" -o "$top" -f "$build/files.f" > "$build/build.log" 2>&1 || {
  grep -A4 '%Error' "$build/build.log" | head -40
  exit 1
}

# run each test and keep its log
failed=0
for run in $runs; do
  start=$(date +%s.%N)
  "$build/obj/$top" "+test=$run" "$@" +period_ns=1.111 > "$build/$run.log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$build/$run.log" | tail -1 || true)
  figures=$(grep '^FIGURE' "$build/$run.log" | sed 's/^FIGURE //' | tr '\n' ' ' || true)
  printf '%-24s %-11s %6.2fs  %s\n' "$run" "${verdict:-NO VERDICT}" "$seconds" "$figures"
  if [ "$(tail -1 "$build/$run.log")" != "BENCH PASS" ] && ! tail -3 "$build/$run.log" | grep -q '^BENCH PASS'; then
    failed=1
  fi
done
exit $failed
