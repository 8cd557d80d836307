#!/bin/bash
set -u
cd "$(dirname "$0")/.."

out=build/bench/poppy
period_ns=1.176
runs=(
  "+test=workload"
  "+test=backpressure +seed=1"
  "+test=backpressure +seed=2"
  "+test=stall"
  "+test=core_reset"
  "+test=fabric_reset"
  "+test=ahb"
  "+test=single"
  "+test=seam"
  "+test=extremes"
  "+test=commit"
  "+test=apr_slot"
)
if [ $# -gt 0 ]; then
  runs=("+test=$1 ${*:2}")
fi
mkdir -p "$out"

# The kit's clock-gate model is read without its specify block, so the
# run stays zero-delay like the Verilator build.
status=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  log="$out/run.$name.log"
  # shellcheck disable=SC2086
  poppy sim -f tb/files.f --top siso_tb -nospecify --timescale 1ns/1ps \
    --threads 1 --build-threads 4 $run +period_ns=$period_ns > "$log" 2>&1
  code=$?
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)
  trouble=$(grep -m1 -E '^(ERROR|FATAL)|^error:' "$log")
  if [ $code -ne 0 ] || [ "$verdict" != "BENCH PASS" ] || [ -n "$trouble" ]; then
    status=1
    verdict="FAIL (exit $code) ${trouble:-$verdict}"
  fi
  printf '%-28s %s\n' "$name" "$verdict"
done
exit $status
