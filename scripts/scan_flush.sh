#!/bin/bash
# Scan flush of a jdc netlist through every chain, then the scan outputs with
# scan_en low (capture) and high again (unload strobe), clocks stopped:
#   scan_flush.sh NETLIST CHAINS_REPORT [--scan-out-zero]
# --scan-out-zero also lowers test_mode and wants every scan_out at 0, for a
# netlist that gates its scan outputs (specification, Scan outputs in func
# mode)
set -euo pipefail

if [ $# -lt 2 ] || [ $# -gt 3 ] || { [ $# -eq 3 ] && [ "$3" != --scan-out-zero ]; }; then
  echo "usage: scan_flush.sh NETLIST CHAINS_REPORT [--scan-out-zero]" >&2
  exit 2
fi
netlist=$1
chains=$2
zero=()
[ $# -eq 3 ] && zero=(+scan_out_zero)
work=build/scan_flush

fail() {
  echo "SCAN FLUSH FAIL: $*"
  exit 1
}

for tool in iverilog vvp; do
  command -v $tool > /dev/null || fail "$tool not found"
done
for file in "$netlist" "$chains"; do
  [ -f "$file" ] || fail "missing $file"
done

# Cell models of every Vt, from the platform's RVT models
mapfile -t cells < <(scripts/cell_models.sh $work/cells) || fail "no cell models"
[ ${#cells[@]} -gt 0 ] || fail "no cell models"

# Chain lengths from the stitching report
plusargs=()
while read -r tag index clock length rest; do
  [ "$tag" = chain ] || continue
  plusargs+=("+length_$index=$length")
done < "$chains"
[ ${#plusargs[@]} -eq 16 ] || fail "expected 16 chains in $chains, found ${#plusargs[@]}"

iverilog -g2005 -o $work/flush.vvp -s jdc_scan_flush_tb \
  "${cells[@]}" sim/fakeram_256x128.v sim/fakeram7_64x256.v sim/fakeregfile_64x64.v \
  "$netlist" tb/jdc_scan_flush_tb.v > $work/compile.log 2>&1 || { tail -20 $work/compile.log; fail "compile failed"; }

status=0
timeout 1200 vvp -n $work/flush.vvp "${plusargs[@]}" "${zero[@]}" > $work/flush.log 2>&1 || status=$?
cat $work/flush.log
[ $status -eq 0 ] || fail "simulator stopped with status $status"
[ "$(grep -c '^SCAN FLUSH PASS' $work/flush.log)" -eq 1 ] || fail "no pass line from the bench"
if grep -q 'SCAN FLUSH FAIL' $work/flush.log; then
  fail "see $work/flush.log"
fi
