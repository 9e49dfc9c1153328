#!/usr/bin/env bash
# Scan shift simulation of a placed or routed level: every chain flushed with a known pattern.
# Usage: scripts/scan_shift.sh [lane|top] [database]
# The database is copied and read only. The top needs the lane's database too (SCAN_LANE_DB).
set -euo pipefail
cd "$(dirname "$0")/.."
root=$PWD

level=${1:-lane}
flow=build/flow
latest() {
  for stage in 6_final 5_route 4_cts 3_place; do
    if [ -f "$flow/$1/results/$stage.odb" ]; then
      echo "$flow/$1/results/$stage.odb"
      return
    fi
  done
  echo "no placed database of $1 under $flow/$1/results" >&2
  return 1
}

case $level in
  lane) chains=4 ;;
  top) chains=16 ;;
  *) echo "SCAN FAIL unknown level $level" >&2; exit 1 ;;
esac
database=${2:-$(latest "$level")}
out=${SCAN_BUILD:-build/checks/scan_$level}
rm -rf "$out"
mkdir -p "$out"
cp "$database" "$out/design.odb"
echo "scan shift of $level from $database"

# netlist and chains, the lane's first at the top, whose chains pass through the lanes
trace() {
  SCAN_DB=$1/design.odb SCAN_CHAINS=$2 SCAN_OUT=$1 SCAN_BLOCKS=$3 \
    timeout 1200 openroad -exit -no_init -threads 1 scripts/scan_shift.tcl >"$1/trace.log" 2>&1 ||
    { tail -5 "$1/trace.log"; echo "SCAN FAIL chain trace of $1"; return 1; }
  grep "^chain\|^scan flops" "$1/trace.log"
}
netlists=("$out/netlist.v")
blocks=""
if [ "$level" = top ]; then
  mkdir -p "$out/lane"
  cp "${SCAN_LANE_DB:-$(latest lane)}" "$out/lane/design.odb"
  trace "$out/lane" 4 ""
  netlists+=("$out/lane/netlist.v")
  blocks="ins_lane $out/lane/chains.txt"
fi
trace "$out" "$chains" "$blocks"

# The kit's Verilog has RVT models only. The Vt flavours share one function, so the copy of the
# netlist takes the RVT names.
for netlist in "${netlists[@]}"; do
  sed -i -E 's/_ASAP7_75t_(L|SL) /_ASAP7_75t_R /' "$netlist"
done

# chain lengths and inversions for the bench
awk -v chains="$chains" '
  /^chain / { length_of[$2] = $4; parity[$2] = $8; if ($4 > longest) longest = $4; count++ }
  END {
    if (count != chains) exit 1
    print "localparam integer CHAINS = " chains ";"
    print "localparam integer MAX_LENGTH = " longest ";"
    print "integer chain_length [0:CHAINS-1];"
    print "integer chain_inverted [0:CHAINS-1];"
    print "initial begin"
    for (c = 0; c < chains; c++) print "  chain_length[" c "] = " length_of[c] "; chain_inverted[" c "] = " parity[c] ";"
    print "end"
  }' "$out/chains.txt" >"$out/chains.vh" || { echo "SCAN FAIL chains.txt unreadable"; exit 1; }

# Combinational cells come from the kit in place, flops and clock gates from tests/scan/cells.v.
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
models=()
for family in AO OA SIMPLE INVBUF; do
  model=$(ls "$kit"/asap7sc7p5t_${family}_RVT_TT_*.v 2>/dev/null | head -1)
  if [ -z "$model" ]; then
    echo "SCAN FAIL no kit model of $family under $kit"
    exit 1
  fi
  models+=("$model")
done
extra=()
if [ "$level" = top ]; then
  extra=(rtl/fakeregfile_128x64.v)
fi
iverilog -g2005 -o "$out/shift.vvp" -I "$out" -s shift_tb \
  tests/scan/shift_tb.v "tests/scan/${level}_dut.v" tests/scan/cells.v "${extra[@]}" \
  "${netlists[@]}" "${models[@]}" >"$out/compile.log" 2>&1 ||
  { grep -v "sorry: ifnone" "$out/compile.log" | head -20; echo "SCAN FAIL compile"; exit 1; }

# every line of the run must be known
timeout 1800 vvp -n "$out/shift.vvp" >"$out/shift.log" 2>&1 || { tail -5 "$out/shift.log"; echo "SCAN FAIL simulation"; exit 1; }
status=0
while IFS= read -r line; do
  case $line in
    "CHAIN "*) echo "$line" ;;
    "SCAN PASS "*) echo "$line"; passed=1 ;;
    "SCAN FAIL"*) echo "$line"; status=1 ;;
    *"\$finish called at"*) ;;
    *) echo "unexpected line: $line"; status=1 ;;
  esac
done <"$out/shift.log"
if [ "${passed:-0}" != 1 ] || [ $status != 0 ]; then
  echo "SCAN FAIL $level"
  exit 1
fi
echo "SCAN PASS $level"
