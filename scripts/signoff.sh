#!/usr/bin/env bash
# Sign-off of both levels on the routed layouts at both clock grades: the signoff command in each
# configuration and the project's own checks. Every step runs; the script fails if any step fails.
# SIGNOFF_STEPS names steps to run again alone, and such a run never passes. SIGNOFF_RECORD=1
# runs the four configurations with --record, which renews their rows in runs/signoff.csv.
set -u
cd "$(dirname "$0")/.."
out=${SIGNOFF_RUN_OUT:-build/signoff_run}
rm -rf "$out"
mkdir -p "$out"
tail_lines=3
only=${SIGNOFF_STEPS:-}
. scripts/lib/steps.sh
threads=${SIGNOFF_THREADS:-6}
record=""
[ "${SIGNOFF_RECORD:-0}" = 1 ] && record=--record
lane=${SIGNOFF_LANE:-build/flow/lane/results}
top=${SIGNOFF_TOP:-build/flow/top/results}
floorplan=${SIGNOFF_FLOORPLAN:-$top/2_floorplan.odb}
configurations="ins_lane ins_top ins_lane_1200 ins_top_1200"

# signoff exits 0 on OPEN as well, but only SIGNOFF PASS signs a level off.
signoff_level() {
  signoff run "signoff/$1.toml" --out "build/signoff/$1" -j "$threads" $record
  local status=$?
  [ "$status" = 0 ] && tail -n 1 "$out/$1.log" | grep -q "^SIGNOFF PASS"
}

# The configurations name their layouts themselves. All four must judge the files that the
# project's checks below read, and each top must take the lane run of its own grade.
same_layouts() {
  python3 - "$lane" "$top" $configurations <<'PYTHON'
import hashlib, os, sys, tomllib

def load(path):
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    merged = {"files": {}, "macro": [], "mode": []}
    includes = config.get("include", [])
    for name in [includes] if isinstance(includes, str) else includes:
        for key, value in load(name).items():
            merged[key] = {**merged[key], **value} if key == "files" else merged[key] + value
    merged["files"].update(config.get("files", {}))
    merged["macro"] += config.get("macro", [])
    merged["mode"] += config.get("mode", [])
    return merged

digests = {}
def digest(path):
    if path not in digests:
        with open(path, "rb") as handle:
            digests[path] = hashlib.file_digest(handle, "sha256").hexdigest()
    return digests[path]

lane, top = sys.argv[1:3]
expected = {"ins_lane": {"odb": f"{lane}/6_final.odb", "gds": f"{lane}/6_final.gds"},
            "ins_top": {"odb": f"{top}/6_final.odb", "gds": f"{top}/6_final.gds"}}
lane_lef = os.path.join(os.path.dirname(os.path.normpath(lane)), "views", "ins_lane.lef")
failures = 0
for name in sys.argv[3:]:
    level = name.removesuffix("_1200")
    grade = "1200" if name.endswith("_1200") else "1100"
    config = load(f"signoff/{name}.toml")
    for kind, path in expected[level].items():
        named = config["files"].get(kind, "")
        if not os.path.isfile(named) or not os.path.isfile(path):
            print(f"FAIL {name}: files.{kind} {named or 'unset'} or {path} is missing")
            failures += 1
        elif digest(named) != digest(path):
            print(f"FAIL {name}: files.{kind} {named} differs from {path}")
            failures += 1
        else:
            print(f"{name}: files.{kind} {named} is {path} (sha256 {digest(path)[:16]})")
    for mode in config["mode"]:
        named = mode.get("vars", {}).get("INS_GRADE")
        if named != grade:
            print(f"FAIL {name}: mode {mode.get('name')} sets INS_GRADE {named}, not {grade}")
            failures += 1
    if level == "ins_top":
        lane_run = "ins_lane" if grade == "1100" else "ins_lane_1200"
        for macro in config["macro"]:
            if macro.get("name") == "ins_lane":
                if macro.get("report") != f"build/signoff/{lane_run}/report.json":
                    print(f"FAIL {name}: the lane's report is {macro.get('report')}, not {lane_run}'s")
                    failures += 1
                for kind, path in (("gds", expected["ins_lane"]["gds"]), ("lef", lane_lef)):
                    named = macro.get(kind, "")
                    if not os.path.isfile(named) or not os.path.isfile(path) or digest(named) != digest(path):
                        print(f"FAIL {name}: the lane's {kind} {named or 'unset'} is not {path}")
                        failures += 1
print("LAYOUTS FAIL" if failures else "LAYOUTS PASS")
sys.exit(1 if failures else 0)
PYTHON
}

# bump feed points regenerated from the floorplan must match the committed file
bumps() {
  BUMP_DB=$floorplan BUMP_OUT=$out/bumps.toml openroad -exit -no_init scripts/bumps.tcl &&
    diff "$out/bumps.toml" signoff/ins_top.power.toml && echo "BUMPS PASS"
}

step layouts same_layouts
step bumps bumps

# The two grades' lanes run side by side, then the two tops, each of which reads its own grade's
# lane report; the project's checks run beside the tops.
start ins_lane signoff_level ins_lane
start ins_lane_1200 signoff_level ins_lane_1200
collect ins_lane ins_lane_1200
start ins_top signoff_level ins_top
start ins_top_1200 signoff_level ins_top_1200

# Flat timing of both modes at SS and FF, with the crossing report ($out/sta_GRADE/crossings.txt)
# and the insertion and skew of the func sessions, at each grade
for grade in 1100 1200; do
  step flat_timing_$grade env INS_GRADE=$grade FLAT_OUT="$out/sta_$grade" TOP_DIR=$top LANE_DIR=$lane \
    scripts/flat_timing.sh top
done

# layout targets, scan shift and the four-state reset, which no grade changes
step layout_lane env LAYOUT_LEVEL=lane LAYOUT_DB=$lane/6_final.odb openroad -exit -no_init -threads 1 scripts/layout_targets.tcl
step layout_top env LAYOUT_LEVEL=top LAYOUT_DB=$top/6_final.odb LAYOUT_LANE_DB=$lane/6_final.odb openroad -exit -no_init -threads 1 scripts/layout_targets.tcl
step scan_lane scripts/scan_shift.sh lane $lane/6_final.odb
step scan_top env SCAN_LANE_DB=$lane/6_final.odb scripts/scan_shift.sh top $top/6_final.odb
step reset_rtl scripts/reset_xsim.sh rtl
step reset_netlist scripts/reset_xsim.sh netlist $top/6_final.v $lane/6_final.v
collect ins_top ins_top_1200

{
  echo "Sign-off run at commit $(git rev-parse --short HEAD 2>/dev/null || echo unknown), $(date -u '+%Y-%m-%d %H:%M UTC'), $SECONDS s"
  echo "lane $lane, top $top"
  finish
  status=$?
  echo
  for name in $ran; do
    echo "$name: $(tail -n 1 "$out/$name.log")"
  done
} >"$out/summary.txt"
cat "$out/summary.txt"
exit $status
