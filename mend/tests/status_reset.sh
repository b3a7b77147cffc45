#!/usr/bin/env bash
set -u

if [ $# -ne 2 ]; then
  echo "usage: $0 SOURCE_ROOT WORK_DIR"
  exit 2
fi

here=$(cd "$(dirname "$0")" && pwd)
source_root=$1
work=$2
resets=3000
seed=1

# tools and sources
for tool in iverilog vvp timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "status_reset: FAIL, $tool not found"
    exit 1
  fi
done

# the bench goes first, because its timescale then also covers the RTL
# files, which have none.
files=("$here/status_reset_tb.sv")
for name in interp_sync interp_reset_sync interp_ahb interp_settings; do
  files+=("$source_root/rtl/$name.sv")
done
for file in "${files[@]}"; do
  if [ ! -f "$file" ]; then
    echo "status_reset: FAIL, $file does not exist"
    exit 1
  fi
done

# build
if ! mkdir -p "$work"; then
  echo "status_reset: FAIL, cannot make $work"
  exit 1
fi
if ! iverilog -g2012 -s status_reset_tb -o "$work/status_reset.vvp" "${files[@]}" > "$work/build.log" 2>&1; then
  echo "status_reset: FAIL, build failed, see $work/build.log"
  head -n 5 "$work/build.log"
  exit 1
fi

# one run per clk period
failed=0
for period in 889 833; do
  log=$work/clk_$period.log
  start=$SECONDS
  timeout 120 vvp -n "$work/status_reset.vvp" +clk_period=$period +resets=$resets +seed=$seed > "$log" 2>&1
  code=$?
  summary=$(grep "^status_reset: clk $period ps, " "$log" | tail -n 1)
  verdict=$(grep -E '^STATUS_RESET (PASS|FAIL)$' "$log" | tail -n 1)
  counts=${summary#status_reset: clk $period ps, }
  if [ "$code" -eq 0 ] && [ -n "$summary" ] && [ "$verdict" = "STATUS_RESET PASS" ]; then
    result=PASS
  else
    result=FAIL
    failed=1
  fi
  echo "status_reset: clk $period ps: $result, ${counts:-no summary, vvp exit $code}, $((SECONDS - start)) s, log $log"
done

exit $failed
