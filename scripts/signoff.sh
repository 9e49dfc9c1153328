#!/usr/bin/env bash
# Sign-off of both levels on the routed layouts: the signoff command at each level and the
# project's own checks. Every step runs; the script fails if any step fails.
set -u
cd "$(dirname "$0")/.."
out=${SIGNOFF_RUN_OUT:-build/signoff_run}
rm -rf "$out"
mkdir -p "$out"
tail_lines=3
. scripts/lib/steps.sh
threads=${SIGNOFF_THREADS:-6}
# Release 1.2 is the ECO on release 1.1's layouts; its floorplan is release 1.1's.
lane=${SIGNOFF_LANE:-build/flow/lane_eco/results}
top=${SIGNOFF_TOP:-build/flow/top_eco/results}
floorplan=${SIGNOFF_FLOORPLAN:-build/release-1.1/src/build/flow/top/results/2_floorplan.odb}

# signoff exits 0 on OPEN as well, but only SIGNOFF PASS signs a level off.
signoff_level() {
  signoff run "signoff/$1.toml" --out "build/signoff/$1" -j "$threads"
  local status=$?
  [ "$status" = 0 ] && tail -n 1 "$out/$1.log" | grep -q "^SIGNOFF PASS"
}

# bump feed points regenerated from the floorplan must match the committed file
bumps() {
  BUMP_DB=$floorplan BUMP_OUT=$out/bumps.toml openroad -exit -no_init scripts/bumps.tcl &&
    diff "$out/bumps.toml" signoff/ins_top.power.toml && echo "BUMPS PASS"
}

step bumps bumps
step ins_lane signoff_level ins_lane
step ins_top signoff_level ins_top

# flat timing of both modes at SS and FF, with the crossing report ($out/sta/crossings.txt) and
# the insertion and skew of the func sessions
step flat_timing env FLAT_OUT="$out/sta" TOP_DIR=$top LANE_DIR=$lane scripts/flat_timing.sh top
step layout_lane env LAYOUT_LEVEL=lane LAYOUT_DB=$lane/6_final.odb openroad -exit -no_init -threads 1 scripts/layout_targets.tcl
step layout_top env LAYOUT_LEVEL=top LAYOUT_DB=$top/6_final.odb LAYOUT_LANE_DB=$lane/6_final.odb openroad -exit -no_init -threads 1 scripts/layout_targets.tcl
step scan_lane scripts/scan_shift.sh lane $lane/6_final.odb
step scan_top env SCAN_LANE_DB=$lane/6_final.odb scripts/scan_shift.sh top $top/6_final.odb
step reset_rtl scripts/reset_xsim.sh rtl
step reset_netlist scripts/reset_xsim.sh netlist $top/6_final.v $lane/6_final.v

{
  echo "Sign-off run at commit $(git rev-parse --short HEAD 2>/dev/null || echo unknown), $(date -u '+%Y-%m-%d %H:%M UTC'), $SECONDS s"
  finish
  status=$?
  for name in ins_lane ins_top flat_timing; do
    echo "$name: $(tail -n 1 "$out/$name.log")"
  done
} >"$out/summary.txt"
cat "$out/summary.txt"
exit $status
