#!/bin/sh
# Each planted gating fault of the channelizer is applied to its own copy of the
# sources and must fail the unit bench with the message named on its second line.
# usage: tests/unit/chan/run_faults.sh
set -e
cd "$(dirname "$0")/../../.."
status=0
for patch in tests/faults/gating/chan_*.patch; do
  name=$(basename "$patch" .patch)
  copy=build/faults/gating/$name
  rm -rf "$copy"
  mkdir -p "$copy"
  cp -r rtl tests model "$copy"/
  patch -d "$copy" -p1 -s --no-backup-if-mismatch < "$patch"
  expected=$(sed -n 's/^caught by: //p' "$patch")
  if (cd "$copy" && sh tests/unit/chan/run.sh 6) > "$copy/run.log" 2>&1; then
    echo "gating fault $name passed the bench"
    status=1
  elif ! grep -q "^FAIL.*$expected" "$copy/run.log"; then
    echo "gating fault $name failed the bench without '$expected'"
    tail -n 5 "$copy/run.log"
    status=1
  else
    echo "gating fault $name caught: $(grep -c '^FAIL' "$copy/run.log") failures, first: $(grep -m 1 "^FAIL.*$expected" "$copy/run.log")"
  fi
done
exit $status
