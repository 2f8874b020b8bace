#!/bin/bash
# The power-up runs pass on the RTL and fail on each patched copy in tests/cases/powerup
set -euo pipefail
cd "$(dirname "$0")/.."

work=build/powerup_test
rm -rf "$work"
mkdir -p "$work"
status=0

if ! bash scripts/powerup.sh rtl 1 400 | tail -n 3; then
  echo "the power-up runs fail on the RTL"
  status=1
fi

for patch in tests/cases/powerup/*.patch; do
  name=$(basename "$patch" .patch)
  mkdir -p "$work/$name"
  cp -r rtl "$work/$name/"
  patch -d "$work/$name" -p1 --fuzz=0 --batch --quiet -i "$PWD/$patch"
  if bash scripts/powerup.sh "$work/$name/rtl" 1 400 > "$work/$name/check.log" 2>&1; then
    echo "$name: passed, but must fail"
    status=1
  elif grep -q "^POWERUP FAIL: [0-9]* of 400 runs failed" "$work/$name/check.log"; then
    echo "$name: fails as it must ($(grep '^POWERUP FAIL: ' "$work/$name/check.log" | cut -d' ' -f3-))"
  else
    echo "$name: the runs did not happen"
    tail -n 3 "$work/$name/check.log"
    status=1
  fi
done

exit $status
