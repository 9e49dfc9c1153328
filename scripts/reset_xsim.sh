#!/usr/bin/env bash
# Four-state reset simulation of ins_top in Icarus: no control output unknown after reset.
# Usage: scripts/reset_xsim.sh rtl [file ...] | netlist [top netlist] [lane netlist]
# Files given to the RTL run replace those of the same name. The netlist run takes the
# synthesized top and lane netlists unless others are given.
set -euo pipefail
cd "$(dirname "$0")/.."

view=${1:-rtl}
out=${RESET_BUILD:-build/checks/reset_$view}
rm -rf "$out"
mkdir -p "$out"
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

kit_model() {
  local model
  model=$(ls "$kit"/asap7sc7p5t_$1_RVT_TT_*.v 2>/dev/null | head -1)
  if [ -z "$model" ]; then
    echo "RESET FAIL no kit model of $1 under $kit" >&2
    return 1
  fi
  echo "$model"
}

# The kit's models are read in place. Only RVT exists, and the Vt flavours share one function,
# so a netlist copy takes the RVT names.
case $view in
  rtl)
    sources=$(make -s -f - print <<'EOF'
include flow/top/sources.mk
print: ; @echo $(TOP_RTL)
EOF
)
    read -r -a design <<<"$sources"
    design+=(rtl/fakeregfile_128x64.v)
    for replacement in "${@:2}"; do
      found=0
      for i in "${!design[@]}"; do
        if [ "$(basename "${design[$i]}")" = "$(basename "$replacement")" ]; then
          design[$i]=$replacement
          found=1
        fi
      done
      if [ $found = 0 ]; then
        echo "RESET FAIL $replacement replaces no design file"
        exit 1
      fi
    done
    models=("$(kit_model SEQ)" "$(kit_model AO)" "$(kit_model INVBUF)")
    ;;
  netlist)
    top=${2:-build/flow/top/results/1_2_yosys.v}
    lane=${3:-build/flow/lane/results/1_2_yosys.v}
    for netlist in "$top" "$lane"; do
      if [ ! -f "$netlist" ]; then
        echo "RESET FAIL missing $netlist"
        exit 1
      fi
    done
    sed -E 's/_ASAP7_75t_(L|SL) /_ASAP7_75t_R /' "$top" >"$out/top.v"
    sed -E 's/_ASAP7_75t_(L|SL) /_ASAP7_75t_R /' "$lane" >"$out/lane.v"
    design=("$out/top.v" "$out/lane.v" rtl/fakeregfile_128x64.v)
    models=("$(kit_model SEQ)" "$(kit_model AO)" "$(kit_model OA)" "$(kit_model SIMPLE)" "$(kit_model INVBUF)")
    ;;
  *)
    echo "RESET FAIL unknown view $view"
    exit 1
    ;;
esac
echo "reset run of the $view view: ${design[*]}"

for file in "${design[@]}"; do
  if [ ! -f "$file" ]; then
    echo "RESET FAIL missing $file"
    exit 1
  fi
done

iverilog -g2012 -o "$out/reset.vvp" -s reset_tb tests/reset/reset_tb.v "${design[@]}" "${models[@]}" \
  >"$out/compile.log" 2>&1 ||
  { grep -v "sorry: ifnone" "$out/compile.log" | head -20; echo "RESET FAIL compile"; exit 1; }

# every line of the run must be known
timeout 900 vvp -n "$out/reset.vvp" >"$out/reset.log" 2>&1 || { tail -5 "$out/reset.log"; echo "RESET FAIL simulation"; exit 1; }
status=0
passed=0
while IFS= read -r line; do
  case $line in
    "OUTPUT "* | "READ "* | "RELEASED "* | "CHECKED "*) echo "$line" ;;
    "RESET PASS "*) echo "$line"; passed=1 ;;
    "RESET FAIL"*) echo "$line"; status=1 ;;
    *"\$finish called at"*) ;;
    *) echo "unexpected line: $line"; status=1 ;;
  esac
done <"$out/reset.log"
if [ $passed != 1 ] || [ $status != 0 ]; then
  echo "RESET FAIL $view"
  exit 1
fi
echo "RESET PASS $view"
