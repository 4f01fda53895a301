#!/bin/bash
# Model checks of the credit protocol and the allocator (make model)
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=$root/build/model
mkdir -p "$work"

if ! command -v rumur > /dev/null; then
  echo "model: rumur not found (Debian package rumur)"
  exit 1
fi

status=0

# check NAME MODEL [CONSTANT=VALUE ...]: a copy of MODEL with those constants,
# run with a limit of 300 s; result holds the exit code, 124 for a time-out
check() {
  local name=$1 model=$2
  shift 2
  cp "$root/model/$model.m" "$work/$name.m"
  for setting in "$@"; do
    local constant=${setting%%=*} value=${setting#*=}
    if [ "$(grep -c "^  $constant: " "$work/$name.m")" -ne 1 ]; then
      echo "model $name: FAIL, no constant $constant in $model.m"
      return 1
    fi
    sed -i "s/^  $constant: .*/  $constant: $value;/" "$work/$name.m"
  done

  # Deadlock is checked by each model's liveness property, which is stronger
  # than the checker's own test for a state without successors.
  rumur --quiet --threads 2 --deadlock-detection off --pack-state off \
    --output "$work/$name.c" "$work/$name.m" || { echo "model $name: FAIL, not built"; return 1; }
  cc -std=c11 -O2 -mcx16 -o "$work/$name" "$work/$name.c" -lpthread \
    || { echo "model $name: FAIL, not built"; return 1; }

  result=0
  timeout 300 "$work/$name" > "$work/$name.log" 2>&1 || result=$?
}

states() {
  grep -m1 'states, ' "$work/$1.log" | sed 's/^[[:space:]]*//'
}

# must_pass NAME MODEL [CONSTANT=VALUE ...]
must_pass() {
  local name=$1
  check "$@" || { status=1; return; }
  if [ "$result" -eq 0 ] && grep -q "No error found" "$work/$name.log"; then
    echo "model $name: pass, $(states "$name")"
  elif [ "$result" -eq 124 ]; then
    echo "model $name: FAIL, time-out after 300 s"
    status=1
  else
    echo "model $name: FAIL, see $work/$name.log"
    grep -m3 "failed\|violated\|not hit" "$work/$name.log" || true
    status=1
  fi
}

# must_fail NAME PROPERTY MODEL [CONSTANT=VALUE ...]: the run must stop on
# PROPERTY and nothing else
must_fail() {
  local name=$1 property=$2
  shift 2
  check "$name" "$@" || { status=1; return; }
  if [ "$result" -eq 124 ]; then
    echo "model $name: FAIL, time-out after 300 s where \"$property\" should fail"
    status=1
  elif grep -q "No error found" "$work/$name.log"; then
    echo "model $name: FAIL, no error where \"$property\" should fail"
    status=1
  elif grep -q "^[[:space:]]*1 error(s) found" "$work/$name.log" \
    && grep -q "Assertion failed: .*: $property$\|liveness property \"$property\" violated" \
      "$work/$name.log"; then
    echo "model $name: fails \"$property\" as it should, $(states "$name")"
  else
    echo "model $name: FAIL, another error where \"$property\" should fail"
    grep -m3 "failed\|violated\|not hit" "$work/$name.log" || true
    status=1
  fi
}

must_pass credit credit

# Release 1.1 as built: rule 5 with the token's mask, every setup
must_pass alloc-1.1 alloc RESERVATION=5 WHOLE_WAIT=false MULTICAST_DATA=true DATA_FIRST=false

# Release 2.0: rule 6 with claims, the unicast turn and data flits first, one setup per run
must_pass alloc-2.0-one-tile alloc ONLY_SETUP=1
must_pass alloc-2.0-two-tiles alloc ONLY_SETUP=2
must_pass alloc-2.0-barrier alloc ONLY_SETUP=3

# Each of these must fail on its own property. Rule 5 lets unicasts take a
# waiting token's X VC each time it frees (finding F1). A claimant that holds
# its local output closes a cycle through two tiles. Without the turn, two
# multicast inputs take the X VC in turn while a unicast waits (finding G2).
must_fail alloc-1.1-wait "a waiting multicast loses its X VC too often" \
  alloc RESERVATION=5 DATA_FIRST=false ONLY_SETUP=3
must_fail alloc-claim-holds-local "every waiting head can be granted" \
  alloc CLAIM_HOLDS_LOCAL=true ONLY_SETUP=2
must_fail alloc-no-turn "a unicast waiting for its X VC is passed over too often in all" \
  alloc UNICAST_TURN=false ONLY_SETUP=1

exit $status
