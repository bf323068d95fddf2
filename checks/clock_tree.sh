#!/bin/sh
# ----------------------------------------------------------------
# clock_tree.sh  Clock tree figures and slew of one level
# ----------------------------------------------------------------
# Usage: checks/clock_tree.sh DESIGN [SIGNOFF_DIR]
#          routed layout as the sign-off command writes it, with
#          layout/final.odb and parasitics/CORNER.spef (default build/signoff/DESIGN)
#        checks/clock_tree.sh DESIGN --estimate DATABASE.odb
#          a database before routing, with wires estimated from placement
# EXTRA_SDC names a constraint file read after the mode's own.
set -u
cd "$(dirname "$0")/.."

DESIGN=${1:?design name}
case $DESIGN in
  dec_channel|linnet_dec) ;;
  *) echo "clock_tree: FAIL, unknown design $DESIGN"; exit 2 ;;
esac
if [ "${2:-}" = "--estimate" ]; then
  ODB=${3:?database}
  SIGNOFF_DIR=
else
  SIGNOFF_DIR=${2:-build/signoff/$DESIGN}
  ODB=$SIGNOFF_DIR/layout/final.odb
fi
WORK=${CHECK_DIR:-build/checks}/clock_tree
REPORT=$WORK/$DESIGN.rpt
PARTITION_VIEWS=${PARTITION_VIEWS:-build/dec_channel}
EXTRA_SDC=${EXTRA_SDC:-}
export DESIGN ODB REPORT PARTITION_VIEWS EXTRA_SDC
mkdir -p "$WORK"
rm -f "$REPORT" "$WORK/$DESIGN".*.log

# ----------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------
status=0
passed=0
for mode in func shift; do
  for corner in slow fast; do
    case $corner in
      slow) SPEF=${SIGNOFF_DIR:+$SIGNOFF_DIR/parasitics/slow_1p08V_125C.spef} ;;
      fast) SPEF=${SIGNOFF_DIR:+$SIGNOFF_DIR/parasitics/fast_1p32V_m40C.spef} ;;
    esac
    export SPEF
    log=$WORK/$DESIGN.$mode.$corner.log
    MODE=$mode CORNER=$corner timeout 1800 \
      openroad -no_init -no_splash -threads 3 -exit checks/clock_tree.tcl > "$log" 2>&1
    code=$?
    line=$(grep "^clock_tree $DESIGN $mode $corner: " "$log" | tail -1)
    if [ $code -eq 124 ]; then
      echo "clock_tree $DESIGN $mode $corner: FAIL, time-out after 1800 s ($log)"
      status=1
    elif [ -z "$line" ]; then
      tail -3 "$log"
      echo "clock_tree $DESIGN $mode $corner: FAIL, the session ended without a verdict (exit $code, $log)"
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
[ $passed -eq 4 ] || status=1
verdict=$([ $status -eq 0 ] && echo PASS || echo FAIL)
skew=$(sed -n 's/.* skew *\([-0-9.]*\) ns$/\1/p' "$REPORT" 2>/dev/null | sort -g | tail -1)
over=$(sed -n 's/.* clock tree pins, \([0-9]*\) over .*/\1/p' "$REPORT" 2>/dev/null | awk '{sum += $1} END {print sum + 0}')
echo "clock_tree $DESIGN: $verdict, $passed of 4 sessions passed, $over clock pins over the slew limit, largest skew ${skew:-not measured} ns ($REPORT)"
exit $status
