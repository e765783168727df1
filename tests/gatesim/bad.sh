#!/usr/bin/env bash
# Runs each check on a damaged netlist and passes only when every one fails
set -u
cd "$(dirname "$0")/../.."

out=build/gatesim/bad
mkdir -p "$out"
status=0

for case in "$@"; do
    read -r check level damage <<<"${case//:/ }"
    log="$out/${check}_${level}_${damage}.log"
    if python3 tests/gatesim/gatesim.py "$check" "$level" --break "$damage" >"$log" 2>&1; then
        echo "FAIL $check $level --break $damage passed on a damaged netlist"
        status=1
        continue
    fi

    # A missing tool or file fails before the damage is made, and must not
    # count as the expected failure.
    damage_line=$(grep -m1 '^damage:' "$log")
    verdict=$(grep -m1 -E '^(SCAN FAIL|XPROP FAIL|FAIL .*: chain .*)$' "$log")
    if [ -n "$damage_line" ] && [ -n "$verdict" ]; then
        echo "PASS $check $level --break $damage: ${damage_line#damage: }; $verdict"
    else
        echo "FAIL $check $level --break $damage failed for another reason, see $log"
        tail -n 3 "$log" | sed 's/^/    /'
        status=1
    fi
done

exit $status
