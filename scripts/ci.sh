#!/bin/bash
# Every landing check; one failing step hides no other, and the summary comes last.
cd "$(dirname "$0")/.."
logs=build/ci
rm -rf "$logs"
mkdir -p "$logs"
begin=$(date +%s)

# Steps run side by side, so each writes its own log, which is printed whole once the step ends.
step() {
  local name=$1
  shift
  local start status=0
  start=$(date +%s)
  show "$name: started"
  "$@" >"$logs/$name.log" 2>&1 || status=$?
  if [ "$status" -eq 0 ]; then
    finish "$name" passed $(($(date +%s) - start)) "$*"
  else
    finish "$name" FAILED $(($(date +%s) - start)) "$*"
  fi
  return "$status"
}

finish() {
  local name=$1 verdict=$2 seconds=$3 command=$4
  echo "$verdict $seconds" >"$logs/$name.status"
  {
    flock 9
    echo "=== $name: $command"
    cat "$logs/$name.log"
    echo "=== $name: $verdict in $seconds s"
  } 9>>"$logs/print.lock"
}

show() {
  { flock 9; echo "=== $1"; } 9>>"$logs/print.lock"
}

# A step whose input failed is not run, and counts as failed.
skip() {
  echo "not run: $2 failed" >"$logs/$1.log"
  finish "$1" NOT-RUN 0 "(not run)"
}

# FUNCTION
step lock signoff lock
step model python3 -m pytest -q model
step cases python3 tests/gen/make_cases.py --check
step reset-crossings make reset-crossings
step reset-crossings-release make reset-crossings-release

# Both sign-off runs read only the RTL and the benches, and write only to their --out folders.
# They run one after the other beside the flow: each sizes its mutant pool to the whole machine.
{
  step beam-function signoff run signoff/prs_beam.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_beam
  step top-function signoff run signoff/prs_top.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_top
  step fault-tests make fault-tests
} &

# PARTITION TO PLACEMENT
if step beam-place make beam-place; then
  step check-flow make check-flow &
  step check-floorplan make check-floorplan &
  step beam-early make beam-early &

  # TOP TO FLOORPLAN
  # CI does not place the top. Its early sign-off reads the floorplan, built on views of the placed
  # partition, where the scan flops are in but not yet stitched.
  {
    if step top-floorplan make top-floorplan BEAM_VIEW_STAGE=beam-place; then
      step top-early make top-early-floorplan BEAM_VIEW_STAGE=beam-place
    else
      skip top-early top-floorplan
    fi
  } &
else
  for name in check-flow check-floorplan beam-early top-floorplan top-early; do
    skip "$name" beam-place
  done
fi
wait

# SUMMARY
passed=0
failed=0
echo "=== summary"
for name in lock model cases reset-crossings reset-crossings-release beam-function top-function fault-tests beam-place check-flow check-floorplan beam-early \
  top-floorplan top-early; do
  verdict="FAILED"
  seconds="-"
  if [ -f "$logs/$name.status" ]; then
    read -r verdict seconds <"$logs/$name.status"
  fi
  if [ "$verdict" = passed ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
  printf '%-24s %-7s %5s s\n' "$name" "$verdict" "$seconds"
done
echo "ci: $passed passed, $failed failed in $(($(date +%s) - begin)) s"
test "$failed" -eq 0
