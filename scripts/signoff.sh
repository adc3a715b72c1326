#!/bin/bash
# Sign-off of both levels and the project's own checks on the final layouts. Every step runs, and the
# script fails if any of them failed.
cd "$(dirname "$0")/.."
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: passed"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAILED"
  fi
}

# SIGN-OFF
# Only SIGNOFF PASS is signed off. make signoff runs both levels first (SIGNOFF_LEVELS_RUN=1), and
# their verdicts are read here.
verdict() {
  local name=$1
  if [ "${SIGNOFF_LEVELS_RUN:-0}" != 1 ]; then
    signoff run "signoff/$name.toml" --release || true
  fi
  python3 -c "import json, sys; v = json.load(open(sys.argv[1]))['verdict']; print(v); sys.exit(v != 'PASS')" \
    "build/signoff/$name/report.json"
}
step beam-signoff verdict prs_beam
step top-signoff verdict prs_top

# OWN CHECKS
for target in bist-fault scan-sim netlist-xcheck netlist-bist ir-em tm2-spacing flat-sta trunk-width antenna-strict \
  check-layout; do
  step "$target" make --no-print-directory "$target"
done

for name in "${failures[@]}"; do
  echo "failed: $name"
done
for name in prs_beam prs_top; do
  python3 -c "import json, sys; print(sys.argv[1] + ':', json.load(open(sys.argv[2]))['verdict'])" \
    "$name" "build/signoff/$name/report.json" || echo "$name: no report"
done
echo "signoff: $passed passed, $failed failed"
test "$failed" -eq 0
