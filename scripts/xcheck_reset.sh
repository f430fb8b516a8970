#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."
PLUSARGS=("$@")

# The four-state simulator is named by the tool settings in tools/, and takes
# a file list (-f), a top (--top) and plusargs.
if [ -z "${FOUR_STATE_SIM:-}" ]; then
  echo "xcheck_reset: FAIL, FOUR_STATE_SIM is not set (see tools/)" >&2
  exit 2
fi

# XCHECK_SOURCE holds rtl/ and tb/: this checkout (release 1.0) or the release 1.1 copy.
SOURCE=${XCHECK_SOURCE:-.}
if [ ! -f "$SOURCE/tb/xcheck.f" ]; then
  echo "xcheck_reset: FAIL, no $SOURCE/tb/xcheck.f" >&2
  exit 2
fi
LOG_DIR=$PWD/${XCHECK_LOG_DIR:-build/bench/xcheck}
CELLS=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
mkdir -p "$LOG_DIR"
CELL_FILES=()
for cell in AO INVBUF SEQ; do
  set -- "$CELLS"/asap7sc7p5t_${cell}_RVT_TT_*.v
  if [ ! -f "$1" ]; then
    echo "xcheck_reset: FAIL, kit cell models for $cell not found in $CELLS" >&2
    exit 2
  fi
  CELL_FILES+=(-v "$1")
done

log=$LOG_DIR/xcheck.log
(cd "$SOURCE" && timeout 600 $FOUR_STATE_SIM -f tb/xcheck.f "${CELL_FILES[@]}" --top erx_xcheck_tb +period_ns=1 "${PLUSARGS[@]}") > "$log" 2>&1
status=$?
last=$(grep -E '^XCHECK (PASS|FAIL)' "$log" | tail -1)
if [ $status -ne 0 ] || [ "$last" != "XCHECK PASS" ]; then
  echo "xcheck_reset: FAIL (exit $status) ${last:-no verdict}, see $log" >&2
  exit 1
fi
grep -E '^xcheck:' "$log"
echo "xcheck_reset: PASS"
