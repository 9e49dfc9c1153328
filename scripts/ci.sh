#!/usr/bin/env bash
# CI steps; each step's verdict is counted and the run fails if any step fails.
set -u
cd "$(dirname "$0")/.."
out=build/ci
mkdir -p "$out"
. scripts/lib/steps.sh

step lock signoff lock

# Every configuration, at both grades, must read as the sign-off reads it. The function checks
# below take nothing from the grade, so they run in the 1,100 MHz configurations alone.
step configurations sh -c 'for name in ins_lane ins_top ins_lane_1200 ins_top_1200; do
  signoff validate signoff/$name.toml || { echo "signoff/$name.toml does not validate"; exit 1; }; done'

# The flow runs beside the functional checks, on eight threads.
flow_start=$SECONDS
( make ci-flow NUM_CORES=8 >"$out/flow.log" 2>&1; echo $? >"$out/flow.rc" ) &
flow_job=$!

# A signoff verdict of FAIL or ERROR exits non-zero; OPEN and PARTIAL exit 0.
step model python3 model/test_model.py
step reset_xsim scripts/reset_xsim.sh rtl
step unit make -k unit
step cases sh -c 'python3 model/make_cases.py && git diff --exit-code --stat -- tests/cases'
step top_function signoff run signoff/ins_top.toml --only lock,design,bench,mutants,coverage --out build/ci/top -j 4
step lane_function signoff run signoff/ins_lane.toml --only lock,design,bench,mutants,coverage --out build/ci/lane -j 4

wait $flow_job
echo "=== flow: make ci-flow"
tail_lines=40 record flow "$(cat "$out/flow.rc" 2>/dev/null || echo missing)" $((SECONDS - flow_start))
grep -h "^\(FAIL\|MISS\|ERROR\|SIGNOFF\|GATE\|CHECK\)" "$out/flow.log" | head -60

for level in top lane; do
  grep -h "^\(pass\|FAIL\|fail\|SIGNOFF\)" "$out/${level}_function.log" 2>/dev/null | head -40
done
finish
