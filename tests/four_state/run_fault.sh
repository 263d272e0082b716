#!/usr/bin/env bash
# The four-state check must fail on a copy of the tree with a control register left out of reset
set -euo pipefail
root="$(cd "$(dirname "$0")/../.." && pwd)"
cd "$root"

command -v patch >/dev/null || { echo "FAULT CHECK FAIL missing tool: patch"; exit 1; }

mkdir -p build/four_state
copy="$(mktemp -d "$root/build/four_state/fault.XXXXXX")"
tar --exclude=./build --exclude=./.git -cf - . | tar -xf - -C "$copy"
patch -d "$copy" -p1 --batch --forward < tests/four_state/bad_reset.patch

# Only a four-state failure counts. A compile error or a missing tool would prove nothing.
status=0
"$copy/tests/four_state/run.sh" > "$copy/run.log" 2>&1 || status=$?
cat "$copy/run.log"
if [ "$status" -ne 0 ] && grep -q '^FOUR-STATE FAIL .* unknown at ' "$copy/run.log"; then
    echo "FAULT CHECK PASS the four-state check failed on the faulty copy"
    rm -rf "$copy"
    exit 0
fi
echo "FAULT CHECK FAIL the four-state check did not fail on the faulty copy, see $copy"
exit 1
