#!/bin/bash
# Runs one flow stage unless its key matches the key of its last run and its outputs exist.
#   scripts/stage.sh NAME --after "STAGES" --inputs "FILES" --settings "TEXT" --outputs "FILES" -- COMMAND...
# STAGE_CHECK_ONLY=1 only compares the keys (CHECK ONLY below).
# The key is a hash of the keys of the stages named after --after, the path and content of each input,
# and the settings text. It is written to build/keys/NAME once the command succeeds, so a checkout laid
# anew, whose files all carry new dates, reruns only the stages whose inputs changed in content.
set -euo pipefail

name=$1
shift
after=""
inputs=""
settings=""
outputs=""
while [ $# -gt 0 ]; do
  case $1 in
    --after) after=$2; shift 2 ;;
    --inputs) inputs=$2; shift 2 ;;
    --settings) settings=$2; shift 2 ;;
    --outputs) outputs=$2; shift 2 ;;
    --) shift; break ;;
    *) echo "stage $name: unknown option $1" >&2; exit 2 ;;
  esac
done
if [ $# -eq 0 ]; then
  echo "stage $name: no command" >&2
  exit 2
fi

# Settings name scripts and results by absolute path. The checkout's folder is taken out, so that a
# clone in another folder finds the same keys.
root=$(pwd -P)
settings=${settings//"$root/"/}

keys=${STAGE_KEYS:-build/keys}
mkdir -p "$keys"

# KEY
key=$(
  for stage in $after; do
    if [ ! -s "$keys/$stage" ]; then
      echo "stage $name: stage $stage has no key" >&2
      exit 1
    fi
    echo "after $stage $(cat "$keys/$stage")"
  done
  for file in $inputs; do
    if [ ! -f "$file" ]; then
      echo "stage $name: input $file is missing" >&2
      exit 1
    fi
    echo "input $file $(sha256sum <"$file" | cut -d' ' -f1)"
  done
  echo "settings $settings"
)
key=$(printf '%s\n' "$key" | sha256sum | cut -d' ' -f1)

# UP TO DATE
if [ -s "$keys/$name" ] && [ "$(cat "$keys/$name")" = "$key" ]; then
  missing=0
  for file in $outputs; do
    [ -s "$file" ] || missing=1
  done
  if [ $missing -eq 0 ]; then
    echo "stage $name: up to date (key ${key:0:12})"
    exit 0
  fi
fi

# CHECK ONLY
# With STAGE_CHECK_ONLY=1 a stage that is not up to date is reported and fails, and nothing runs: a
# fresh clone pointed at a finished build folder shows that it would rebuild nothing.
if [ "${STAGE_CHECK_ONLY:-0}" = 1 ]; then
  echo "stage $name: not up to date (key ${key:0:12}), not run" >&2
  exit 1
fi

# RUN
rm -f "$keys/$name"
start=$(date +%s)
echo "stage $name: running (key ${key:0:12})"
"$@"
for file in $outputs; do
  if [ ! -s "$file" ]; then
    echo "stage $name: output $file is missing or empty" >&2
    exit 1
  fi
done
echo "$key" >"$keys/$name"
echo "$name $(date -u +%Y-%m-%dT%H:%M:%SZ) $(( $(date +%s) - start ))" >>"$keys/times.log"
echo "stage $name: done in $(( $(date +%s) - start )) s"
