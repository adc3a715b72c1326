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

own_result() {
  local target=$1
  if [ ! -f "$own_dir/$target.log" ]; then
    echo "no log: $target did not run"
    return 1
  fi
  cat "$own_dir/$target.log"
  if [ ! -f "$own_dir/$target.rc" ]; then
    echo "no exit status: $target did not end"
    return 1
  fi
  return "$(cat "$own_dir/$target.rc")"
}

# OWN CHECKS
# They read the finished layouts and sign-off's results and write their own folders, so they run side by
# side in four queues; checks that share a folder (the two netlist simulations) share a queue. Each
# check's output goes to build/own_checks/NAME.log and is printed here in a fixed order once all ended.
own_dir=build/own_checks
rm -rf "$own_dir"
mkdir -p "$own_dir"
queues=(
  "netlist-xcheck netlist-bist"
  "antenna-strict"
  "bist-fault fault-tests scan-sim ir-em"
  "flat-sta tm2-spacing trunk-width check-layout"
)
for queue in "${queues[@]}"; do
  (
    for target in $queue; do
      echo "=== $target: make --no-print-directory $target" >"$own_dir/$target.log"
      make --no-print-directory "$target" >>"$own_dir/$target.log" 2>&1
      echo $? >"$own_dir/$target.rc"
    done
  ) &
done
wait
for target in bist-fault fault-tests scan-sim netlist-xcheck netlist-bist ir-em tm2-spacing flat-sta trunk-width antenna-strict \
  check-layout; do
  step "$target" own_result "$target"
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
