#!/usr/bin/env bash
# usage: tests/mutant.sh [--expect TEXT] PATCH [RUN...]
# Applies PATCH to a copy of rtl/ and runs the bench on the copy. Passes only when some run fails,
# and with --expect only when a failing run prints TEXT.
set -euo pipefail

cd "$(dirname "$0")/.."

expect=
if [ "${1:-}" = "--expect" ]; then
    expect=$2
    shift 2
fi
patch=${1:?usage: tests/mutant.sh [--expect TEXT] PATCH [RUN...]}
shift
[ -f "$patch" ] || { echo "mutant: missing $patch" >&2; exit 1; }

name=$(basename "$patch" .patch)
out=${TESTS_BUILD:-build/tests}/mutants/$name
rm -rf "$out"
mkdir -p "$out"
cp -r rtl "$out/rtl"
patch -s -d "$out" -p1 < "$patch" || { echo "mutant: $patch does not apply to rtl/" >&2; exit 1; }
if cmp -s <(cat rtl/*.v) <(cat "$out"/rtl/*.v); then
    echo "mutant: $patch changes nothing" >&2
    exit 1
fi

if tests/bench.sh --rtl "$out/rtl" --out "$out/bench" "$@"; then
    echo "MUTANT SURVIVED $name"
    exit 1
fi
if [ -n "$expect" ] && ! grep -qF -- "$expect" "$out"/bench/*.log; then
    echo "MUTANT CAUGHT $name, but no run printed: $expect"
    exit 1
fi
echo "MUTANT CAUGHT $name"
