#!/bin/sh
# Each planted gating fault of the correlator is applied to its own copy of
# the sources, and the unit bench must fail on it with the message that the
# patch names on its "caught by:" line.
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
missed=0
caught=0

for patch in "$root"/tests/faults/gating/corr_*.patch; do
  name=$(basename "$patch" .patch)
  copy=$root/build/faults/gating/$name
  expected=$(sed -n 's/^caught by: //p' "$patch")
  rm -rf "$copy"
  mkdir -p "$copy/build/corr"
  cp -r "$root/rtl" "$root/tests" "$copy/"
  if ! patch -d "$copy" -p1 -s --no-backup-if-mismatch < "$patch"; then
    echo "gating-faults: $name does not apply"
    missed=$((missed + 1))
    continue
  fi

  if sh "$copy/tests/unit/corr/run.sh" > "$copy/run.log" 2>&1; then
    echo "gating-faults: $name passed the correlator bench"
    missed=$((missed + 1))
  elif grep -qF "$expected" "$copy/run.log"; then
    echo "gating-faults: $name caught, $(grep -c '^ERROR' "$copy/run.log") errors, among them: $expected"
    caught=$((caught + 1))
  else
    echo "gating-faults: $name failed without its expected message"
    tail -n 5 "$copy/run.log"
    missed=$((missed + 1))
  fi
done

echo "gating-faults: $caught passed, $missed failed"
[ "$missed" -eq 0 ]
