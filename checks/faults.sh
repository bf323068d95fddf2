#!/bin/sh
# ----------------------------------------------------------------
# faults.sh  Fault patches against the testbench and internal checks
# ----------------------------------------------------------------
# Usage: checks/faults.sh [PATCH ...]   every patch that FAULT_DIR/README lists by default
set -u
cd "$(dirname "$0")/.."
REPO=$(pwd)

FAULT_DIR=${FAULT_DIR:-tests/cases/faults}
case $FAULT_DIR in /*) ;; *) FAULT_DIR=$REPO/$FAULT_DIR ;; esac
WORK=${CHECK_DIR:-build/checks}/faults
case $WORK in /*) ;; *) WORK=$REPO/$WORK ;; esac
JOBS=${FAULT_JOBS:-3}

# ----------------------------------------------------------------
# One case
# ----------------------------------------------------------------
# The patched copy runs its own internal checks, so a patch to the
# testbench or to the checks takes effect too. A run named in the list
# must print BENCH FAIL; a check's label must appear as INTERNAL FAIL.
if [ "${1:-}" = --case ]; then
  patch=$2
  expected=$3
  name=${patch%.patch}
  dir=$WORK/$name
  rm -rf "$dir"
  mkdir -p "$dir/copy"
  cp -a rtl tb checks tests "$dir/copy/"

  if ! (cd "$dir/copy" && patch -s -p1 < "$FAULT_DIR/$patch") > "$dir/patch.log" 2>&1; then
    echo "fault $name: FAIL, the patch does not apply ($dir/patch.log)"
    exit 1
  fi

  CHECK_DIR=$dir "$dir/copy/checks/internal.sh" > "$dir/internal.log" 2>&1
  status=$?
  logs=$dir/internal/rtl/logs

  # A run that could not start is no catch
  if grep -q -e 'could not build' -e 'missing input' -e 'not in the build' -e 'no runs in' "$dir/internal.log" ||
     cat "$logs"/*.log 2>/dev/null | grep -q -e 'not the generator' -e 'case not loaded' -e 'no +test=NAME' \
       -e 'exceeds the testbench' -e 'cases are made for'; then
    echo "fault $name: FAIL, the patched copy did not build or run ($dir/internal.log)"
    exit 1
  fi
  if [ $status = 0 ]; then
    echo "fault $name: FAIL, every run passed on the patched copy"
    exit 1
  fi

  missed=
  for item in $(echo "$expected" | tr ',' ' '); do
    if grep -q "^+test=$item\( \|\$\)" tb/runs.txt; then
      grep -q 'BENCH FAIL' "$logs/test=$item.log" 2>/dev/null || missed="$missed $item"
    else
      cat "$logs"/*.log 2>/dev/null | grep -q "INTERNAL FAIL $item:" || missed="$missed $item"
    fi
  done

  runs=$(grep -c -E '^internal [^ ]+ [^ ]+ +(PASS|FAIL)' "$dir/internal.log")
  failed=$(grep -c -E '^internal [^ ]+ [^ ]+ +FAIL' "$dir/internal.log")
  if [ -n "$missed" ]; then
    echo "fault $name: FAIL, not caught by$missed (runs failed: $failed of $runs, $dir/internal.log)"
    exit 1
  fi
  echo "fault $name: caught by $expected (runs failed: $failed of $runs)"
  exit 0
fi

# ----------------------------------------------------------------
# Cases
# ----------------------------------------------------------------
# The list is the README's table: patch, description and what must catch
# it, in columns two or more spaces apart.
mkdir -p "$WORK"
list=$WORK/cases.txt
if [ ! -f "$FAULT_DIR/README" ]; then
  echo "faults: FAIL, missing input $FAULT_DIR/README"
  exit 1
fi
awk -F '  +' 'NF == 3 && $1 ~ /^[a-z0-9_]+\.patch$/ { gsub(/ /, "", $3); print $1, $3 }' \
  "$FAULT_DIR/README" > "$list.all"

status=0
for file in "$FAULT_DIR"/*.patch; do
  [ -f "$file" ] || continue
  if ! grep -q "^$(basename "$file") " "$list.all"; then
    echo "faults: FAIL, $(basename "$file") has no line in the README's table"
    status=1
  fi
done
while read -r patch expected; do
  if [ ! -f "$FAULT_DIR/$patch" ]; then
    echo "faults: FAIL, the README lists $patch, which is missing"
    status=1
  fi
done < "$list.all"

if [ $# -gt 0 ]; then
  : > "$list"
  for patch in "$@"; do
    if ! grep "^$patch " "$list.all" >> "$list"; then
      echo "faults: FAIL, $patch is not in the README's table"
      status=1
    fi
  done
else
  cp "$list.all" "$list"
fi
count=$(wc -l < "$list")
if [ "$count" = 0 ]; then
  echo "faults: FAIL, no cases"
  exit 1
fi

# ----------------------------------------------------------------
# Runs
# ----------------------------------------------------------------
# Each case builds its own testbench with four threads.
# shellcheck disable=SC2016
xargs -P "$JOBS" -L 1 sh -c '"$0" --case "$2" "$3" > "$1/${2%.patch}.result" 2>&1' \
  "$REPO/checks/faults.sh" "$WORK" < "$list"

caught=0
while read -r patch expected; do
  result=$WORK/${patch%.patch}.result
  if [ -s "$result" ]; then
    cat "$result"
  else
    echo "fault ${patch%.patch}: FAIL, no result"
  fi
  if grep -q ': caught by ' "$result" 2>/dev/null; then
    caught=$((caught + 1))
  else
    status=1
  fi
done < "$list"

if [ $status = 0 ]; then
  echo "faults: PASS, $caught of $count patches caught"
else
  echo "faults: FAIL, $caught of $count patches caught"
fi
exit $status
