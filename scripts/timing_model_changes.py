#!/usr/bin/env python3
# ==========================================================================
# timing_model_changes.py: ports whose timing model figures differ
# ==========================================================================

import re
import sys

# A figure moves when it changes by more than this (fF, ps)
CAPACITANCE_STEP = 0.001
DELAY_STEP = 0.1


def read_pins(path):
    """Pin capacitance and arcs of a Liberty timing model, by pin name.

    Each arc is keyed by related pin, timing type and table, and keeps the
    largest value of its table.
    """
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    pins = {}
    stack = []
    pin = None
    arc = None
    for token in re.finditer(r'(\w+)\s*\(([^)]*)\)\s*\{|\}|(\w+)\s*:\s*([^;]*);|(\w+)\s*\(([^)]*)\)\s*;', text):
        if token.group(1):
            group = token.group(1)
            name = token.group(2).strip(' "')
            stack.append(group)
            if group == "pin":
                pin = name
                pins[pin] = {"capacitance": None, "arcs": {}}
            elif group == "timing" and pin is not None:
                arc = {"related_pin": "", "timing_type": ""}
            elif arc is not None:
                arc["table"] = group
        elif token.group(0) == "}":
            if not stack:
                sys.exit(f"{path}: unbalanced braces")
            group = stack.pop()
            if group == "pin":
                pin = None
            elif group == "timing" and arc is not None:
                arc = None
        elif token.group(3):
            key = token.group(3)
            value = token.group(4).strip(' "')
            if pin is not None and arc is None and key == "capacitance":
                pins[pin]["capacitance"] = float(value)
            elif arc is not None and key in ("related_pin", "timing_type"):
                arc[key] = value
        elif token.group(5) == "values" and arc is not None:
            numbers = [float(item) for item in re.split(r'[",\s]+', token.group(6)) if item]
            if not numbers:
                sys.exit(f"{path}: empty table at pin {pin}")
            key = (arc["related_pin"], arc["timing_type"] or "combinational", arc.get("table", ""))
            pins[pin]["arcs"][key] = max(numbers)
    if stack:
        sys.exit(f"{path}: unbalanced braces")
    if not pins:
        sys.exit(f"{path}: no pin read")
    return pins


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: timing_model_changes.py BEFORE_LIB AFTER_LIB OUTPUT")
    before_path, after_path, output = sys.argv[1:]
    before = read_pins(before_path)
    after = read_pins(after_path)
    if set(before) != set(after):
        sys.exit(f"the models differ in their pins: {sorted(set(before) ^ set(after))}")

    lines = []
    for pin in sorted(before):
        old = before[pin]
        new = after[pin]
        if old["capacitance"] is not None and new["capacitance"] is not None \
                and abs(old["capacitance"] - new["capacitance"]) > CAPACITANCE_STEP:
            lines.append(f"{pin:24s} capacitance  {old['capacitance']:9.4f} fF -> {new['capacitance']:9.4f} fF")
        for key in sorted(set(old["arcs"]) | set(new["arcs"])):
            label = f"{key[1]} to {key[0]}, {key[2]}"
            if key not in old["arcs"]:
                lines.append(f"{pin:24s} arc added    {label}, {new['arcs'][key]:.2f} ps")
            elif key not in new["arcs"]:
                lines.append(f"{pin:24s} arc removed  {label}, {old['arcs'][key]:.2f} ps")
            elif abs(old["arcs"][key] - new["arcs"][key]) > DELAY_STEP:
                lines.append(f"{pin:24s} arc          {label}, {old['arcs'][key]:.2f} ps -> {new['arcs'][key]:.2f} ps")

    with open(output, "w") as handle:
        handle.write(f"# {before_path} -> {after_path}, largest table values\n")
        handle.write("\n".join(lines) + ("\n" if lines else ""))
    print(f"{len({line.split()[0] for line in lines})} ports changed, {len(lines)} figures, in {output}")


if __name__ == "__main__":
    main()
