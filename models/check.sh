#!/bin/sh
# Model-check the page protocol and the descriptor pipeline
set -u

here=$(cd "$(dirname "$0")" && pwd)
work=${MODEL_BUILD:-$here/../build/model}
limit=300
status=0

if ! command -v rumur >/dev/null 2>&1; then
  echo "check.sh: rumur not found (apt-get install -y rumur)" >&2
  exit 1
fi
mkdir -p "$work"

# pages.m bounds its own inputs, so any stuck state is a deadlock.
# descriptor.m has a free-running clock and uses a liveness property.
for entry in pages:stuck descriptor:off; do
  model=${entry%%:*}
  deadlock=${entry#*:}
  log=$work/$model.log

  if ! rumur "$here/$model.m" --threads 4 --deadlock-detection "$deadlock" \
       --colour off --output "$work/$model.c"; then
    echo "$model: FAIL (rumur)"
    status=1
    continue
  fi
  if ! cc -O2 -mcx16 -o "$work/$model" "$work/$model.c" -lpthread; then
    echo "$model: FAIL (cc)"
    status=1
    continue
  fi

  start=$(date +%s)
  timeout $limit "$work/$model" > "$log" 2>&1
  code=$?
  seconds=$(( $(date +%s) - start ))
  states=$(grep -E '^[[:space:]]*[0-9]+ states,' "$log" | awk '{print $1}')

  if [ $code -eq 124 ]; then
    echo "$model: FAIL (over $limit s, see $log)"
    status=1
  elif [ $code -ne 0 ] || ! grep -q 'No error found' "$log"; then
    echo "$model: FAIL after $seconds s (see $log)"
    grep -A2 'error trace for the error' "$log" | tail -1
    status=1
  else
    echo "$model: PASS, $states states in $seconds s"
  fi
done

exit $status
