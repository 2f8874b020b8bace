#!/usr/bin/env python3
"""Puts the timing groups of every pin of a Liberty timing model in a fixed order.

write_timing_model lists a pin's timing groups in an order that the design alone does not fix:
for a pin with setup and hold arcs to both core_clk and reg_clk (scan_en, test_mode), one build
lists reg_clk's groups first and another core_clk's. The content is the same, but a model compared
group by group then differs. This script sorts the timing groups inside each pin by related pin,
timing type, timing sense and condition, with the group's whole text as the last key, and leaves
every other line where it is. It reads the model's text as the writer formats it: one statement
or group header a line, braces outside quoted strings.

    python3 flow/lib_order.py MODEL.lib            rewrites the file in place
    python3 flow/lib_order.py MODEL.lib -o OUT     writes the ordered model to OUT
    python3 flow/lib_order.py MODEL.lib --check    exits 1 if the file is not in this order
"""

import argparse
import re
import sys


class Group:
    def __init__(self, header):
        self.header = header
        self.items = []  # lines (str) and groups (Group)
        self.footer = None

    def lines(self):
        out = [self.header]
        for item in self.items:
            out.extend(item.lines() if isinstance(item, Group) else [item])
        out.append(self.footer)
        return out


def braces(line):
    """Opening minus closing braces of a line, outside quoted strings and comments."""
    text = re.sub(r'"[^"]*"', '""', line)
    text = re.sub(r'/\*.*?\*/', '', text)
    return text.count("{"), text.count("}")


def parse(lines):
    root = Group(None)
    stack = [root]
    for number, line in enumerate(lines, 1):
        opened, closed = braces(line)
        if opened == 1 and closed == 0:
            group = Group(line)
            stack[-1].items.append(group)
            stack.append(group)
        elif opened == 0 and closed == 1 and line.strip() == "}":
            if len(stack) == 1:
                raise ValueError(f"line {number}: a closing brace without a group")
            stack.pop().footer = line
        elif opened == closed:
            stack[-1].items.append(line)
        else:
            raise ValueError(f"line {number}: cannot read {line.strip()!r}")
    if len(stack) != 1:
        raise ValueError(f"{len(stack) - 1} groups are not closed")
    return root


def attribute(group, name):
    for item in group.items:
        if isinstance(item, str):
            match = re.match(r'\s*' + name + r'\s*:\s*"?([^";]*)"?\s*;', item)
            if match:
                return match.group(1).strip()
    return ""


def is_timing(item):
    return isinstance(item, Group) and re.match(r'\s*timing\s*\(', item.header)


def timing_key(group):
    return (attribute(group, "related_pin"), attribute(group, "timing_type"),
            attribute(group, "timing_sense"), attribute(group, "when"), "\n".join(group.lines()))


def order(group, counts):
    if group.header is not None and re.match(r'\s*pin\s*\(', group.header):
        slots = [i for i, item in enumerate(group.items) if is_timing(item)]
        timings = sorted((group.items[i] for i in slots), key=timing_key)
        for i, timing in zip(slots, timings):
            if group.items[i] is not timing:
                counts["moved"] += 1
            group.items[i] = timing
        counts["pins"] += 1
        counts["groups"] += len(slots)
    for item in group.items:
        if isinstance(item, Group):
            order(item, counts)


def ordered_text(text):
    lines = text.split("\n")
    root = parse(lines)
    counts = {"pins": 0, "groups": 0, "moved": 0}
    order(root, counts)
    out = []
    for item in root.items:
        out.extend(item.lines() if isinstance(item, Group) else [item])
    if sorted(out) != sorted(lines):
        raise ValueError("ordering changed the model's lines")
    return "\n".join(out), counts


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("model")
    parser.add_argument("-o", "--output")
    parser.add_argument("--check", action="store_true")
    args = parser.parse_args()
    with open(args.model) as file:
        text = file.read()
    try:
        result, counts = ordered_text(text)
    except ValueError as error:
        print(f"lib_order: {args.model}: {error}", file=sys.stderr)
        return 2
    if counts["pins"] == 0:
        print(f"lib_order: {args.model}: no pin groups", file=sys.stderr)
        return 2
    summary = f"{counts['pins']} pins, {counts['groups']} timing groups, {counts['moved']} moved"
    if args.check:
        print(f"lib_order: {args.model}: {summary}")
        return 1 if result != text else 0
    with open(args.output or args.model, "w") as file:
        file.write(result)
    print(f"lib_order: {args.output or args.model}: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
