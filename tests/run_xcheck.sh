#!/bin/sh
# TXLC four-state reset check

cd "$(dirname "$0")/.." || exit 1
out=${XCHECK_OUT:-build/xcheck}
mkdir -p "$out" || exit 1

# Find the tools
for tool in iverilog vvp python3; do
  if ! command -v "$tool" > /dev/null; then
    echo "run_xcheck: FAIL, $tool not found"
    exit 1
  fi
done

# Take the RTL list from the design description
design=${XCHECK_DESIGN:-design.json}
benches=${XCHECK_TB:-tb}
files=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" "$design")
if [ -z "$files" ]; then
  echo "run_xcheck: FAIL, no RTL files in $design"
  exit 1
fi

# Compile with the macro models and the clock gate model
echo "run_xcheck: compiling $(echo $files | wc -w) RTL files with Icarus Verilog"
if ! iverilog -g2012 -o "$out/xcheck.vvp" -s txlc_xcheck_tb "$benches"/models/*.sv "$benches"/txlc_icg_model.sv \
    $files "$benches"/txlc_xcheck_tb.sv > "$out/compile.log" 2>&1; then
  head -20 "$out/compile.log"
  echo "run_xcheck: FAIL, the compile stopped (log in $out/compile.log)"
  exit 1
fi

# Run it with a time limit
echo "run_xcheck: simulating"
timeout 600 vvp -n "$out/xcheck.vvp" > "$out/sim.log" 2>&1
status=$?
grep -v '^VCD' "$out/sim.log"
if [ $status -ne 0 ]; then
  echo "run_xcheck: FAIL, vvp ended with status $status"
  exit 1
fi
if grep -q "XCHECK FAIL" "$out/sim.log" || ! grep -q "^XCHECK PASS" "$out/sim.log"; then
  echo "run_xcheck: FAIL"
  exit 1
fi
echo "run_xcheck: PASS"
