#!/bin/bash
# ============================================================================
# run.sh  Formal proofs of the RTL
# ============================================================================

set -u

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
BUILD=${BUILD:-$ROOT/build/formal}
ONLY=${*:-first_queue}

mkdir -p "$BUILD"
BUILD=$(cd "$BUILD" && pwd)
failed=0

# A proof passes only when it completes. A counterexample, an undecided
# induction or a time-out fails.
for proof in $ONLY; do
  (cd "$ROOT/tests/formal" && TMPDIR=/tmp timeout 900 sby -f -d "$BUILD/$proof" "$proof.sby") > "$BUILD/$proof.log" 2>&1
  status=$(grep -o "DONE ([A-Z]*" "$BUILD/$proof.log" | tail -1 | sed 's/DONE (//')
  if [ "$status" = PASS ]; then
    echo "pass $proof"
  else
    echo "FAIL $proof: ${status:-no result}, see $BUILD/$proof.log"
    failed=$((failed + 1))
  fi
done

[ "$failed" = 0 ]
