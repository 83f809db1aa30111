#!/usr/bin/env bash
# usage: tests/run_bench.sh [RUN ...]   (default: every run of the design file)
# BENCH_DESIGN=FILE reads the sources, runs and core period from another design
# file (default design.json), BENCH_CONFIG=FILE adds the runs of the second
# benches in that sign-off configuration, BENCH_RTL=DIR takes the RTL from a
# copy, BENCH_BUILD=DIR builds there, and BENCH_OPTIONS adds Verilator options
# such as +define+NAME=VALUE
set -u
cd "$(dirname "$0")/.."

build=${BENCH_BUILD:-build/bench}
logs=$build/logs
mkdir -p "$logs"
design=${BENCH_DESIGN:-design.json}
if [ ! -f "$design" ]; then
  echo "design file $design not found"
  exit 1
fi

# sources and runs from the design file, else the defaults below
read_design() {
  python3 -c '
import json, sys
design = json.load(open(sys.argv[1]))
key = sys.argv[2]
if key == "files":
    print("\n".join(design["files"]))
elif key == "bench_files":
    print("\n".join(design["bench"]["files"]))
elif key == "period":
    print(design["clocks"][0]["period_ns"])
else:
    print("\n".join(design["bench"]["plusargs"]))
' "$design" "$1" 2>/dev/null
}

rtl_files=$(read_design files)
if [ -z "$rtl_files" ]; then
  rtl_files=$(ls rtl/*_pkg.sv 2>/dev/null; ls rtl/*.sv 2>/dev/null | grep -v '_pkg\.sv$')
fi
if [ -n "${BENCH_RTL:-}" ]; then
  rtl_files=$(echo "$rtl_files" | sed "s|^rtl/|$BENCH_RTL/|")
fi
bench_files=$(read_design bench_files)
if [ -z "$bench_files" ]; then
  bench_files="tb/fakeram7_2048x39.sv tb/dms_tb.sv"
fi

# checks bound inside the design, which the sign-off bench must not hold
bench_files="$bench_files tb/dms_transfer_checks.sv"

# simulation models of kit cells that the RTL instantiates
for model in tb/models/*.sv; do
  [ -e "$model" ] || continue
  echo "$rtl_files $bench_files" | grep -qw "$model" || bench_files="$model $bench_files"
done

plusargs=$(read_design plusargs)
if [ -z "$plusargs" ]; then
  plusargs=$(printf '+test=%s\n' workload gaps frames extremes ring core_reset ring_reset \
    width_change errors stop random)
fi

# A design file holds at most twelve runs, so a grade's further cases stand in its configuration
# as a second bench. The testbench is built once, so such a bench must name the same top and files.
if [ -n "${BENCH_CONFIG:-}" ]; then
  if [ ! -f "$BENCH_CONFIG" ]; then
    echo "configuration $BENCH_CONFIG not found"
    exit 1
  fi
  if ! extra=$(python3 -c '
import json, sys, tomllib

def benches(path):
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    found = []
    names = config.get("include", [])
    for name in [names] if isinstance(names, str) else names:
        found += benches(name)
    return found + config.get("extra_bench", [])

bench = json.load(open(sys.argv[2]))["bench"]
for extra in benches(sys.argv[1]):
    if extra["top"] != bench["top"] or extra["files"] != bench["files"]:
        sys.exit(f"a second bench in {sys.argv[1]} differs from the bench of {sys.argv[2]}")
    print("\n".join(extra["plusargs"]))
' "$BENCH_CONFIG" "$design" 2>&1); then
    echo "$extra"
    echo "no runs read from $BENCH_CONFIG"
    exit 1
  fi
  [ -n "$extra" ] && plusargs=$(printf '%s\n%s' "$plusargs" "$extra")
fi

# named runs are taken from the design's own entries, so that a grade keeps its case folder
if [ $# -gt 0 ]; then
  selected=""
  for run in "$@"; do
    entry=$(echo "$plusargs" | grep -E "^\+test=([^ ]*/)?$run( |\$)" | head -1)
    if [ -z "$entry" ]; then
      echo "no run $run in $design"
      exit 1
    fi
    selected=$(printf '%s\n%s' "$selected" "$entry")
  done
  plusargs=$selected
fi

# the core period of the design's first clock, which the cases were made for
period_ns=$(read_design period)
if ! [[ "$period_ns" =~ ^[0-9]+(\.[0-9]+)?$ ]]; then
  echo "no core period in $design (clocks[0].period_ns)"
  exit 1
fi

if [ -z "$rtl_files" ]; then
  echo "no RTL found under rtl/"
  exit 1
fi

# build
echo "building the testbench in $build"
if ! verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j 4 --threads 1 \
    --top-module dms_tb -Mdir "$build/obj" -o dms_tb ${BENCH_OPTIONS:-} \
    $rtl_files $bench_files > "$logs/build.log" 2>&1; then
  tail -30 "$logs/build.log"
  echo "build failed, see $logs/build.log"
  exit 1
fi

# runs
binary=$(cd "$build/obj" && pwd)/dms_tb
passed=0
failed=0
while IFS= read -r entry; do
  [ -z "$entry" ] && continue
  name=$(echo "$entry" | sed 's/^+//; s/ +/,/g')
  log=$logs/$(echo "$name" | tr / _).log
  run=$(echo "$entry" | sed -n 's/.*+test=\([^ ]*\).*/\1/p')

  # The testbench makes its ring reset check only under +test=ring_reset, so a grade's own
  # ring_reset case is run from a scratch folder whose tests/cases/ring_reset links to it.
  folder=.
  if [ "${run##*/}" = ring_reset ] && [ "$run" != ring_reset ]; then
    folder=$build/ring_reset_link
    rm -rf "$folder"
    mkdir -p "$folder/tests/cases"
    ln -s "$PWD/tests/cases/$run" "$folder/tests/cases/ring_reset"
    entry=$(echo "$entry" | sed "s|+test=$run|+test=ring_reset|")
  fi

  start=$(date +%s%N)
  (cd "$folder" && "$binary" $entry +period_ns=$period_ns) > "$log" 2>&1
  status=$?
  seconds=$(awk -v start="$start" -v stop="$(date +%s%N)" 'BEGIN { print (stop - start) / 1e9 }')
  last=$(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -1)

  # checks that the testbench makes in one run only must have run
  missing=""
  case ${run##*/} in
    workload)
      grep -q '^FIGURE pixels_per_cycle' "$log" && grep -q '^FIGURE latency_cycles' "$log" \
        || missing="workload figures" ;;
    ring_reset)
      grep -q '^ring reset check done' "$log" || missing="ring reset check" ;;
  esac

  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log" && [ -z "$missing" ]; then
    result=pass
    passed=$((passed + 1))
  else
    result=FAIL
    failed=$((failed + 1))
  fi
  printf '%-22s %-5s %7.2f s\n' "$name" "$result" "$seconds"
  [ "$folder" != . ] && echo "    run as ring_reset from $folder"
  if [ "$result" = FAIL ]; then
    grep -E 'MISMATCH|mismatches|missing|holds|Error' "$log" | head -12 | sed 's/^/    /'
    [ -n "$missing" ] && echo "    the log holds no $missing"
  fi
  grep '^FIGURE' "$log" | sed 's/^/    /'
done <<< "$plusargs"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
