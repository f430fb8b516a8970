#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

RUNS=(workload model random commands events_full core_reset host_reset cmd_reset align straddle ring_full restart command_stream burst_no_eop burst_open_line axil_reset straddle_rate flows_rate open_line_evict reset_phases shape_rate mix_rate late_credit_short late_credit_rate fence_queue reserve_full)
if [ $# -gt 0 ]; then
  RUNS=("$@")
fi

BUILD=${BENCH_BUILD:-build/bench/verilator}
RTL=${BENCH_RTL:-rtl}
TB=${BENCH_TB:-tb}
CASES=${BENCH_CASES:-tests/cases}
# A run that fails for a listed reason (a row bench_RUN in this file) is a known miss and does
# not fail the script, but a listed run that passes does, so that its row is removed.
MISSES=${BENCH_MISSES:-signoff/pending}
CELLS=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
mkdir -p "$BUILD"

# BUILD
# The file list names rtl/ and tb/, so other folders get a copy of the list.
if [ ! -f "$RTL/erx.sv" ]; then
  echo "run_bench: no erx.sv in $RTL" >&2
  exit 2
fi
if [ ! -f "$TB/erx_tb.sv" ] || [ ! -f "$TB/files.f" ]; then
  echo "run_bench: no erx_tb.sv or files.f in $TB" >&2
  exit 2
fi
sed -e "s#^rtl/#$RTL/#" -e "s#^-y rtl\$#-y $RTL#" -e "s#^tb/#$TB/#" -e "s#^-y tb/#-y $TB/#" "$TB/files.f" > "$BUILD/files.f"

CELL_FILES=()
for cell in AO INVBUF SEQ; do
  found=0
  for file in "$CELLS"/asap7sc7p5t_${cell}_RVT_TT_*.v; do
    if [ -f "$file" ]; then
      CELL_FILES+=(-v "$file")
      found=1
    fi
  done
  if [ $found -eq 0 ]; then
    echo "run_bench: kit cell models for $cell not found in $CELLS" >&2
    exit 2
  fi
done
if ! verilator --binary --timing -Wno-fatal -j 4 --top-module erx_tb -f "$BUILD/files.f" "${CELL_FILES[@]}" \
     -Mdir "$BUILD/obj" > "$BUILD/build.log" 2>&1; then
  grep -E '%Error' "$BUILD/build.log" | head -20 >&2
  echo "run_bench: build failed, see $BUILD/build.log" >&2
  exit 2
fi

# RUNS
failed=0
missed=0
total=0
printf '%-16s %-6s %8s  %s\n' run result seconds "last line"
for run in "${RUNS[@]}"; do
  log="$BUILD/$run.log"
  rm -f "$log"
  start=$(date +%s.%N)
  timeout 300 "$BUILD/obj/Verx_tb" "+test=$run" "+cases=$CASES" +period_ns=1 > "$log" 2>&1
  status=$?
  seconds=$(awk -v start="$start" -v end="$(date +%s.%N)" 'BEGIN { printf "%.2f", end - start }')
  total=$(awk -v total="$total" -v seconds="$seconds" 'BEGIN { printf "%.2f", total + seconds }')
  last=$(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -1)
  result=PASS
  listed=0
  grep -q "^bench_$run " "$MISSES" 2>/dev/null && listed=1
  if [ $status -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' "$log"; then
    last=$(grep -m1 'BENCH FAIL' "$log" || echo "$last")
    if [ $listed -eq 1 ]; then
      result=MISS
      missed=$((missed + 1))
    else
      result=FAIL
      failed=$((failed + 1))
    fi
  elif [ $listed -eq 1 ]; then
    result=FAIL
    failed=$((failed + 1))
    last="passes, but $MISSES lists it as a miss"
  fi
  printf '%-16s %-6s %8.2f  %s\n' "$run" "$result" "$seconds" "${last:0:150}"
done
for run in "${RUNS[@]}"; do
  grep -h '^FIGURE' "$BUILD/$run.log"
done
printf 'total %.2f s, %d of %d runs failed, %d listed misses\n' "$total" "$failed" "${#RUNS[@]}" "$missed"
[ $failed -eq 0 ]
