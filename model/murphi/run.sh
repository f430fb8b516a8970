#!/bin/bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
models=$root/model/murphi
work=$root/build/murphi
threads=${MODEL_THREADS:-4}
time_limit=${MODEL_TIME_LIMIT:-300}
only=("$@")
passed=0
failed=0

for tool in rumur cc timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "model: $tool not found (Debian package rumur for the checker)"
    echo "0 passed, 1 failed"
    exit 1
  fi
done
mkdir -p "$work"

# check NAME MODEL EXPECT [CONSTANT=VALUE ...]
# EXPECT is "pass", or the message that the checker must stop with.
check() {
  local name=$1 model=$2 expect=$3
  shift 3
  if [ ${#only[@]} -gt 0 ] && [[ ! " ${only[*]} " == *" $name "* ]]; then
    return
  fi

  local source=$work/$name.m
  local log=$work/$name.log
  cp "$models/$model.m" "$source"
  for setting in "$@"; do
    local constant=${setting%%=*}
    local value=${setting#*=}
    if ! grep -q -E "^  $constant: " "$source"; then
      report "$name" FAIL "-" "-" "no constant $constant in $model.m"
      return
    fi
    sed -i -E "s/^(  $constant: )[^;]*;/\1$value;/" "$source"
  done

  if ! rumur --threads "$threads" --output "$work/$name.c" "$source" > "$work/$name.rumur.log" 2>&1; then
    report "$name" FAIL "-" "-" "rumur failed, see $work/$name.rumur.log"
    return
  fi
  if ! cc -std=c11 -O2 -mcx16 -o "$work/$name" "$work/$name.c" -lpthread > "$work/$name.cc.log" 2>&1; then
    report "$name" FAIL "-" "-" "compile failed, see $work/$name.cc.log"
    return
  fi

  local start=$SECONDS
  timeout "$time_limit" "$work/$name" > "$log" 2>&1
  local status=$?
  local seconds=$((SECONDS - start))
  local states
  states=$(sed -n -E 's/^[[:space:]]*([0-9]+) states, [0-9]+ rules fired.*/\1/p' "$log" | tail -n 1)
  [ -n "$states" ] || states="-"

  if [ "$status" -eq 124 ]; then
    report "$name" FAIL "$states" "$seconds" "no result within $time_limit s"
  elif [ "$states" = "-" ]; then
    report "$name" FAIL "$states" "$seconds" "no state count in $log (exit $status)"
  elif [ "$expect" = pass ]; then
    if [ "$status" -eq 0 ] && grep -q "No error found" "$log"; then
      report "$name" PASS "$states" "$seconds" "no error"
    else
      report "$name" FAIL "$states" "$seconds" "$(first_error "$log")"
    fi
  elif [ "$status" -ne 0 ] && grep -q -F "$expect" "$log"; then
    report "$name" PASS "$states" "$seconds" "stops as expected: $expect"
  else
    report "$name" FAIL "$states" "$seconds" "expected \"$expect\", got: $(first_error "$log")"
  fi
}

first_error() {
  local line
  line=$(grep -v -E '^[[:space:]]*thread [0-9]+:' "$1" \
    | grep -m 1 -E 'Assertion failed|Invariant .*failed|violated|deadlock|read of undefined|not hit' \
    | sed -E 's/^[[:space:]]+//')
  echo "${line:-no error line in $1}"
}

report() {
  local name=$1 result=$2 states=$3 seconds=$4 note=$5
  printf '%-34s %-4s %11s states %5s s  %s\n' "$name" "$result" "$states" "$seconds" "$note"
  if [ "$result" = PASS ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
}

# MODELS AS DESIGNED
check protocol                    flow_protocol pass
check protocol_restarts           flow_protocol pass TEARDOWN=false
check protocol_two_flows          flow_protocol pass FLOW_COUNT=2 TEARDOWN=false SEQ_COUNT=3 \
                                  DIRECT_DEPTH=1 CHECK_LIVENESS=false
check pipeline                    flow_pipeline pass

# EACH DESIGN CHOICE TURNED OFF
check protocol_no_fence           flow_protocol "direct write to a page software no longer maps" \
                                  FENCE_WAITS=false
check protocol_restart_keeps_flow flow_protocol "first packet of a new generation fails the flow check" \
                                  RESTART_WRITES_FLOW=false
check protocol_restart_reason_1   flow_protocol "every flow can still place a packet directly\" violated" \
                                  TEARDOWN=false RESTART_ON_ANY_FAILURE=false
check pipeline_update_cleared     flow_pipeline "lost update: stale flow state at CHECK" \
                                  UPDATE_HOLDS=false
check pipeline_credits_returned   flow_pipeline "flow command waits too long for a read slot" \
                                  HOLD_CREDITS=false
check pipeline_no_slot_wait       flow_pipeline "read and write-back in one cycle" \
                                  WAIT_FOR_SLOT=false

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
