#!/usr/bin/env bash
set -u

jobs=4
period_ns=1.0
run_timeout=300

# bench of one source copy, built by its own run_bench.sh, which also runs its listed runs of NAME
build_bench() {
  local src="$1" build="$2" name="$3"
  if [ ! -x "$src/tb/run_bench.sh" ]; then
    echo "b4_bench: no testbench in $src" >&2
    return 2
  fi
  mkdir -p "$build"
  BENCH_BUILD="$build" "$src/tb/run_bench.sh" "$name" > "$build/run_bench.txt" 2>&1
  if [ ! -x "$build/obj/nhu_tb" ]; then
    tail -n 20 "$build/run_bench.txt" >&2
    echo "b4_bench: the bench of $src was not built" >&2
    return 1
  fi
}

figure_of() {
  local log="$1" name="$2"
  if [ "$(grep -v '^- ' "$log" 2> /dev/null | tail -n 1)" != "BENCH PASS" ] || grep -q 'BENCH FAIL' "$log"; then
    return 1
  fi
  grep -m 1 "^FIGURE $name " "$log" | cut -d' ' -f3
}

random_traffic() {
  local out="$1" derivative="$2" b1="$3"
  shift 3
  local seeds=("$@")
  if [ ${#seeds[@]} -lt 5 ]; then
    echo "b4_bench: at least five seeds, got ${#seeds[@]}" >&2
    return 2
  fi

  # both benches, built side by side with two threads each
  rm -f "$out"/*/test=random,seed=*.log
  build_bench "$derivative" "$out/b4" test=random &
  local first=$!
  build_bench "$b1" "$out/b1" test=random &
  local second=$!
  wait $first || return 1
  wait $second || return 1

  # every seed on both products, four runs at a time
  local product seed log
  for product in b4 b1; do
    for seed in "${seeds[@]}"; do
      log="$out/$product/test=random,seed=$seed.log"
      [ -f "$log" ] && continue
      while [ "$(jobs -r | wc -l)" -ge $jobs ]; do
        wait -n
      done
      (cd "$([ $product = b4 ] && echo "$derivative" || echo "$b1")" &&
        timeout $run_timeout "$out/$product/obj/nhu_tb" +test=random +seed="$seed" +period_ns=$period_ns > "$log" 2>&1) &
    done
  done
  wait

  local status=0 value window row
  : > "$out/figures.txt"
  for seed in "${seeds[@]}"; do
    row="$seed"
    for product in b1 b4; do
      log="$out/$product/test=random,seed=$seed.log"
      if value=$(figure_of "$log" random_lookups_per_cycle) && [ -n "$value" ] &&
        window=$(figure_of "$log" random_window_cycles) && [ -n "$window" ]; then
        row="$row $value $window"
      else
        row="$row missing missing"
        status=1
      fi
    done
    echo "$row" >> "$out/figures.txt"
  done

  # mean, range and gain, with the derivative at least 10% above revision B1 and the spread between seeds below the
  # difference of the means
  awk -v complete=$status '
    BEGIN { printf "%-6s %-12s %-12s\n", "seed", "revision B1", "four banks" }
    {
      printf "%-6s %-12s %-12s\n", $1, $2, $4
      n++
      s1 += $2; s4 += $4
      if (n == 1 || $2 < min1) min1 = $2
      if (n == 1 || $2 > max1) max1 = $2
      if (n == 1 || $4 < min4) min4 = $4
      if (n == 1 || $4 > max4) max4 = $4
      if (n == 1) window = $3
      if ($3 != window || $5 != window) differ = 1
    }
    END {
      if (complete != 0) { print "b4_bench: FAIL, a run failed or printed no figure"; exit 1 }
      if (differ != 0) { print "b4_bench: FAIL, the runs measured over different windows"; exit 1 }
      m1 = s1 / n; m4 = s4 / n; gain = m4 / m1 - 1
      spread = (max1 - min1 > max4 - min4) ? max1 - min1 : max4 - min4
      printf "%-6s %-12.3f %-12.3f\n", "mean", m1, m4
      printf "%-6s %-12.3f %-12.3f\n", "min", min1, min4
      printf "%-6s %-12.3f %-12.3f\n", "max", max1, max4
      printf "%-6s %-12.3f %-12.3f\n", "spread", max1 - min1, max4 - min4
      printf "gain %.1f%% (%.3f lookups per cycle) over %d seeds, each a window of %d cycles\n", 100 * gain, m4 - m1, n, window
      if (gain < 0.10) { print "b4_bench: FAIL, the gain is below 10%"; exit 1 }
      if (spread >= m4 - m1) { print "b4_bench: FAIL, the spread between seeds is not below the gain"; exit 1 }
      print "b4_bench: PASS"
    }' "$out/figures.txt" | tee "$out/random.txt"
  return "${PIPESTATUS[0]}"
}

# Access rate of every macro over the window that the workload's FIGURE lines
# mark, the one that sign-off times power over. The listing must hold all 96
# partition macros and both staging buffers, each accessed in that window and
# counted over exactly it, with batch writes among them, and no 128x64 may be
# enabled in more than half the cycles.
macro_access() {
  local out="$1" src="$2"
  rm -f "$out/bench/test=workload,seed=1.log"
  build_bench "$src" "$out/bench" test=workload || return 1
  local log="$out/bench/test=workload,seed=1.log"
  if [ "$(grep -v '^- ' "$log" | tail -n 1)" != "BENCH PASS" ]; then
    grep -m 5 -E 'MISMATCH|%Error|watchdog' "$log"
    echo "b4_bench: FAIL, the workload run failed"
    return 1
  fi
  local start end
  start=$(grep -m 1 '^FIGURE window_start_ns ' "$log" | cut -d' ' -f3)
  end=$(grep -m 1 '^FIGURE window_end_ns ' "$log" | cut -d' ' -f3)
  if [ -z "$start" ] || [ -z "$end" ]; then
    echo "b4_bench: FAIL, the workload run marked no window"
    return 1
  fi
  {
    echo "macro instance enabled written cycles rate start_ns end_ns"
    grep '^ACCESS ' "$log" | cut -d' ' -f2- | sort -k2
  } > "$out/macro_access.txt"
  echo "listing in $out/macro_access.txt"
  awk -v start="$start" -v end="$end" 'NR > 1 {
      count[$1]++
      enabled += $3
      if (NR == 2) cycles = $5
      if ($7 != start || $8 != end) { printf "%s: counted from %s to %s ns, the window is %s to %s ns\n", $2, $7, $8, start, end; bad = 1 }
      if ($5 != cycles) { printf "%s: %d cycles, %d for the first macro\n", $2, $5, cycles; bad = 1 }
      if ($3 == 0) { printf "%s %s: never accessed in the window\n", $1, $2; bad = 1 }
      if ($1 == "fakeram7_128x64") written += $4
      if (!($1 in top) || $6 > top[$1]) { top[$1] = $6; where[$1] = $2 }
      if ($1 == "fakeram7_128x64" && 2 * $3 > $5) { printf "%s %s: enabled in %d of %d cycles\n", $1, $2, $3, $5; bad = 1 }
    }
    END {
      printf "window %s to %s ns, %d cycles\n", start, end, cycles
      for (type in top) printf "%-16s %3d macros, highest rate %.4f (%s)\n", type, count[type], top[type], where[type]
      if (cycles > 0) printf "macro accesses per cycle %.3f (%d in the window)\n", enabled / cycles, enabled
      if (count["fakeram7_128x64"] != 96 || count["fakeram_256x128"] != 2 || NR - 1 != 98) {
        printf "listing incomplete: %d lines, %d fakeram7_128x64, %d fakeram_256x128\n", NR - 1, count["fakeram7_128x64"], count["fakeram_256x128"]
        bad = 1
      }
      if (cycles == 0) { print "no cycle in the window"; bad = 1 }
      if (written == 0) { print "no batch wrote a partition macro in the window"; bad = 1 }
      if (bad) { print "b4_bench: FAIL"; exit 1 }
      print "b4_bench: PASS"
    }' "$out/macro_access.txt"
}

case "${1:-}" in
  random)
    [ $# -ge 4 ] || { echo "usage: $0 random OUT DERIVATIVE_SOURCES B1_SOURCES SEED..." >&2; exit 2; }
    mkdir -p "$2"
    random_traffic "${@:2}"
    ;;
  access)
    [ $# -eq 3 ] || { echo "usage: $0 access OUT SOURCES" >&2; exit 2; }
    mkdir -p "$2"
    macro_access "$2" "$3"
    ;;
  *)
    echo "usage: $0 random|access ..." >&2
    exit 2
    ;;
esac
