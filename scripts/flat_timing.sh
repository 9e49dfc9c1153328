#!/usr/bin/env bash
# Flat timing of ins_top with its four lanes in OpenSTA, one session a corner and mode, with the
# crossing report and the stream reset's clear path in the func sessions, clock insertion in both
# modes and the slew at every cell pin against its Liberty limit in each mode of the corners in
# FLAT_SLEW_CORNERS (slow by default).
# Usage: INS_GRADE=1100|1200 scripts/flat_timing.sh [top|lane]
# INS_GRADE names the clock grade of the SDCs (constraints/ins_grade.tcl); there is no default.
# TOP_DIR and LANE_DIR name the flow results; TOP_NETLIST, LANE_NETLIST, TOP_SPEF and LANE_SPEF
# override single files (%s in a SPEF path stands for the corner). FLAT_CORNERS, FLAT_MODES,
# SDC_DIR, FLAT_OUT, FLAT_THREADS and FLAT_JOBS set the rest. FLAT_CROSSINGS names the crossing
# report of the top (FLAT_OUT/crossings.txt by default). FLAT_SHIFT_SKEW_LIMIT tightens the shift
# report's 100 ps between domains. FLAT_DEVELOPMENT=1 lets the top run without its SPEF and never
# passes.
set -uo pipefail
cd "$(dirname "$0")/.."

level=${1:-top}
case $level in
  top | lane) ;;
  *) echo "FAIL unknown level $level"; exit 1 ;;
esac
TOP_DIR=${TOP_DIR:-build/flow/top/results}
LANE_DIR=${LANE_DIR:-build/flow/lane/results}
TOP_NETLIST=${TOP_NETLIST:-$TOP_DIR/6_final.v}
LANE_NETLIST=${LANE_NETLIST:-$LANE_DIR/6_final.v}
TOP_SPEF=${TOP_SPEF:-$TOP_DIR/views_%s.spef}
LANE_SPEF=${LANE_SPEF:-$LANE_DIR/views_%s.spef}
SDC_DIR=${SDC_DIR:-constraints}
corners=${FLAT_CORNERS:-slow fast}
modes=${FLAT_MODES:-func shift}
out=${FLAT_OUT:-build/sta}
threads=${FLAT_THREADS:-4}
jobs=${FLAT_JOBS:-2}
development=${FLAT_DEVELOPMENT:-0}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
mkdir -p "$out"
out=$(cd "$out" && pwd)
status=0

fail() {
  echo "FAIL $*"
  status=1
}

# clock grade, and its periods from the grade table that the SDCs read
grade=${INS_GRADE:-}
if [ -z "$grade" ]; then
  echo "FAIL INS_GRADE is not set: name the clock grade to time, as in $SDC_DIR/ins_grade.tcl"
  exit 1
fi
grade_clocks=$(INS_GRADE=$grade tclsh /dev/stdin 2>&1 <<EOF
source {$SDC_DIR/ins_grade.tcl}
puts [concat {*}[lmap clock {clk_s clk_car clk_q pclk} {list \$clock [dict get \$ins_grade \$clock]}]]
EOF
) || { echo "FAIL grade $grade: $(head -1 <<<"$grade_clocks")"; exit 1; }
read -r _ s_period _ car_period _ q_period _ <<<"$grade_clocks"
grade_label="$grade MHz grade (clk_s $s_period ps, clk_car $car_period ps, clk_q $q_period ps)"
echo "flat timing of $level at the $grade_label"

# Liberty of each corner as the flow lists it
platform() {
  make --no-print-directory -C "$flow_home" -f "$flow_home/Makefile" \
    DESIGN_CONFIG="$PWD/flow/$level/config.mk" WORK_HOME="$out/orfs" "print-$1" 2>/dev/null |
    sed -n "s/^$1: //p"
}
declare -A liberty
sram=""
if [ "$level" = top ]; then
  sram=$(platform SRAM)
  [ -n "$sram" ] || fail "the top's flow configuration names no SRAM Liberty"
fi
for corner in $corners; do
  case $corner in
    slow) list=WC_NLDM_LIB_FILES ;;
    fast) list=BC_NLDM_LIB_FILES ;;
    *) fail "unknown corner $corner"; continue ;;
  esac
  cells=$(platform $list)
  [ -n "$cells" ] || fail "no Liberty for $corner from $flow_home"
  liberty[$corner]="$cells $sram"
done

# Slew limits of each corner in FLAT_SLEW_CORNERS, in ps: the cell pin's own max_transition,
# else its library's default
slew_corners=${FLAT_SLEW_CORNERS:-slow}
for corner in $slew_corners; do
  [[ " $corners " == *" $corner "* ]] || continue
  limits=$out/slew_limits_$corner.txt
  : >"$limits"
  for file in ${liberty[$corner]}; do
    case $file in
      *.gz) reader=zcat ;;
      *) reader=cat ;;
    esac
    $reader "$file" | awk '
      function group_name(text) {
        sub(/^[^(]*\([ \t"]*/, "", text)
        sub(/[ \t"]*\).*$/, "", text)
        return text
      }
      function ps(value) {
        return scale == "" ? "none" : value * scale
      }
      /^[ \t]*time_unit[ \t]*:/ {
        unit = $0
        gsub(/[^0-9a-z.]|time_unit/, "", unit)
        number = unit + 0
        sub(/^[0-9.]+/, "", unit)
        scale = unit == "ps" ? number : unit == "ns" ? number * 1000 : ""
      }
      /^[ \t]*default_max_transition[ \t]*:/ { fallback = $3 + 0; has_fallback = 1 }
      {
        if ($0 ~ /^[ \t]*cell[ \t]*\(/) {
          cell = group_name($0)
          cell_depth = depth
          print "cell", cell, has_fallback ? ps(fallback) : "none"
        } else if (cell != "" && $0 ~ /^[ \t]*(pin|bus)[ \t]*\(/) {
          pin = group_name($0)
          pin_depth = depth
        } else if (pin != "" && $0 ~ /^[ \t]*max_transition[ \t]*:/) {
          print "pin", cell, pin, ps($3 + 0)
        }
        line = $0
        depth += gsub(/{/, "{", line) - gsub(/}/, "}", line)
        if (pin != "" && depth <= pin_depth) pin = ""
        if (cell != "" && depth <= cell_depth) cell = ""
      }' >>"$limits" || fail "slew limits: $file can't be read"
  done
  grep -q '^cell ' "$limits" || fail "no slew limits read for $corner"
done

# A SPEF older than its netlist belongs to an earlier run.
for corner in $corners; do
  pairs="$LANE_NETLIST $(printf "$LANE_SPEF" "$corner")"
  [ "$level" = top ] && pairs="$pairs $TOP_NETLIST $(printf "$TOP_SPEF" "$corner")"
  set -- $pairs
  while [ $# -ge 2 ]; do
    if [ -f "$1" ] && [ -f "$2" ] && [ "$1" -nt "$2" ]; then
      fail "$2 is older than $1"
    fi
    shift 2
  done
done
[ $status = 0 ] || exit 1

# sessions
per_session=$(( threads / jobs > 0 ? threads / jobs : 1 ))
sessions=()
run_session() {
  local corner=$1 mode=$2 dir=$3 extra=""
  if [ "$level" = top ] && [ "$mode" = func ]; then
    extra="$PWD/scripts/crossing_report.tcl $PWD/scripts/clock_insertion.tcl $PWD/scripts/stream_reset.tcl"
    rm -f "$out/crossings_$corner.txt" "$out/insertion_$corner.txt"
  elif [ "$level" = top ]; then
    extra="$PWD/scripts/clock_insertion.tcl"
    rm -f "$out/insertion_${mode}_$corner.txt"
  fi
  local slew_limits=""
  [[ " $slew_corners " == *" $corner "* ]] && slew_limits=$out/slew_limits_$corner.txt
  rm -rf "$dir"
  mkdir -p "$dir"
  # the sign-off's own exceptions of the mode, where it has any
  local sdc="$SDC_DIR/ins_${level}_$mode.sdc"
  if [ -f "$SDC_DIR/signoff/ins_${level}_${mode}_scan.sdc" ]; then
    sdc="$sdc $SDC_DIR/signoff/ins_${level}_${mode}_scan.sdc"
  fi
  FLAT_LEVEL=$level FLAT_CORNER=$corner FLAT_MODE=$mode FLAT_OUT=$dir FLAT_REPORTS=$out \
    FLAT_LIBERTY="${liberty[$corner]}" FLAT_DEVELOPMENT=$development \
    FLAT_TOP_NETLIST=$TOP_NETLIST FLAT_LANE_NETLIST=$LANE_NETLIST \
    FLAT_TOP_SPEF=$(printf "$TOP_SPEF" "$corner") FLAT_LANE_SPEF=$(printf "$LANE_SPEF" "$corner") \
    FLAT_SDC="$sdc" FLAT_EXTRA=$extra FLAT_SLEW_LIMITS=$slew_limits \
    INS_GRADE=$grade FLAT_GRADE=$grade FLAT_GRADE_CLOCKS="$grade_clocks" \
    timeout "${FLAT_TIMEOUT:-5400}" sta -no_init -no_splash -exit -threads "$per_session" \
    scripts/flat_timing.tcl >"$dir/sta.log" 2>&1
  echo $? >"$dir/status"
}
for corner in $corners; do
  for mode in $modes; do
    dir=$out/$level/${corner}_$mode
    sessions+=("$corner $mode $dir")
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
      wait -n
    done
    echo "flat timing of $level, $mode at $corner: $dir/sta.log"
    run_session "$corner" "$mode" "$dir" &
  done
done
wait

# results: every line of each session's results.txt must parse, and every section be there
summary=$out/flat_${level}.txt
{
  echo "Flat timing of $level at the $grade_label, slack in ps"
  printf "%-6s %-6s %-6s %-14s %10s  %s\n" corner mode check group slack endpoint
} >"$summary"
for session in "${sessions[@]}"; do
  read -r corner mode dir <<<"$session"
  label="$level $mode at $corner"
  code=$(cat "$dir/status" 2>/dev/null || echo missing)
  if grep -q '^FAIL' "$dir/sta.log" 2>/dev/null; then
    grep '^FAIL' "$dir/sta.log" | sed "s/^FAIL /FAIL $label: /"
    status=1
  fi
  error=$(grep -m1 '^Error' "$dir/sta.log" 2>/dev/null)
  case $code in
    0) ;;
    3) [ "$development" = 1 ] || fail "$label: development exit without FLAT_DEVELOPMENT" ;;
    124) fail "$label: sta timed out" ;;
    1) [ -z "$error" ] && fail "$label: sta reported failures" ;;
    *) error="exit $code ${error}" ;;
  esac
  [ -n "$error" ] && fail "$label: sta stopped: $error"
  if [ ! -s "$dir/results.txt" ]; then
    fail "$label: no results"
    continue
  fi
  number='-?[0-9]+(\.[0-9]+)?'
  unparsed=$(grep -Ev "^(cells [0-9]+|annotation [0-9]+ [0-9]+ [0-9]+|note \S+ \S+|slack (setup|hold) \S+ $number \S+ \S+|worst (setup|hold) $number|setup_check [a-z]+ [0-9]+|class \S+ ($number|none|exempt) ($number|none|exempt) [0-9]+ [0-9]+|basis \S+ .+|insertion \S+ \S+ [0-9]+ $number $number $number|lane_skew \S+ \S+ [0-9]+ $number|window [0-9]+ $number $number|crossing_skew \S+ [0-9]+ ($number|none) \S+ \S+|spread $number $number|domain_skew \S+ [0-9]+ $number \S+ \S+|slew_checked [0-9]+|slew_worst \S+ $number $number|slew_over \S+ $number $number \S+|clear_path rst_q_n m_axis_tvalid $number $number $number|grade [0-9]+ \S+ $number|done [a-z_]+)$" "$dir/results.txt")
  if [ -n "$unparsed" ]; then
    fail "$label: unparsed result line: $(head -1 <<<"$unparsed")"
  fi
  sections="annotation|worst setup|worst hold|setup_check unconstrained|done flat_timing"
  [ "$mode" = func ] && sections="$sections|grade $grade"
  if [ "$level" = top ] && [ "$mode" = func ]; then
    sections="$sections|class|basis|done crossing_report|insertion|lane_skew|window|crossing_skew|done clock_insertion|clear_path|done stream_reset"
  elif [ "$level" = top ]; then
    sections="$sections|insertion|spread|domain_skew|done clock_insertion"
  fi
  if [[ " $slew_corners " == *" $corner "* ]]; then
    sections="$sections|slew_checked|slew_worst|done slew_check"
  fi
  IFS='|' read -ra wanted <<<"$sections"
  for section in "${wanted[@]}"; do
    grep -q "^$section" "$dir/results.txt" || fail "$label: no '$section' in the results"
  done
  awk -v corner="$corner" -v mode="$mode" '
    $1 == "slack" { printf "%-6s %-6s %-6s %-14s %10s  %s\n", corner, mode, $2, $3, $4, $6 }
    $1 == "setup_check" && $2 == "unconstrained" { printf "%-6s %-6s %-6s %-14s %10s\n", corner, mode, "ends", "unconstrained", $3 }
    $1 == "slew_checked" { printf "%-6s %-6s %-6s %-14s %10s\n", corner, mode, "slew", "pins checked", $2 }
    $1 == "slew_worst" { printf "%-6s %-6s %-6s %-14s %10s  %s (%s ps, limit %s)\n", corner, mode, "slew", "worst margin", $4 - $3, $2, $3, $4 }
    $1 == "clear_path" { printf "%-6s %-6s %-6s %-14s %10s  %s to %s (arrival %s ps, required %s ps)\n", corner, mode, "setup", "clear_path", $6, $2, $3, $4, $5 }
    $1 == "slew_over" { printf "%-6s %-6s %-6s %-14s %10s  %s (%s ps, limit %s, net %s)\n", corner, mode, "slew", "over", $4 - $3, $2, $3, $4, $5 }
  ' "$dir/results.txt" >>"$summary"
done
cat "$summary"
for corner in $corners; do
  for table in "$out/insertion_$corner.txt" "$out/insertion_shift_$corner.txt"; do
    [ "$level" = top ] && [ -f "$table" ] && cat "$table"
  done
done

# crossing report of the func sessions, SS and FF side by side
if [ "$level" = top ] && [[ " $modes " == *" func "* ]]; then
  report=${FLAT_CROSSINGS:-$out/crossings.txt}
  commit=$(git rev-parse --short HEAD 2>/dev/null || echo unknown)
  generator="scripts/flat_timing.sh scripts/flat_timing.tcl scripts/crossing_report.tcl scripts/clock_insertion.tcl"
  if [ -n "$(git status --porcelain -- $generator 2>/dev/null)" ]; then
    commit="$commit with local changes in the generator"
  fi
  inputs="$TOP_NETLIST $LANE_NETLIST"
  for corner in $corners; do
    inputs="$inputs $(printf "$TOP_SPEF" "$corner") $(printf "$LANE_SPEF" "$corner")"
  done
  inputs="$inputs $SDC_DIR/ins_top_func.sdc $SDC_DIR/ins_grade.tcl"
  [ -f "$SDC_DIR/signoff/ins_top_func_scan.sdc" ] && inputs="$inputs $SDC_DIR/signoff/ins_top_func_scan.sdc"
  verdict=PASS
  for corner in slow fast; do
    if [[ " $corners " != *" $corner "* ]]; then
      verdict="INCOMPLETE ($corner corner not run)"
    elif [ "$(tail -1 "$out/crossings_$corner.txt" 2>/dev/null)" != "CROSSINGS PASS $corner" ]; then
      [ "$verdict" = PASS ] && verdict=FAIL
    fi
  done
  {
    echo "Crossing report of ins_top with its four lanes, flat, functional mode, at the $grade_label"
    echo "Generated by scripts/flat_timing.sh (scripts/crossing_report.tcl) at commit $commit, $(date -u '+%Y-%m-%d %H:%M UTC')"
    echo "from the routed netlists, their SPEF, the functional SDC and its grade table with INS_GRADE=$grade"
    echo "(sha256, first 16 digits):"
    for file in $inputs; do
      echo "  $file $(sha256sum "$file" 2>/dev/null | cut -c1-16)"
    done
    echo
    echo "A class launch>capture runs between registers and SRAMs (ports keep their own budgets), a class"
    echo "port>synchronizer from a reset port into its synchronizer, and NAME_release>clock from the register"
    echo "that releases a synchronized reset. Slack is in ps at SS (slow) and FF (fast). Ends are the endpoints"
    echo "checked, unchecked those reached through the netlist with no check, and exempt an asynchronous hold"
    echo "that set_false_path -hold removes. The shift mode has scan_clk alone, so it has no crossing."
    echo
    awk -v corners="$corners" -v out="$out/$level" '
      BEGIN {
        count = split(corners, corner_list, " ")
        for (c = 1; c <= count; c++) {
          file = out "/" corner_list[c] "_func/results.txt"
          while ((getline line < file) > 0) {
            split(line, field, " ")
            if (field[1] == "class") {
              name = field[2]
              if (!(name in seen)) { seen[name] = 1; order[++classes] = name; ends[name] = field[5] }
              setup[name, c] = field[3]; hold[name, c] = field[4]; if (field[6] > unchecked[name]) unchecked[name] = field[6]
            } else if (field[1] == "basis" && !(field[2] in basis)) {
              basis[field[2]] = substr(line, length("basis " field[2] " ") + 1)
            }
          }
        }
        printf "%-30s %6s", "class", "ends"
        for (c = 1; c <= count; c++) {
          label = corner_list[c] == "slow" ? "SS" : corner_list[c] == "fast" ? "FF" : corner_list[c]
          printf " %9s %9s", "setup " label, "hold " label
        }
        printf " %9s\n", "unchecked"
        for (i = 1; i <= classes; i++) {
          name = order[i]
          printf "%-30s %6s", name, ends[name]
          for (c = 1; c <= count; c++) {
            printf " %9s %9s", ((name, c) in setup) ? setup[name, c] : "-", ((name, c) in hold) ? hold[name, c] : "-"
          }
          printf " %9d\n", unchecked[name]
        }
        print ""
        print "Timing basis"
        for (i = 1; i <= classes; i++) {
          printf "%-30s %s\n", order[i], basis[order[i]]
        }
      }'
    echo
    echo "CROSSINGS $verdict"
  } >"$report"
  cat "$report"
  if [ "$verdict" != PASS ]; then
    fail "crossing report: $verdict ($report)"
  fi
fi

if [ "$development" = 1 ]; then
  echo "FLAT TIMING DEVELOPMENT RUN of $level at $grade MHz: NOT A SIGN-OFF RESULT"
  exit 3
fi
if [ $status = 0 ]; then
  echo "FLAT TIMING PASS $level at $grade MHz ($corners; $modes)"
else
  echo "FLAT TIMING FAIL $level at $grade MHz"
fi
exit $status
