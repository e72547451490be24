#!/usr/bin/env bash
# usage: run_bench.sh BENCH LOG_DIR LABEL RUN...
# BENCH_EXPECT, when set, is a line part that every run's log must hold.
set -u

bench="$1"
log_dir="$2"
label="$3"
shift 3

if [ ! -x "$bench" ]; then
  echo "FAIL $label: no bench at $bench"
  exit 1
fi
if [ "$#" -eq 0 ]; then
  echo "FAIL $label: no runs named"
  exit 1
fi

mkdir -p "$log_dir"
passed=0
failed=0

for run in "$@"; do
  log="$log_dir/$run.log"
  timeout 120 "$bench" "+test=$run" +period_ns=1.0 > "$log" 2>&1
  status=$?

  # A run passes on exit 0 with BENCH PASS, no BENCH FAIL and no error from the simulator.
  reason=""
  if [ "$status" -eq 124 ]; then
    reason="time-out after 120 s"
  elif [ "$status" -ne 0 ]; then
    reason="exit $status"
  elif ! grep -q '^BENCH PASS$' "$log"; then
    reason="no BENCH PASS"
  elif grep -q '^BENCH FAIL' "$log"; then
    reason="BENCH FAIL"
  elif grep -q '^%Error' "$log"; then
    reason="simulator error"
  elif [ -n "${BENCH_EXPECT:-}" ] && ! grep -qF "$BENCH_EXPECT" "$log"; then
    reason="no line with '$BENCH_EXPECT'"
  fi

  if [ -z "$reason" ]; then
    passed=$((passed + 1))
    echo "PASS $label $run"
  else
    failed=$((failed + 1))
    first=$(grep -m 1 -E '^(error|%Error|BENCH FAIL)' "$log")
    echo "FAIL $label $run: $reason${first:+: $first}"
  fi
done

echo "$label: $passed passed, $failed failed"
test "$failed" -eq 0
