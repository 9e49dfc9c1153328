#!/usr/bin/env bash
# Tests of flat_timing.sh on the routed lane (LANE_DIR) and top (TOP_DIR) at the grade that
# INS_GRADE names: the lane passes at the slow corner in func, slew check included, the top's
# crossing report and the stream reset's clear path pass at both corners, its shift insertion
# report passes at the slow corner, and each fault below fails with its own message.
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
if [ -z "${INS_GRADE:-}" ]; then
  echo "FAIL INS_GRADE is not set: name the grade at which the layouts pass"
  exit 1
fi
lane=${LANE_DIR:-build/flow/lane/results}
top=${TOP_DIR:-build/flow/top/results}
sdc_dir=${SDC_DIR:-constraints}
work=$(mktemp -d /tmp/test_flat_timing.XXXXXX)
trap 'rm -rf "$work"' EXIT
status=0
level=lane
corners=slow

run() {
  env FLAT_CORNERS="$corners" FLAT_MODES=func FLAT_OUT="$work/out" LANE_DIR="$lane" TOP_DIR="$top" \
    SDC_DIR="$sdc_dir" FLAT_THREADS=4 FLAT_JOBS=2 "$@" scripts/flat_timing.sh $level >"$work/log" 2>&1
}

. scripts/lib/tests.sh

# lane
if run; then
  echo "ok   routed lane passes: $(grep -m1 'setup' "$work/out/flat_lane.txt" | tr -s ' ')"
else
  echo "FAIL routed lane: $(grep '^FAIL' "$work/log" | head -3)"
  status=1
fi

expect_fail "missing SPEF" "FAIL .*none_slow.spef is missing" LANE_SPEF="$work/none_%s.spef"
expect_fail "no grade" "FAIL INS_GRADE is not set" INS_GRADE=
expect_fail "grade 1300, which the table lacks" "FAIL grade 1300: INS_GRADE 1300 is not a grade" INS_GRADE=1300

head -n 60000 "$lane/6_final.v" >"$work/cut.v"
touch -r "$lane/6_final.v" "$work/cut.v"
expect_fail "truncated netlist" "FAIL lane func at slow: sta stopped" LANE_NETLIST="$work/cut.v"

# The SPEF ends after a whole net, so it reads without an error and most nets have no parasitics.
awk '/^\*D_NET/ { nets++ } nets > 2000 { exit } { print }' "$lane/views_slow.spef" >"$work/cut_slow.spef"
expect_fail "SPEF cut short" "drivers with loads have no parasitics" LANE_SPEF="$work/cut_%s.spef"

# The largest buffers swapped for BUFx2 on the same wires, so their nets slow down past 320 ps.
sed -E 's/\bBUFx12f?_ASAP7_75t_([RL]) /BUFx2_ASAP7_75t_\1 /' "$lane/6_final.v" >"$work/weak.v"
touch -r "$lane/6_final.v" "$work/weak.v"
expect_fail "largest buffers weakened to BUFx2" "FAIL .*slew [0-9.]* ps over the limit of 320.0 ps at " \
  LANE_NETLIST="$work/weak.v"

# one fault a copy of the constraints: fault FILE LINE adds the line at the end of the file
fault() {
  rm -rf "$work/fault"
  cp -r "$sdc_dir" "$work/fault"
  echo "$2" >>"$work/fault/$1"
}

fault ins_grade.tcl 'dict set ins_grade clk_car [expr {[dict get $ins_grade clk_car] - 300}]'
expect_fail "clk_car 300 ps faster in the grade table" "FAIL .*setup slack -" SDC_DIR="$work/fault"

fault ins_lane_func.sdc 'create_clock -name clk_car -period 1500 [get_ports clk_car]'
expect_fail "clk_car period set apart from the grade table" \
  "FAIL .*clk_car has a period of 1500.0 ps in func, not the $INS_GRADE MHz grade's" SDC_DIR="$work/fault"

# The top without its SPEF stops before timing, unless it is a development run, which never passes.
level=top
expect_fail "top without SPEF" "FAIL .*none.spef is missing" TOP_NETLIST="$lane/6_final.v" TOP_SPEF="$work/none.spef"

# crossing report of the top, at both corners as handed over
corners="slow fast"
run
if grep -qx "CROSSINGS PASS" "$work/out/crossings.txt" 2>/dev/null &&
  grep -q "^Crossing report .* at the $INS_GRADE MHz grade" "$work/out/crossings.txt"; then
  echo "ok   top crossing report passes at SS and FF at $INS_GRADE MHz: $(awk '/^Timing basis/ { exit } /^(clk|pclk|rst|presetn|queue)/ { count++ } END { print count }' "$work/out/crossings.txt") classes"
else
  echo "FAIL top crossing report: $(grep -m3 'FAIL .*crossing' "$work/log")"
  status=1
fi

# one fault a copy of the SDC, at the slow corner
corners=slow
fault ins_top_func.sdc 'set_max_delay -ignore_clock_latency 100 -from [get_clocks pclk] -to [get_clocks clk_car]'
expect_fail "pclk to clk_car bound of 100 ps" "FAIL .*crossing pclk>clk_car setup slack -" SDC_DIR="$work/fault"

fault ins_top_func.sdc 'set_false_path -from [get_clocks clk_q] -through [get_pins u_lane0/cfg_*]'
expect_fail "clk_q to clk_car false into u_lane0" "FAIL .*crossing clk_q>clk_car: [0-9]* unconstrained endpoints" \
  SDC_DIR="$work/fault"

fault ins_top_func.sdc 'set_false_path -from [get_cells {u_clkgen.rst_queue_n$_DFF_P_}]'
expect_fail "queue reset release false" "FAIL .*crossing queue_release>clk_car has no path" SDC_DIR="$work/fault"

fault ins_top_func.sdc 'set_multicycle_path 2 -setup -from [get_clocks clk_s] -to [get_clocks clk_car]'
expect_fail "clk_s to clk_car over two cycles" "FAIL .*crossing clk_s>clk_car is not timed at its edge relation" \
  SDC_DIR="$work/fault"

# A bound of 2,000 ps leaves 180 ps after the output budget, under the clear path's delay.
fault ins_top_func.sdc 'set_max_delay -ignore_clock_latency 2000 -from [get_ports rst_q_n] -to [get_ports m_axis_tvalid]'
expect_fail "stream reset clear path bound of 2,000 ps" "FAIL .*stream reset: clear path slack -" SDC_DIR="$work/fault"

# insertion and skew between the domains in shift
run FLAT_MODES=shift
table=$work/out/insertion_shift_slow.txt
if [ "$(tail -1 "$table" 2>/dev/null)" = "INSERTION SHIFT PASS slow" ]; then
  echo "ok   top shift insertion passes at SS: $(grep -m1 '^spread' "$table")"
else
  echo "FAIL top shift insertion at SS: $(grep -m1 'FAIL .*\(insertion\|shift skew\)' "$work/log")"
  status=1
fi

# a limit of 1 ps between domains, which no tree meets
expect_fail "shift skew limit of 1 ps" "FAIL .*shift skew .* over 1 ps at slow" FLAT_MODES=shift \
  FLAT_SHIFT_SKEW_LIMIT=1
exit $status
