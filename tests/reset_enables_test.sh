#!/bin/bash
# The reset-enable check passes on the RTL and fails on each patched copy in tests/cases/reset_enables
set -euo pipefail
cd "$(dirname "$0")/.."

work=build/reset_enables_test
rm -rf "$work"
mkdir -p "$work"
status=0

if ! python3 scripts/reset_enables.py --work "$work/rtl" | tail -n 1; then
  echo "the check fails on the RTL"
  status=1
fi

for patch in tests/cases/reset_enables/*.patch; do
  name=$(basename "$patch" .patch)
  mkdir -p "$work/$name"
  cp -r rtl "$work/$name/"
  patch -d "$work/$name" -p1 --fuzz=0 --batch --quiet -i "$PWD/$patch"
  if python3 scripts/reset_enables.py --rtl "$work/$name/rtl" --work "$work/$name/check" > "$work/$name/check.log" 2>&1; then
    echo "$name: passed, but must fail"
    status=1
  elif grep -q "^RESET ENABLES FAIL: [0-9]* inputs" "$work/$name/check.log"; then
    echo "$name: fails as it must ($(grep -c ' reaches ' "$work/$name/check.log") inputs)"
  else
    echo "$name: the check did not run"
    tail -n 3 "$work/$name/check.log"
    status=1
  fi
done

exit $status
