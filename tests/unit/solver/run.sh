#!/usr/bin/env bash
# Run the FMA and solver unit testbenches and count the results.
set -u
cd "$(dirname "$0")/../../.."

summary=build/solver/summary.txt
rm -f "$summary"
make -f tools/unit_solver.mk unit-solver
status=$?

if [ ! -s "$summary" ]; then
  echo "0 passed, 1 failed"
  exit 1
fi
passed=$(grep -c ' pass$' "$summary")
failed=$(grep -c ' fail$' "$summary")
if [ "$status" -ne 0 ] && [ "$failed" -eq 0 ]; then
  failed=1
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
