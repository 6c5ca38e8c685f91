#!/bin/bash
# Prints the pin (INSTANCE/PIN) that the router's log names as having no access point, and fails if it
# names none: unreached_pin.sh LOG
set -euo pipefail
pin=$(sed -n 's/.*\[ERROR DRT-0073\] No access point for \([^ ]*\) .*/\1/p' "$1" | head -n 1)
test -n "$pin" || { echo "$1: the router failed, and not on a pin without access" >&2; exit 1; }
echo "$pin"
