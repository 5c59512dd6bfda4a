#!/usr/bin/env bash
# continuous-integration steps; each step is one test, counted at the end
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name"
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "--- $name: passed"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "--- $name: FAILED (build/ci/$name.log)"
    tail -n 30 "build/ci/$name.log"
  fi
  grep -E "^SIGNOFF|FAIL " "build/ci/$name.log" | tail -n 20 || true
}

# a run passes only with an exit status of 0 and a verdict of PASS, OPEN or PARTIAL in its report
signoff_step() {
  local out=$1
  shift
  signoff run "$@" --out "$out" || return 1
  python3 - "$out/report.json" <<'PY'
import json, sys
verdict = json.load(open(sys.argv[1])).get("verdict", "")
print("verdict:", verdict)
sys.exit(0 if verdict in ("PASS", "OPEN", "PARTIAL") else 1)
PY
}

step channel_function signoff_step build/ci/signoff_channel signoff/ccp_channel.toml --only lock,design,bench,coverage,mutants
step top_function signoff_step build/ci/signoff_top signoff/ccp_top.toml --only lock,design,bench,coverage,mutants
step constraints_table make check-constraints
step reader_decrement python3 scripts/prove_reader_decrement.py
step reader_decrement_probe python3 scripts/prove_reader_decrement.py --probe
step antenna_selftest make check-antenna-selftest CHECK_OUT=build/ci/checks
step antenna_margin_selftest make check-antenna-margin-selftest CHECK_OUT=build/ci/checks
step channel_place make channel-synth channel-floorplan channel-place
step channel_floorplan_check make channel-check-floorplan
step channel_early signoff_step build/ci/early_channel signoff/ccp_channel.toml --early build/ccp_channel/flow/results/ihp-sg13g2/ccp_channel/base/3_place.odb
step channel_views make channel-views
step top_synth make top-synth
step top_early signoff_step build/ci/early_top signoff/ccp_top.toml --early build/ccp_top/flow/results/ihp-sg13g2/ccp_top/base/1_2_yosys.v

echo
for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
