#!/bin/sh
# ----------------------------------------------------------------
# internal.sh  Testbench runs with the internal checks bound
# ----------------------------------------------------------------
# Usage: checks/internal.sh [SOURCE]   RTL of this checkout, or SOURCE/rtl
set -u
cd "$(dirname "$0")/.."

WORK=${CHECK_DIR:-build/checks}/internal
KIT=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
THREADS=4
RUN_TIMEOUT=900
mkdir -p "$WORK"

# ----------------------------------------------------------------
# Build
# ----------------------------------------------------------------
# One Verilator build of the testbench with the checks bound: name, then
# the design's files.
build() {
  name=$1
  shift
  design="$*"

  for file in $design tb/linnet_dec_tb.sv tb/runs.txt checks/internal_checks.sv \
              "$KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
              "$KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
              "$KIT/sg13g2_stdcell/verilog/sg13g2_udp.v" \
              "$KIT/sg13g2_stdcell/verilog/sg13g2_stdcell.v"; do
    if [ ! -f "$file" ]; then
      echo "internal $name: FAIL, missing input $file"
      return 1
    fi
  done

  rm -rf "$WORK/$name"
  mkdir -p "$WORK/$name/logs"
  # shellcheck disable=SC2086
  if ! verilator --binary --timing --assert -j $THREADS -Wno-fatal \
         --Mdir "$WORK/$name/obj" --top-module linnet_dec_tb \
         +define+FUNCTIONAL \
         $design \
         "$KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
         "$KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
         "$KIT/sg13g2_stdcell/verilog/sg13g2_udp.v" \
         -v "$KIT/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
         tb/linnet_dec_tb.sv checks/internal_checks.sv > "$WORK/$name/build.log" 2>&1; then
    grep -m5 '%Error' "$WORK/$name/build.log"
    echo "internal $name: FAIL, Verilator could not build the testbench ($WORK/$name/build.log)"
    return 1
  fi

  # Each binding must have elaborated, or its checks would not run
  for instance in $BOUND; do
    if ! cat "$WORK/$name/obj"/*.h "$WORK/$name/obj"/*.cpp | grep -q "$instance"; then
      echo "internal $name: FAIL, the bound instance $instance is not in the build"
      return 1
    fi
  done
  return 0
}

# ----------------------------------------------------------------
# Runs
# ----------------------------------------------------------------
# Every run of tb/runs.txt, four at a time. A run passes when its last line
# is BENCH PASS and it printed no assertion or bench failure.
run_all() {
  name=$1
  binary=$WORK/$name/obj/Vlinnet_dec_tb
  grep -v '^#' tb/runs.txt | grep -v '^ *$' > "$WORK/$name/runs.list"
  if [ ! -s "$WORK/$name/runs.list" ]; then
    echo "internal $name: FAIL, no runs in tb/runs.txt"
    return 1
  fi

  # shellcheck disable=SC2016
  xargs -P $THREADS -I{} sh -c '
    plusargs="$1"
    run=$(echo "$plusargs" | sed -e "s/^+//" -e "s/ +/,/g")
    # shellcheck disable=SC2086
    timeout '"$RUN_TIMEOUT"' "$2" $plusargs +period_ns=8.51 +verilator+error+limit+100 \
      > "$3/$run.log" 2>&1 < /dev/null
    echo $? > "$3/$run.status"
  ' run {} "$binary" "$WORK/$name/logs" < "$WORK/$name/runs.list"

  status=0
  count=0
  while read -r plusargs; do
    run=$(echo "$plusargs" | sed -e 's/^+//' -e 's/ +/,/g')
    log=$WORK/$name/logs/$run.log
    code=$(cat "$WORK/$name/logs/$run.status" 2>/dev/null || echo none)
    # Verilator's own report lines start with '- ' and follow the verdict
    last=$(grep -v '^- ' "$log" 2>/dev/null | tail -1)
    # The first failure, with a check's own message in place of Verilator's prefix
    failure=$(grep -m1 -e 'INTERNAL FAIL' -e 'Assertion failed' -e '%Error' -e 'BENCH FAIL' "$log" 2>/dev/null |
              sed -e 's/^\(\[[0-9]*\]\) .*\(INTERNAL FAIL\)/\1 \2/' -e 's/u_table_macro_checks\.//' | cut -c1-240)
    labels=$(grep -o 'INTERNAL FAIL [a-z_]*' "$log" 2>/dev/null | sort -u | sed 's/INTERNAL FAIL //' | tr '\n' ' ')
    count=$((count + 1))
    if [ "$code" = 124 ]; then
      verdict="FAIL  time-out after $RUN_TIMEOUT s"
    elif [ -n "$failure" ]; then
      verdict="FAIL  $failure"
    elif [ "$code" != 0 ] || [ "$last" != "BENCH PASS" ]; then
      verdict="FAIL  no BENCH PASS at the end (exit $code)"
    else
      verdict=PASS
    fi
    case $verdict in FAIL*) status=1 ;; esac
    printf 'internal %s %-24s %s\n' "$name" "$run" "$verdict"
    if [ -n "$labels" ]; then
      printf 'internal %s %-24s failed checks: %s\n' "$name" "$run" "$labels"
    fi
  done < "$WORK/$name/runs.list"

  # One line for each check that failed in any run
  cat "$WORK/$name/logs"/*.log 2>/dev/null | grep -o 'INTERNAL FAIL [a-z_]*' | sort -u |
    sed "s/INTERNAL FAIL \(.*\)/internal $name: check \1 failed/"

  if [ $status = 0 ]; then
    echo "internal $name: PASS, $count runs"
  else
    echo "internal $name: FAIL, logs in $WORK/$name/logs"
  fi
  return $status
}

# ----------------------------------------------------------------
# Sources
# ----------------------------------------------------------------
source=${1:-.}
name=rtl
if [ "$source" != . ]; then
  name=rtl-$(basename "$source")
fi
if [ ! -f "$source/rtl/linnet_dec.f" ]; then
  echo "internal $name: FAIL, missing input $source/rtl/linnet_dec.f"
  exit 1
fi

BOUND="u_table_macro_checks u_clock_gate_checks u_idle_select_checks u_reset_value_checks u_flag_reset_checks u_scan_en_checks u_readback_pick_checks u_partition_port_checks"
rtl_files=$(sed -e 's@//.*@@' -e '/^[ \t]*$/d' -e "s@^@$source/@" "$source/rtl/linnet_dec.f")
# shellcheck disable=SC2086
build "$name" $rtl_files && run_all "$name"
