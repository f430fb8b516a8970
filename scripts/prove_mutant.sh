#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

if [ $# -lt 2 ] || [ $# -gt 3 ]; then
  echo "usage: prove_mutant.sh MUTANT.json FOLDER [SOURCE]" >&2
  exit 2
fi
MUTANT=$1
FOLDER=$2
# SOURCE holds rtl/ and tb/formal/: this checkout (release 1.0) or the release 1.1 copy.
SOURCE=${3:-.}
RTL=(erx_pkg erx_clock_mux erx_clock_gate erx_reset_sync erx_clock_reset erx_axil_slave erx_registers)

# INPUTS
rm -rf "$FOLDER" && mkdir -p "$FOLDER"
for name in "${RTL[@]}"; do
  cp "$SOURCE/rtl/$name.sv" "$FOLDER/" || exit 2
done
for name in asap7_cells.sv write_error_miter.sv write_error.sby; do
  cp "$SOURCE/tb/formal/$name" "$FOLDER/" || exit 2
done
if ! python3 scripts/plant_mutant.py --source "$SOURCE" "$MUTANT" "$FOLDER/erx_registers_mutant.sv"; then
  echo "mutant proof: $MUTANT: ERROR, the mutant could not be planted"
  exit 1
fi

# PROOF
start=$(date +%s)
(cd "$FOLDER" && sby -f write_error.sby > sby.log 2>&1)
seconds=$(( $(date +%s) - start ))
status=$(awk '{ print $1; exit }' "$FOLDER/write_error/status" 2>/dev/null)
case "$status" in
  PASS)
    echo "mutant proof: $MUTANT: PROVED equivalent in $seconds s ($FOLDER/sby.log)"
    exit 0 ;;
  FAIL)
    echo "mutant proof: $MUTANT: NOT EQUIVALENT, counterexample in $FOLDER/write_error/engine_0 ($seconds s)" ;;
  *)
    echo "mutant proof: $MUTANT: UNDECIDED (${status:-no status}) after $seconds s, see $FOLDER/sby.log" ;;
esac
exit 1
