#!/usr/bin/env python3
"""Writes the pin limits of flow/lib/view_limits.tcl into the Liberty view that it was taken for."""
import argparse
import os
import re
import sys
import tempfile

TIME_UNITS = {"fs": 1e-3, "ps": 1.0, "ns": 1e3, "us": 1e6}
CAP_UNITS = {"ff": 1.0, "pf": 1e3, "nf": 1e6}
ATTRIBUTE = {"input": "max_transition", "output": "max_capacitance"}


def fail(message):
    print(f"lib_pin_limits: {message}", file=sys.stderr)
    sys.exit(1)


def units(text):
    time = re.search(r'^\s*time_unit\s*:\s*"?(\d+)\s*(\w+)"?\s*;', text, re.M)
    cap = re.search(r"^\s*capacitive_load_unit\s*\(\s*(\d+)\s*,\s*(\w+)\s*\)", text, re.M)
    if not time or time.group(2).lower() not in TIME_UNITS:
        fail("no time_unit in ps, ns, fs or us in the Liberty header")
    if not cap or cap.group(2).lower() not in CAP_UNITS:
        fail("no capacitive_load_unit in fF, pF or nF in the Liberty header")
    # table figures are in ps and fF
    return {
        "max_transition": float(time.group(1)) * TIME_UNITS[time.group(2).lower()],
        "max_capacitance": float(cap.group(1)) * CAP_UNITS[cap.group(2).lower()],
    }


def pin_groups(lines):
    """Name, direction, line of the direction and attributes of every pin group."""
    pins = {}
    stack = []
    for number, line in enumerate(lines):
        code = re.sub(r'"[^"]*"', '""', line)
        head = re.match(r'\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{', line)
        if head:
            stack.append({"type": head.group(1), "name": head.group(2), "attributes": {}})
            if head.group(1) == "pin":
                if head.group(2) in pins:
                    fail(f"pin {head.group(2)} appears twice")
                pins[head.group(2)] = stack[-1]
        elif stack:
            attribute = re.match(r"\s*(\w+)\s*:\s*([^;]*);", line)
            if attribute:
                stack[-1]["attributes"][attribute.group(1)] = attribute.group(2).strip()
                if attribute.group(1) == "direction":
                    stack[-1]["line"] = number
        depth = code.count("{") - code.count("}") - (1 if head else 0)
        for _ in range(depth):
            stack.append({"type": None, "name": None, "attributes": {}})
        for _ in range(-depth):
            if not stack:
                fail(f"unbalanced braces at line {number + 1}")
            stack.pop()
    if stack:
        fail("the Liberty file ends inside a group")
    return pins


def read_table(path):
    rows = {}
    with open(path) as table:
        for line in table:
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if len(fields) < 3:
                fail(f"short row in {path}: {line.strip()}")
            pin, direction, attribute = fields[:3]
            if pin in rows:
                fail(f"pin {pin} twice in {path}")
            if attribute == "none":
                rows[pin] = (direction, None, None)
                continue
            if ATTRIBUTE.get(direction) != attribute or len(fields) < 4:
                fail(f"row of {pin} in {path} is not '<pin> input max_transition <ps>' or '<pin> output max_capacitance <fF>'")
            value = float(fields[3])
            if not value > 0:
                fail(f"limit of {pin} is {value}")
            rows[pin] = (direction, attribute, value)
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("liberty")
    parser.add_argument("table")
    parser.add_argument("--output", help="written in place by default")
    arguments = parser.parse_args()

    with open(arguments.liberty) as source:
        text = source.read()
    scale = units(text)
    lines = text.splitlines(keepends=True)
    pins = pin_groups(lines)
    rows = read_table(arguments.table)
    if not pins:
        fail(f"no pin groups in {arguments.liberty}")

    missing = sorted(set(rows) - set(pins))
    if missing:
        fail(f"{len(missing)} pins of the table are not in the Liberty file: {' '.join(missing[:5])}")
    unlisted = sorted(set(pins) - set(rows))
    if unlisted:
        fail(f"{len(unlisted)} pins of the Liberty file have no row in the table: {' '.join(unlisted[:5])}")

    inserts = {}
    figures = {"max_transition": [], "max_capacitance": []}
    for pin, (direction, attribute, value) in rows.items():
        group = pins[pin]
        if attribute is None:
            continue
        if group["attributes"].get("direction") != direction:
            fail(f"pin {pin} is {group['attributes'].get('direction')} in the Liberty file, {direction} in the table")
        if attribute in group["attributes"]:
            fail(f"pin {pin} already has {attribute}")
        number = group["line"]
        indent = re.match(r"\s*", lines[number]).group(0)
        inserts[number] = f"{indent}{attribute} : {value / scale[attribute]:.6g};\n"
        figures[attribute].append(value)

    edited = []
    for number, line in enumerate(lines):
        edited.append(line)
        if number in inserts:
            edited.append(inserts[number])

    output = arguments.output or arguments.liberty
    folder = os.path.dirname(os.path.abspath(output))
    with tempfile.NamedTemporaryFile("w", dir=folder, delete=False) as temporary:
        temporary.write("".join(edited))
    os.replace(temporary.name, output)
    os.chmod(output, 0o644)

    summary = []
    for attribute, unit in (("max_transition", "ps"), ("max_capacitance", "fF")):
        values = figures[attribute]
        if values:
            summary.append(f"{len(values)} {attribute} {min(values):.2f} to {max(values):.2f} {unit}")
    print(f"lib_pin_limits: {os.path.basename(output)}: {', '.join(summary)}")


if __name__ == "__main__":
    main()
