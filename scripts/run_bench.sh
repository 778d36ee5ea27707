#!/usr/bin/env bash
# Runs the testbench once for each line of the run list and counts the passes.
set -u
binary=$1
runs=$2
out=$3
passed=0
failed=0
number=0

while read -r plusargs; do
  [ -z "$plusargs" ] && continue
  number=$((number + 1))
  log="$out/run$number.log"
  timeout 120 "$binary" $plusargs +period_ns=1.111 >"$log" 2>&1
  status=$?
  # Verilator closes with its own report lines, which start with "- "
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    passed=$((passed + 1))
    echo "pass  $plusargs"
  else
    failed=$((failed + 1))
    echo "FAIL  $plusargs (exit $status, last line: $last)"
  fi
  grep "^FIGURE" "$log" || true
done <"$runs"

if [ $number -eq 0 ]; then
  echo "no runs listed in $runs"
  exit 1
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
