#!/bin/bash
# Fails a stage whose log shows a constraint that matched nothing or could not be applied:
# check_stage_log.sh LOG
set -euo pipefail
log=$1
if grep -E '\[WARNING STA-[0-9]+\] .* not found\.|SDC-00[0-9]' "$log"; then
  echo "$log: a constraint matched nothing or was not applied" >&2
  exit 1
fi
