#!/bin/sh
# Unit tests of ins_apb and ins_bond on Icarus Verilog; output under build/rtl_apb/unit
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${OUT:-$root/build/rtl_apb/unit}
mkdir -p "$out"
cd "$root"
status=0

for seed in 1 2 3; do
  python3 tests/unit/apb/bond_ref.py --seed $seed --cycles 20000 "$out/bond_$seed.hex"
done
iverilog -g2012 -Wall -Wno-timescale -o "$out/bond_sim" tests/unit/apb/bond_tb.v rtl/ins_bond.v
for seed in 1 2 3; do
  vvp -n "$out/bond_sim" +vectors="$out/bond_$seed.hex" +cycles=20000 > "$out/bond_$seed.log" 2>&1 || true
  echo "bond seed $seed: $(grep '^bond:' "$out/bond_$seed.log")"
  tail -n 2 "$out/bond_$seed.log" | grep -q '^BENCH PASS' || { echo "bond seed $seed FAILED"; status=1; }
done

iverilog -g2012 -Wall -Wno-timescale -o "$out/apb_sim" tests/unit/apb/apb_tb.v rtl/ins_apb.v rtl/ins_sync.v
vvp -n "$out/apb_sim" > "$out/apb.log" 2>&1 || true
grep -E '^apb:|ERROR' "$out/apb.log" | head -20
tail -n 2 "$out/apb.log" | grep -q '^BENCH PASS' || { echo "apb FAILED"; status=1; }

if [ $status -eq 0 ]; then echo "UNIT apb PASS"; else echo "UNIT apb FAIL"; fi
exit $status
