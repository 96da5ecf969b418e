#!/bin/sh
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${1:-$root/build/unit}
[ $# -gt 0 ] && shift
mkdir -p "$build"

run_bench() {
  bench=$1
  shift
  verilator --binary --timing -j 4 -Wall -Wno-fatal --top-module "$bench" -Mdir "$build/$bench" -o "$bench" \
    "$@" "$root/tests/unit/$bench.sv" > "$build/$bench.build.log" 2>&1 || { cat "$build/$bench.build.log"; exit 1; }
  "$build/$bench/$bench" | tee "$build/$bench.log"
  grep -q "^PASS $bench" "$build/$bench.log"
}

run_bench gf_multiplier_tb "$root/rtl/gf_multiplier.sv" "$root/rtl/gf_squarer.sv"
run_bench aes_round_tb "$root/rtl/aes_sbox.sv" "$root/rtl/aes_round.sv" "$root/rtl/aes_key_round.sv"

# The wrappers, the key map model and the clock gate cell are found on the library path. The cell model here
# stands in for the kit's, which Verilator cannot read.
run_bench pad_engine_tb "$@" -y "$root/rtl" -y "$root/rtl/models" -y "$root/tests/unit" +libext+.sv \
  "$root/rtl/aes_sbox.sv" "$root/rtl/aes_round.sv" "$root/rtl/aes_key_round.sv" "$root/rtl/pad_engine.sv"
