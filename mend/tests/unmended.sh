#!/bin/bash
# usage: unmended.sh SOURCE_ROOT WORK_DIR
# Both tests must fail on sources without the mends, each on the fault it
# was written for, and the control runs must pass there.
set -u

if [ $# -ne 2 ]; then
  echo "usage: $0 SOURCE_ROOT WORK_DIR"
  exit 2
fi

here=$(cd "$(dirname "$0")" && pwd)
status=0

# status loop: torn captures or loop faults at 889 ps
output=$(bash "$here/status_reset.sh" "$1" "$2/status_reset")
code=$?
echo "$output"
if [ "$code" -eq 0 ]; then
  echo "unmended: FAIL, status_reset passed"
  status=1
elif ! grep -Eq 'clk 889 ps: FAIL, resets [0-9]+, loads [0-9]+, captures [0-9]+, (torn [1-9][0-9]*, loop faults [0-9]+|torn [0-9]+, loop faults [1-9][0-9]*),' <<< "$output"; then
  echo "unmended: FAIL, status_reset failed without a torn capture or a loop fault at 889 ps"
  status=1
fi

# empty write: the hang at every LANES, and the control runs pass
output=$(bash "$here/empty_write.sh" "$1" "$2/empty_write")
code=$?
echo "$output"
if [ "$code" -eq 0 ]; then
  echo "unmended: FAIL, empty_write passed"
  status=1
fi
for lanes in 1 2 3; do
  if ! grep -Eq "LANES = $lanes plain: PASS" <<< "$output"; then
    echo "unmended: FAIL, the control run at LANES = $lanes did not pass"
    status=1
  fi
  for case in main other_half; do
    if ! grep -Eq "LANES = $lanes $case: FAIL, .*empty write taken.*writes incomplete" <<< "$output"; then
      echo "unmended: FAIL, $case at LANES = $lanes did not stop after the empty write"
      status=1
    fi
  done
done

if [ "$status" -eq 0 ]; then
  echo "unmended: PASS, both faults shown"
fi
exit $status
