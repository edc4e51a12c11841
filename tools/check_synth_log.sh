#!/usr/bin/env bash
# Synthesis log check
set -euo pipefail
log=$1
untimed=$2

# Require a finished run
if ! grep -q 'FLOW-040' "$log"; then
  echo "check: $log has no result note (FLOW-040)" >&2
  exit 1
fi

# Refuse constraints that failed or matched nothing
if grep -E 'SDC-00[23]' "$log"; then
  echo "check: constraints failed, matched nothing or left registers unclocked" >&2
  exit 1
fi

# Refuse untimed endpoints
if [ ! -f "$untimed" ]; then
  echo "check: $untimed is missing" >&2
  exit 1
fi
count=$(grep -c . "$untimed" || true)
if [ "$count" -ne 0 ]; then
  head -20 "$untimed"
  echo "check: $count endpoints have paths and no constraint" >&2
  exit 1
fi
echo "check: constraints clean, every endpoint timed"
