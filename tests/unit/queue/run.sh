#!/bin/sh
# Builds the queue unit bench with Verilator and runs every scenario
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${QUEUE_BUILD:-$root/build/rtl_queue/unit}
mkdir -p "$out"
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
    --top-module queue_tb -Mdir "$out/obj" -o queue_tb \
    "$root/rtl/fakeregfile_128x64.v" "$root/rtl/ins_sram_2c.v" \
    "$root/rtl/ins_queue_wr.v" "$root/rtl/ins_arbiter.v" \
    "$root/tests/unit/queue/queue_tb.sv" > "$out/build.log" 2>&1 || { cat "$out/build.log"; exit 1; }
status=0
for test in workload stall40 pairs singles pair02 restart; do
    "$out/obj/queue_tb" +test=$test "$@" > "$out/$test.log" 2>&1 || true
    if grep "BENCH" "$out/$test.log" | tail -n 1 | grep -q "^BENCH PASS"; then
        echo "PASS $test"
    else
        echo "FAIL $test"
        status=1
    fi
    grep -E "FIGURE|dropped|latency|clk_car cycles|BENCH FAIL|Assert" "$out/$test.log" | head -n 12
done
exit $status
