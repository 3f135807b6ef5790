#!/usr/bin/env bash
# ----------------------------------------------------------------------
# run_bench.sh  One lockstep run of the locked bench, judged
# ----------------------------------------------------------------------
# Usage: run_bench.sh BINARY LOG SECONDS PLUSARGS...
# Writes LOG and LOG's .result line, and exits 1 unless the bench passed,
# the comparison passed and it compared a nonzero number of cycles.
set -u
binary=$1
log=$2
seconds=$3
shift 3
name=$(echo "$*" | sed 's/ *+period_ns=[^ ]*//; s/^+//; s/ +/,/g')

start=$(date +%s%N)
timeout --kill-after=10 "$seconds" "$binary" "$@" > "$log" 2>&1
status=$?
tenths=$(( ($(date +%s%N) - start) / 100000000 ))
wall="$((tenths / 10)).$((tenths % 10))"

# Verdict
problems=()
[ "$status" -eq 124 ] || [ "$status" -eq 137 ] && problems+=("timed out after $seconds s")
[ "$status" -ne 0 ] && [ "$status" -ne 124 ] && [ "$status" -ne 137 ] && problems+=("exit status $status")
grep -qx "BENCH PASS" "$log" || problems+=("no BENCH PASS")
grep -q "BENCH FAIL" "$log" && problems+=("BENCH FAIL")
grep -qE "%Error|%Fatal|Assertion failed" "$log" && problems+=("error or failed assertion")
grep -q "COMPARE MISMATCH" "$log" && problems+=("$(grep -c 'COMPARE MISMATCH' "$log") mismatches printed")
grep -qx "COMPARE PASS" "$log" || problems+=("no COMPARE PASS")

cycles=$(sed -n 's/^COMPARE cycles core_clk \([0-9]*\) .*/\1/p' "$log")
[ -n "$cycles" ] || cycles=0
[ "$cycles" -gt 0 ] || problems+=("no core cycles compared")
counts=$(sed -n 's/^COMPARE cycles \(.*\), .*/\1/p' "$log")

if [ ${#problems[@]} -eq 0 ]; then
  line=$(printf "PASS  %-12s %6s s  %s" "$name" "$wall" "$counts")
else
  detail=$(IFS=';'; echo "${problems[*]}" | sed 's/;/, /g')
  line=$(printf "FAIL  %-12s %6s s  %s" "$name" "$wall" "$detail")
fi
echo "$line" | tee "$log.result"
[ ${#problems[@]} -eq 0 ]
