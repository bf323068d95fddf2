#!/bin/sh
# ----------------------------------------------------------------
# flat_timing.sh  Flat timing of both levels, every mode and corner
# ----------------------------------------------------------------
# Usage: checks/flat_timing.sh [TOP_DIR PARTITION_DIR]
#          folders as the sign-off command writes them, with layout/final.v
#          and parasitics/CORNER.spef (default build/signoff/linnet_dec and
#          build/signoff/dec_channel)
#        checks/flat_timing.sh --netlists TOP.v PARTITION.v
#          netlists before layout, timed without parasitics
set -u
cd "$(dirname "$0")/.."

WORK=${CHECK_DIR:-build/checks}/flat_timing
rm -rf "$WORK"
mkdir -p "$WORK"

if [ "${1:-}" = "--netlists" ]; then
  [ $# -eq 3 ] || { echo "flat_timing: FAIL, --netlists needs TOP.v and PARTITION.v"; exit 2; }
  TOP_NETLIST=$2
  PARTITION_NETLIST=$3
  TOP_DIR=
  PARTITION_DIR=
else
  TOP_DIR=${1:-build/signoff/linnet_dec}
  PARTITION_DIR=${2:-build/signoff/dec_channel}
  TOP_NETLIST=$TOP_DIR/layout/final.v
  PARTITION_NETLIST=$PARTITION_DIR/layout/final.v
fi
export TOP_NETLIST PARTITION_NETLIST

# ----------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------
# The sign-off command names its parasitics after the corner: maximum RC
# at the slow corner and minimum RC at the fast one.
status=0
passed=0
for mode in func shift; do
  for corner in slow fast; do
    case $corner in
      slow) spef=slow_1p08V_125C.spef ;;
      fast) spef=fast_1p32V_m40C.spef ;;
    esac
    if [ -n "$TOP_DIR" ]; then
      TOP_SPEF=$TOP_DIR/parasitics/$spef
      PARTITION_SPEF=$PARTITION_DIR/parasitics/$spef
      export TOP_SPEF PARTITION_SPEF
    fi
    log=$WORK/$mode.$corner.log
    MODE=$mode CORNER=$corner timeout 1800 \
      sta -no_init -no_splash -threads 3 -exit checks/flat_timing.tcl > "$log" 2>&1
    code=$?
    line=$(grep "^flat_timing $mode $corner: " "$log" | tail -1)
    if [ $code -eq 124 ]; then
      echo "flat_timing $mode $corner: FAIL, time-out after 1800 s ($log)"
      status=1
    elif [ -z "$line" ]; then
      tail -3 "$log"
      echo "flat_timing $mode $corner: FAIL, the session ended without a verdict (exit $code, $log)"
      status=1
    else
      echo "$line"
      case $line in
        *": PASS, "*) [ $code -eq 0 ] && passed=$((passed + 1)) || status=1 ;;
        *)            status=1 ;;
      esac
    fi
  done
done

# Summary
worst() {
  grep -h "^flat_timing " "$WORK"/*.log 2>/dev/null | sed -n "s/.* $1 \(-\{0,1\}[0-9.]*\) ns.*/\1/p" | sort -g | head -1
}
setup=$(worst setup)
hold=$(worst hold)
setup=${setup:+$setup ns}
hold=${hold:+$hold ns}
[ $passed -eq 4 ] || status=1
verdict=$([ $status -eq 0 ] && echo PASS || echo FAIL)
echo "flat_timing: $verdict, $passed of 4 sessions passed, worst setup ${setup:-not measured}, worst hold ${hold:-not measured}"
exit $status
