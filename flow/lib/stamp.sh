#!/bin/sh
# usage: stamp.sh RESULTS STAGE FILE...
# A stage is redone when the content of its inputs changes, dates written into a
# SPEF or GDS left out (fingerprint.py). When the content is the same, every
# result is touched again in its old order, so that newer dates alone make the
# flow redo nothing.
results=$1
stage=$2
shift 2
sum=$(python3 "$(dirname "$0")/fingerprint.py" "$@") || exit 1
stamp="$results/$stage.inputs"
mkdir -p "$results"

if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$sum" ]; then
  now=$(date +%s)
  step=0
  for name in $(ls -tr "$results"); do
    step=$((step + 1))
    touch -d "@$((now + step))" "$results/$name"
  done
  exit 0
fi

echo "$stage: its inputs changed, so it and the stages after it are redone"
for name in "$results/$stage"[._]*; do
  case "$name" in
    *.inputs) ;;
    *) rm -f "$name" ;;
  esac
done
echo "$sum" > "$stamp"
