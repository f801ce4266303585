#!/usr/bin/env bash
# ==============================================================================
#  expect_failure.sh       a check must fail, and for the stated reason
# ==============================================================================

set -uo pipefail

reason=$1
shift
output=$("$@" 2>&1)
status=$?
if [[ $status -eq 0 ]]; then
    printf '%s\n' "$output" | tail -20
    echo "expect_failure: FAIL, the check passed: $*"
    exit 1
fi
if ! grep -qF -- "$reason" <<< "$output"; then
    printf '%s\n' "$output" | tail -20
    echo "expect_failure: FAIL, the check failed without '$reason'"
    exit 1
fi
echo "expect_failure: PASS, the check failed with '$reason'"
