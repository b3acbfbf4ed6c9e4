#!/usr/bin/env bash
set -uo pipefail

build=$1
limit=$2
threads=${3:-2}
verify=$(cd "$(dirname "$0")" && pwd)
main=$(dirname "$verify")

fail() {
  echo "FAIL reverse-latency: $1"
  exit 1
}

mkdir -p "$build"
cd "$main" || fail "no project folder"
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
  || fail "design.json lists no RTL"
bench=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))') \
  || fail "design.json lists no testbench"
models="$(ls rtl/models/*.v) verify/icg_model.v"

# TESTBENCH RUN
# In back_to_back, one-beat segments of flow 0 (bank 0) run beside reverse headers of flow 1 (bank 1) in every
# cycle. No lookup reads bank 1, so that burst is the testbench's measure without contention.
rm -rf "$build/obj"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --top-module omolon_tpr_tb \
  -j "$threads" --Mdir "$build/obj" $rtl $bench $models > "$build/verilator.log" 2>&1 \
  || fail "verilator could not build the testbench (see $build/verilator.log)"
timeout 600 "$build/obj/Vomolon_tpr_tb" +test=back_to_back > "$build/back_to_back.log" 2>&1
run=$?

pattern='\(other bank\): reverse latency of flow [0-9]+ from ([0-9]+) to ([0-9]+) cycles'
line=$(grep -E "$pattern" "$build/back_to_back.log" | tail -n 1)
[ -n "$line" ] || fail "the back_to_back run printed no latency without contention (see $build/back_to_back.log)"
bench_best=$(sed -E "s/.*$pattern.*/\1/" <<< "$line")
bench_worst=$(sed -E "s/.*$pattern.*/\2/" <<< "$line")
echo "reverse-latency: testbench back_to_back, flow 1 beside flow 0, latency $bench_best to $bench_worst cycles"
if [ $run -ne 0 ] || ! grep -q '^BENCH PASS' "$build/back_to_back.log"; then
  grep '^BENCH FAIL' "$build/back_to_back.log"
  fail "the back_to_back run did not pass (status $run)"
fi

# DIRECTED RUN
image=$build/reverse_bench.vvp
iverilog -g2012 -s reverse_bench -o "$image" $rtl $models verify/reverse_bench.v > "$build/iverilog.log" 2>&1 \
  || fail "iverilog could not build the directed bench (see $build/iverilog.log)"
timeout 300 vvp -n "$image" > "$build/directed.log" 2>&1
run=$?
grep '^FAIL\|^reverse-latency' "$build/directed.log"
line=$(grep -E '^reverse-latency: directed bench' "$build/directed.log")
if [ $run -ne 0 ] || [ -z "$line" ]; then
  fail "the directed bench gave no latency (status $run)"
fi
directed_worst=$(sed -E 's/.* to ([0-9]+) cycles$/\1/' <<< "$line")

# VERDICT
worst=$(( bench_worst > directed_worst ? bench_worst : directed_worst ))
if [ "$worst" -gt "$limit" ]; then
  fail "worst latency without contention $worst cycles, above the limit of $limit"
fi
echo "PASS reverse-latency: worst latency without contention $worst cycles, limit $limit"
