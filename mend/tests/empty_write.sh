#!/bin/bash
# usage: empty_write.sh SOURCE_ROOT WORK_DIR
set -u

if [ $# -ne 2 ]; then
  echo "usage: $0 SOURCE_ROOT WORK_DIR"
  exit 2
fi

here=$(cd "$(dirname "$0")" && pwd)
bench="$here/empty_write_tb.sv"
root=$(cd "$1" 2>/dev/null && pwd) || { echo "empty_write: no folder $1"; exit 1; }
mkdir -p "$2" || exit 1
work=$(cd "$2" && pwd)

for tool in iverilog vvp timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "empty_write: $tool is not installed"
    exit 1
  fi
done
# memory models of the copy, else those beside this script
macros="$root/macros"
if [ ! -d "$macros" ]; then
  macros="$here/../../macros"
fi
for file in "$bench" "$root/rtl/interp.sv" "$macros/fakeram_256x128.v" "$macros/fakeregfile_128x64.v"; do
  if [ ! -f "$file" ]; then
    echo "empty_write: $file is missing"
    exit 1
  fi
done

# clock-gate cell model, made here because the kit's model is for netlists
models="$work/models"
mkdir -p "$models"
cat > "$models/icg_model.v" <<'EOF'
module ICGx2_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);
  reg enable_latched;
  always @(CLK or ENA or SE) if (!CLK) enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
EOF

rtl=$(ls "$root"/rtl/*.sv | grep -v '/interp\.sv$')
status=0

for lanes in 1 2 3; do
  dir="$work/lanes$lanes"
  rm -rf "$dir"
  mkdir -p "$dir"

  # run-time copies with the default LANES replaced
  sed -E "s/(parameter int LANES = )2\b/\1$lanes/" "$root/rtl/interp.sv" > "$dir/interp.sv"
  sed -E "s/(localparam int LANES = )2;/\1$lanes;/" "$bench" > "$dir/empty_write_tb.sv"
  if ! grep -q "parameter int LANES = $lanes\b" "$dir/interp.sv" ||
     ! grep -q "localparam int LANES = $lanes;" "$dir/empty_write_tb.sv"; then
    echo "empty_write: LANES = $lanes: FAIL, cannot set LANES in the copies"
    status=1
    continue
  fi

  if ! iverilog -g2012 -s empty_write_tb -o "$dir/sim" "$dir/empty_write_tb.sv" "$dir/interp.sv" $rtl \
       "$macros/fakeregfile_128x64.v" "$macros/fakeram_256x128.v" "$models/icg_model.v" \
       > "$dir/build.log" 2>&1; then
    echo "empty_write: LANES = $lanes: FAIL, build failed, see $dir/build.log"
    grep -v sorry "$dir/build.log" | head -n 5
    status=1
    continue
  fi

  # plain runs the same traffic without the empty write
  for case in plain main other_half; do
    log="$dir/$case.log"
    start=$SECONDS
    timeout 120 vvp -n "$dir/sim" "+case=$case" > "$log" 2>&1
    code=$?
    verdict=$(grep -E '^EMPTY_WRITE (PASS|FAIL)$' "$log" | tail -n 1)
    result=$(grep '^RESULT ' "$log" | tail -n 1 | sed -E 's/^RESULT case [a-z_]+ lanes [0-9]+: //')
    seconds=$((SECONDS - start))
    if [ "$code" -eq 0 ] && [ "$verdict" = "EMPTY_WRITE PASS" ] && [ -n "$result" ] && ! grep -q '^FAIL' "$log"; then
      echo "empty_write: LANES = $lanes $case: PASS, $result, $seconds s"
    else
      echo "empty_write: LANES = $lanes $case: FAIL, ${result:-no result line, vvp exit $code}, $seconds s, see $log"
      grep '^FAIL' "$log" | head -n 3 | sed 's/^/  /'
      status=1
    fi
  done
done

exit $status
