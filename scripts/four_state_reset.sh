#!/usr/bin/env bash
# Four-state reset simulation in Icarus: no control output of jdc is unknown after reset.
# Usage: scripts/four_state_reset.sh --rtl [RTL folder]     the RTL (default rtl)
#        scripts/four_state_reset.sh --netlist NETLIST      a gate-level netlist
#   then --patch PATCH   apply PATCH to a copy of the bench in the work folder
#        --work FOLDER   work folder (default build/four_state/rtl or build/four_state/netlist)
#        --design FILE   RTL files and defines of an RTL run (default design.json)
# An unknown condition of an if statement takes the else branch in RTL simulation, which
# can hide a flop that never resets; the gate-level run has no such blind spot.
set -euo pipefail

fail() {
  echo "FOUR-STATE FAIL $*"
  exit 1
}

mode=${1:---rtl}
if [ $# -gt 0 ]; then
  shift
fi
source_path=rtl
if [ $# -gt 0 ] && [[ $1 != --* ]]; then
  source_path=$1
  shift
fi
patch_file=
work=build/four_state/${mode#--}
design=design.json
while [ $# -gt 0 ]; do
  case "$1" in
    --patch)
      [ $# -ge 2 ] || fail "--patch needs a patch file"
      patch_file=$2
      shift 2
      ;;
    --work)
      [ $# -ge 2 ] || fail "--work needs a folder"
      work=$2
      shift 2
      ;;
    --design)
      [ $# -ge 2 ] || fail "--design needs a design file"
      design=$2
      shift 2
      ;;
    *)
      fail "unknown option $1"
      ;;
  esac
done
mkdir -p "$work"

command -v iverilog > /dev/null || fail "iverilog not found"
defines=
case "$mode" in
  --rtl)
    [ -f "$design" ] || fail "missing design file $design"
    files=$(python3 -c 'import json, sys; print(" ".join(f.replace("rtl/", sys.argv[1] + "/", 1) for f in json.load(open(sys.argv[2]))["files"]))' "$source_path" "$design")
    defines=$(python3 -c 'import json, sys; print(" ".join("-D" + name for name in json.load(open(sys.argv[1])).get("defines", [])))' "$design")
    echo "four-state RTL of $design${defines:+ with $defines}"
    cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
    ;;
  --netlist)
    [ -f "$source_path" ] || fail "missing netlist $source_path"
    python3 scripts/netlist_wrapper.py "$source_path" "$work/netlist.v" "$work/wrapper.v" || fail "cannot wrap $source_path"
    files="$work/netlist.v $work/wrapper.v"
    cells=$(scripts/cell_models.sh "$work/cells" | tr '\n' ' ') || fail "no cell models"
    ;;
  *)
    fail "unknown mode $mode"
    ;;
esac

# Patched copy of the bench
# The patch must hold the bench alone and apply exactly (no fuzz), as git apply would,
# so a bench that has moved on under it fails here rather than running half patched.
bench=tb/jdc_reset_xcheck_tb.sv
if [ -n "$patch_file" ]; then
  command -v patch > /dev/null || fail "patch not found"
  [ -f "$patch_file" ] || fail "missing patch $patch_file"
  targets=$(sed -n 's|^+++ \(b/\)\{0,1\}\([^[:space:]]*\).*|\2|p' "$patch_file" | sort -u)
  [ "$targets" = "$bench" ] || fail "$patch_file does not patch $bench alone"
  # patch will not write through a symbolic link in the path, and build/ is one
  patched=$(realpath -m "$work")/jdc_reset_xcheck_tb.sv
  rm -f "$patched"
  patch --force --fuzz=0 --reject-file=- --output="$patched" "$bench" < "$patch_file" > "$work/patch.log" 2>&1 \
    || { cat "$work/patch.log"; rm -f "$patched"; fail "$patch_file does not apply to $bench"; }
  bench=$patched
fi

# The RTL run uses the cell file as shipped; Icarus skips the timing paths it does not support
iverilog -g2012 $defines -o "$work/xcheck.vvp" -s jdc_reset_xcheck_tb "$bench" $files sim/*.v $cells \
  > "$work/compile.log" 2>&1 || { tail -20 "$work/compile.log"; fail "does not compile"; }
timeout 1200 vvp -n "$work/xcheck.vvp" > "$work/run.log" 2>&1 || true
tail -n 12 "$work/run.log"
grep -q "^FOUR-STATE PASS" "$work/run.log" || fail "see $work/run.log"
