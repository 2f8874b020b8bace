#!/usr/bin/env bash
# The timing models' group order (flow/lib_order.py, the last step of flow/views_timing.tcl).
# 1. Each committed model is already in that order.
# 2. The base's slow model with scan_en's and test_mode's core_clk groups put before their reg_clk
#    groups, as write_timing_model gave them on another machine, comes out of the step equal to the
#    model from the original order. The same comparison with the step left out must fail.
# 3. A model that the step cannot read (a group left open) fails it.
set -u
cd "$(dirname "$0")/.."

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
status=0
fail() { echo "FAIL: $*"; status=1; }

for model in views/*.lib; do
  python3 flow/lib_order.py "$model" --check || fail "$model is not in the step's order"
done

model=views/whydah_ecc_slow.lib
# Swap the clocks' groups of the two pins with arcs to both clocks, independently of the step:
# every timing group of the pin that names core_clk moves ahead of those that name reg_clk.
python3 - "$model" "$work/swapped.lib" <<'EOF' || fail "could not swap the groups"
import re, sys
lines = open(sys.argv[1]).read().split("\n")
out, i, swapped = [], 0, 0
while i < len(lines):
    line = lines[i]
    match = re.match(r'(\s*)pin\("(scan_en|test_mode)"\) \{$', line)
    if not match:
        out.append(line)
        i += 1
        continue
    indent = match.group(1)
    end = lines.index(indent + "}", i)
    body = lines[i + 1:end]
    head = [l for l in body[:body.index(indent + "  timing() {")]]
    groups, j = [], len(head)
    while j < len(body):
        close = body.index(indent + "  }", j)
        groups.append(body[j:close + 1])
        j = close + 1
    order = sorted(groups, key=lambda g: 0 if any('"core_clk"' in l for l in g) else 1)
    if order == groups:
        order = sorted(groups, key=lambda g: 0 if any('"reg_clk"' in l for l in g) else 1)
    out += [line] + head + [l for g in order for l in g] + [indent + "}"]
    swapped += 1
    i = end + 1
if swapped != 2:
    sys.exit(f"found {swapped} of the two pins")
open(sys.argv[2], "w").write("\n".join(out))
EOF

cmp -s "$model" "$work/swapped.lib" && fail "the swap changed nothing"
diff "$model" "$work/swapped.lib" | grep -c '^[<>].*related_pin' | sed 's/^/related_pin lines moved by the swap: /'

# $1: the order step, or "none"
order_equal() {
  local step=$1
  for name in original swapped; do
    local source=$model
    [ "$name" = swapped ] && source=$work/swapped.lib
    if [ "$step" = none ]; then
      cp "$source" "$work/$name.ordered"
    else
      python3 flow/lib_order.py "$source" -o "$work/$name.ordered" >/dev/null || return 2
    fi
  done
  cmp -s "$work/original.ordered" "$work/swapped.ordered"
}

if order_equal step; then
  echo "with the step: the swapped model equals the original"
else
  fail "with the step, the swapped model differs from the original"
fi
if order_equal none; then
  fail "without the step the swapped model equals the original, so the test shows nothing"
else
  echo "without the step: the swapped model differs from the original, as expected"
fi

# An unreadable model fails the step
head -n 450 "$model" > "$work/open.lib"
if python3 flow/lib_order.py "$work/open.lib" -o "$work/open.out" 2>"$work/open.err"; then
  fail "a model with a group left open passed the step"
else
  echo "a model with a group left open failed the step: $(cat "$work/open.err")"
fi

[ $status -eq 0 ] && echo "lib_order_test: pass" || echo "lib_order_test: FAIL"
exit $status
