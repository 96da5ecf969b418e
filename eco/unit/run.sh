#!/bin/sh
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
tree=${1:-$root/build/eco/tree}
build=${2:-$root/build/eco/unit}
mkdir -p "$build"

run_bench() {
  name=$1
  source=$2
  verilator --binary --timing -j 2 -Wall -Wno-fatal --top-module device_marks_tb -Mdir "$build/$name" -o device_marks_tb \
    "$source" "$root/eco/unit/device_marks_tb.sv" > "$build/$name.build.log" 2>&1 || { cat "$build/$name.build.log"; exit 1; }
  "$build/$name/device_marks_tb" > "$build/$name.log"
  cat "$build/$name.log"
  grep -q "^PASS device_marks_tb" "$build/$name.log"
}

run_bench device_marks "$tree/rtl/device_marks.sv"

# The broken copy sets the pending bit at the 15th correction, which the bench must catch.
sed "s/FailingCount - 5'd1/FailingCount - 5'd2/" "$tree/rtl/device_marks.sv" > "$build/device_marks_broken.sv"
if cmp -s "$tree/rtl/device_marks.sv" "$build/device_marks_broken.sv"; then
  echo "the broken copy equals the module"
  exit 1
fi
if run_bench device_marks_broken "$build/device_marks_broken.sv"; then
  echo "the bench passes a copy that reports after 15 corrections"
  exit 1
fi
echo "the bench fails the copy that reports after 15 corrections"
