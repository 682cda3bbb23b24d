#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

four_state=0
if [ "${1:-}" = "--four-state" ]; then
  four_state=1
  shift
fi

build=build/bench
mkdir -p "$build/logs"

# RUNS AND CLOCK
# The runs and the clock period are those that sign-off uses.
mapfile -t runs < <(python3 - "$@" <<'PY'
import json, sys
design = json.load(open("designs/bier_frr.json"))
wanted = set(sys.argv[1:])
for plusargs in design["bench"]["plusargs"]:
    test = plusargs.split()[0].removeprefix("+test=")
    if not wanted or test in wanted:
        print(plusargs)
PY
)
period=$(python3 -c 'import json; print(json.load(open("designs/bier_frr.json"))["clocks"][0]["period_ns"])')
if [ ${#runs[@]} -eq 0 ]; then
  echo "no run selected"
  exit 1
fi

# BUILD
if [ $four_state -eq 0 ]; then
  verilator --binary --timing -j 4 -Wno-fatal --top-module bier_frr_tb \
    -f tb/bier_frr.f -Mdir "$build/verilator" -o bier_frr_tb > "$build/logs/build.log" 2>&1
  if [ $? -ne 0 ]; then
    tail -n 20 "$build/logs/build.log"
    echo "0 passed, ${#runs[@]} failed"
    exit 1
  fi
fi

# RUN
passed=0
failed=0
for plusargs in "${runs[@]}"; do
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  start=$EPOCHREALTIME
  if [ $four_state -eq 1 ]; then
    log="$build/logs/$name.four_state.log"
    tools/simulate.sh "$build/four_state" tb/bier_frr.f bier_frr_tb $plusargs +period_ns=$period > "$log" 2>&1
  else
    log="$build/logs/$name.log"
    "$build/verilator/bier_frr_tb" +verilator+quiet $plusargs +period_ns=$period > "$log" 2>&1
  fi
  status=$?
  seconds=$(awk -v a="$start" -v b="$EPOCHREALTIME" 'BEGIN { printf "%.2f", b - a }')
  last=$(grep -v '^[[:space:]]*$' "$log" | tail -n 1)
  cycles=$(sed -n 's/^FIGURE cycles //p' "$log")
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    passed=$((passed + 1))
    printf 'PASS  %-22s %8s cycles %7s s\n' "$name" "${cycles:-?}" "$seconds"
  else
    failed=$((failed + 1))
    reason=$(grep -m 1 'BENCH FAIL' "$log" || echo "exit $status, last line: $last")
    printf 'FAIL  %-22s %7s s  %s\n' "$name" "$seconds" "$reason"
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
