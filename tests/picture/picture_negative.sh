#!/bin/sh
# The picture must refuse a database that does not exist and one taken before placement, in
# which only the tie cells have a place, and must leave no picture behind.
set -u
picture="$(dirname "$0")/../../flow/scripts/layout_picture.py"
results=${1:-build/flow/results/asap7/coloane_scrb/base}
work=${2:-build/picture_negative}
python=${PYTHON_EXE:-python3}
failed=0

expect_failure() {
  name=$1
  odb=$2
  message=$3
  rm -f "$work/$name.png"
  if "$python" "$picture" --odb "$odb" --out "$work/$name.png" > "$work/$name.log" 2>&1; then
    echo "FAIL $name: exit status 0"
    failed=1
  elif ! grep -q "$message" "$work/$name.log"; then
    echo "FAIL $name: no '$message' in $work/$name.log"
    failed=1
  elif [ -e "$work/$name.png" ]; then
    echo "FAIL $name: $work/$name.png written"
    failed=1
  else
    echo "PASS $name: $(grep "$message" "$work/$name.log")"
  fi
}

mkdir -p "$work"
expect_failure missing "$work/missing.odb" "not found"
expect_failure unplaced "$results/2_floorplan.odb" "standard cells are not placed"
exit $failed
