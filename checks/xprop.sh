#!/bin/sh
# ----------------------------------------------------------------
# xprop.sh  Four-state reset check of RTL and netlists
# ----------------------------------------------------------------
# Usage: checks/xprop.sh                      RTL, then both synthesized netlists
#        checks/xprop.sh rtl
#        checks/xprop.sh netlist TOP.v [PARTITION.v]
set -u
cd "$(dirname "$0")/.."

WORK=${CHECK_DIR:-build/checks}/xprop
KIT=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
SRAM_MODELS="$KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v $KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
CELL_MODELS="$KIT/sg13g2_stdcell/verilog/sg13g2_udp.v -l $KIT/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
mkdir -p "$WORK"

# One simulation: name, then the design's files. Prints one summary line.
simulate() {
  name=$1
  shift
  for file in "$@"; do
    case $file in -*) continue ;; esac
    if [ ! -f "$file" ]; then
      echo "xprop $name: FAIL, missing input $file"
      return 1
    fi
  done

  # The bench goes first, so its timescale covers the RTL, which has none.
  # The kit's models draw "sorry" notes on their specify blocks, which
  # zero-delay simulation doesn't use.
  # shellcheck disable=SC2086
  if ! iverilog -g2012 -DFUNCTIONAL -s xprop_tb -o "$WORK/$name.vvp" \
         checks/xprop_tb.sv "$@" $SRAM_MODELS $CELL_MODELS > "$WORK/$name.build.log" 2>&1; then
    grep -v "sorry: ifnone" "$WORK/$name.build.log" | head -5
    echo "xprop $name: FAIL, Icarus could not build the simulation ($WORK/$name.build.log)"
    return 1
  fi

  timeout 900 vvp -n "$WORK/$name.vvp" > "$WORK/$name.log" 2>&1
  status=$?
  verdict=$(grep -E '^XPROP (PASS|FAIL)' "$WORK/$name.log" | tail -1)
  if [ $status -eq 124 ]; then
    echo "xprop $name: FAIL, time-out after 900 s"
    return 1
  fi
  if [ -z "$verdict" ] || [ $status -ne 0 ]; then
    tail -5 "$WORK/$name.log"
    echo "xprop $name: FAIL, the simulation ended without a verdict (exit $status, $WORK/$name.log)"
    return 1
  fi
  grep -v '^XPROP' "$WORK/$name.log" | grep -v 'finish called' | head -10
  case $verdict in
    "XPROP PASS"*) echo "xprop $name: PASS, ${verdict#XPROP PASS }"; return 0 ;;
    *)             echo "xprop $name: FAIL, ${verdict#XPROP FAIL }"; return 1 ;;
  esac
}

# ----------------------------------------------------------------
# Runs
# ----------------------------------------------------------------
rtl_files=$(sed -e 's@//.*@@' -e '/^[ \t]*$/d' rtl/linnet_dec.f)
mode=${1:-all}
status=0

case $mode in
  rtl)
    # shellcheck disable=SC2086
    simulate rtl $rtl_files || status=1
    ;;
  netlist)
    shift
    simulate netlist "$@" || status=1
    ;;
  all)
    # shellcheck disable=SC2086
    simulate rtl $rtl_files || status=1
    simulate synth build/linnet_dec/synth.v build/dec_channel/synth.v || status=1
    ;;
  *)
    echo "xprop: FAIL, unknown mode $mode"
    exit 2
    ;;
esac
exit $status
