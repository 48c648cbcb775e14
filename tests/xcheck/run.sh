#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."

out=${XCHECK_OUT:-build/checks/xcheck}
mkdir -p "$out"

# SOURCES
# XCHECK_RTL names a folder whose files take the place of the RTL files of the same name.
sources=()
for file in $(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))"); do
  if [[ -n ${XCHECK_RTL:-} && -f $XCHECK_RTL/$(basename "$file") ]]; then
    sources+=("$XCHECK_RTL/$(basename "$file")")
  else
    sources+=("$file")
  fi
done

# COMPILE
rm -f "$out/xcheck.vvp"
status=0
iverilog -g2012 -o "$out/xcheck.vvp" -s lsq_xcheck_tb "${sources[@]}" sim/fakeregfile_64x64.sv \
  sim/ICGx1_ASAP7_75t_R.sv tests/xcheck/lsq_xcheck_tb.sv > "$out/compile.log" 2>&1 || status=$?
if [[ $status -ne 0 || ! -f $out/xcheck.vvp ]]; then
  grep -v -e 'sorry: constant selects' -e 'warning:' "$out/compile.log" | head -n 20
  echo "XCHECK FAIL: Icarus cannot compile the RTL"
  exit 1
fi

# SIMULATE
# Every flop starts at X in the first run. The second starts the divider stopped and the AXI
# handshake flops high, which X alone cannot show in Icarus.
failed=0
for run in unknown stopped; do
  log=$out/xcheck_$run.log
  status=0
  vvp -n "$out/xcheck.vvp" +power_up=$run > "$log" 2>&1 || status=$?
  echo "power-up state: $run"
  grep -v -e '^VCD' -e '\$finish called' "$log"
  if grep -q '^ERROR' "$log"; then
    echo "XCHECK FAIL: an RTL assertion fired"
    failed=1
  elif [[ $status -ne 0 ]] || ! grep -q '^XCHECK PASS' "$log"; then
    failed=1
  fi
done
exit $failed
