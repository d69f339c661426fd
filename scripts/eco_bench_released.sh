#!/usr/bin/env bash
# Runs each release 1.1 case of the patched testbench alone on an RTL that
# lacks the change, and passes only if every case fails there in its own run.
set -u

src="$1"
rtl="$2"
build="$3"
shift 3

if [ ! -x "$src/tb/run_bench.sh" ]; then
  echo "eco_bench_released: no patched testbench in $src" >&2
  exit 2
fi

status=0
run=""
for word in "$@"; do
  case "$word" in
    run=*) run="${word#run=}"; continue ;;
  esac
  log="$build/$word.txt"
  BENCH_RTL="$rtl" BENCH_BUILD="$build/bench" BENCH_PLUSARGS="+case=$word" \
    "$src/tb/run_bench.sh" "test=$run,seed" > "$log" 2>&1
  result=$?
  bench_log="$build/bench/$(grep -m1 -o "test=$run,seed=[0-9]*" "$log").log"
  if ! grep -q "^case $word from cycle" "$bench_log" 2>/dev/null; then
    printf '%-14s NOT RUN (no case line in %s)\n' "$word" "$bench_log"
    status=1
  elif grep -q "unknown case" "$bench_log"; then
    printf '%-14s NOT RUN (unknown case)\n' "$word"
    status=1
  elif [ $result -eq 0 ]; then
    printf '%-14s passes, expected to fail\n' "$word"
    status=1
  else
    printf '%-14s fails: %s\n' "$word" "$(grep -m1 -E 'MISMATCH|%Error|watchdog' "$bench_log" | cut -c1-110)"
  fi
done
exit $status
