#!/bin/sh
# Build the testbench and run every run of it
#
# Usage: tests/run_bench.sh [RUN ...]   (BENCH_TOOL=verilator builds as sign-off does,
# BENCH_PLUSARGS adds plusargs to every run, such as a random start state)

set -u
cd "$(dirname "$0")/.."
ROOT=$(pwd)
LOGS="${BENCH_LOGS:-$ROOT/build/tb/logs}"
EXTRA="${BENCH_PLUSARGS:-}"
mkdir -p "$LOGS"
rm -f "$LOGS/verdicts"

# the runs, one line of plusargs each
RUNS="+test=workload
+test=mbist
+test=resets +verilator+rand+reset+2 +verilator+seed+7
+test=delays
+test=circuits
+test=bringup
+test=outage
+test=lengths
+test=runts
+test=registers
+test=mbist_fail +sram_stuck=141202
+test=register_port"

echo "building the testbench"
if ! make -s -f tools/bench.mk bench-build; then
    echo "build failed"
    echo "0 passed, 1 failed"
    exit 1
fi

passed=0
failed=0
total_start=$(date +%s.%N)
echo "$RUNS" | while IFS= read -r plusargs; do
    name=$(echo "$plusargs" | sed 's/^+test=\([a-z_]*\).*/\1/')
    if [ $# -gt 0 ]; then
        case " $* " in *" $name "*) ;; *) continue ;; esac
    fi
    start=$(date +%s.%N)
    make -s -f tools/bench.mk bench-one PLUSARGS="$plusargs $EXTRA" > "$LOGS/$name.log" 2>&1
    end=$(date +%s.%N)
    seconds=$(echo "$end - $start" | bc)
    last=$(grep -v '^- ' "$LOGS/$name.log" | grep -v '^make' | tail -1)
    if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$LOGS/$name.log"; then
        verdict=PASS
    else
        verdict=FAIL
    fi
    figures=$(grep '^FIGURE' "$LOGS/$name.log" | tr '\n' ' ')
    errors=$(grep -c '^ERROR' "$LOGS/$name.log")
    printf '%-13s %s %6.1f s  %4d errors  %s\n' "$name" "$verdict" "$seconds" "$errors" "$figures"
    echo "$verdict" >> "$LOGS/verdicts"
done

passed=$(grep -c PASS "$LOGS/verdicts" 2>/dev/null || true)
failed=$(grep -c FAIL "$LOGS/verdicts" 2>/dev/null || true)
rm -f "$LOGS/verdicts"
total_end=$(date +%s.%N)
printf 'runs took %.1f s\n' "$(echo "$total_end - $total_start" | bc)"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
