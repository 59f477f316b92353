#!/usr/bin/env bash
# ============================================================================
# steps.sh : run make targets and count the results
# ============================================================================

passed=0
failed=0
failures=()

for step in "$@"; do
    echo "=== $step"
    start=$(date +%s)
    if make --no-print-directory "$step"; then
        passed=$((passed + 1))
        echo "=== $step passed in $(( $(date +%s) - start )) s"
    else
        failed=$((failed + 1))
        failures+=("$step")
        echo "=== $step FAILED in $(( $(date +%s) - start )) s"
    fi
done

[ "$failed" -gt 0 ] && echo "failed steps: ${failures[*]}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
