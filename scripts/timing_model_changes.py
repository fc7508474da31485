#!/usr/bin/env python3
# ==========================================================================
# timing_model_changes.py: ports whose timing model figures differ
# ==========================================================================

import bisect
import os
import re
import sys
from decimal import Decimal, InvalidOperation

# A figure moves when it changes by more than this
CAPACITANCE_STEP = Decimal("0.001")
DELAY_STEP       = Decimal("0.1")

# Model units in ps and fF
TIME_UNITS        = {"1ps": Decimal(1), "10ps": Decimal(10), "100ps": Decimal(100), "1ns": Decimal(1000)}
CAPACITANCE_UNITS = {"ff": Decimal(1), "pf": Decimal(1000)}

# Delay and check tables
DELAY_TABLES = ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")

TOKEN = re.compile(r'''
    (?P<space>   (?:\s|\\\r?\n)+ )
  | (?P<comment> /\*.*?\*/ )
  | (?P<open>    /\* )
  | (?P<string>  "(?:[^"\\]|\\.)*" )
  | (?P<word>    [^\s(){}:;,"\\]+ )
  | (?P<mark>    [(){}:;,] )
''', re.S | re.X)


class ModelError(Exception):
    pass


class Group:
    def __init__(self, kind, names, line):
        self.kind       = kind
        self.names      = names
        self.line       = line
        self.attributes = []
        self.groups     = []

    def label(self):
        return f"{self.kind}({', '.join(self.names)}) at line {self.line}"

    # Simple attributes hold a text, complex ones a list
    def attribute(self, name, form=str):
        found = [value for key, value in self.attributes if key == name]
        if len(found) > 1:
            raise ModelError(f"{self.label()}: {name} given {len(found)} times")
        if found and not isinstance(found[0], form):
            raise ModelError(f"{self.label()}: {name} is not a {'simple' if form is str else 'complex'} attribute")
        return found[0] if found else None


# --------------------------------------------------------------------------
# Liberty reader
# --------------------------------------------------------------------------

class Parser:
    def __init__(self, text):
        self.breaks = [match.start() for match in re.finditer(r"\n", text)]
        self.tokens = []
        position = 0
        while position < len(text):
            match = TOKEN.match(text, position)
            if match is None or match.lastgroup == "open":
                what = {'"': "a string", "/": "a comment"}.get(text[position], "a character")
                raise ModelError(f"line {self.line(position)}: cannot read {what} here, "
                                 f"{text[position:position + 20]!r}, or the file is cut off")
            if match.lastgroup == "string":
                value = re.sub(r"\\\r?\n", "", match.group()[1:-1])
                self.tokens.append(("string", value, position))
            elif match.lastgroup in ("word", "mark"):
                self.tokens.append((match.lastgroup, match.group(), position))
            position = match.end()
        self.index = 0

    def line(self, position):
        return bisect.bisect_left(self.breaks, position) + 1

    def next(self, where):
        if self.index >= len(self.tokens):
            raise ModelError(f"the file ends inside {where}")
        token = self.tokens[self.index]
        self.index += 1
        return token

    def fail(self, token, message):
        raise ModelError(f"line {self.line(token[2])}: {message}, found {token[1]!r}")

    def body(self, group):
        while True:
            token = self.next(group.label())
            if token[:2] == ("mark", "}"):
                return group
            if token[0] != "word":
                self.fail(token, f"expected a name in {group.label()}")
            name = token[1]
            mark = self.next(group.label())

            # Simple attribute
            if mark[:2] == ("mark", ":"):
                values = []
                while True:
                    item = self.next(group.label())
                    if item[:2] == ("mark", ";"):
                        break
                    if item[0] == "mark":
                        self.fail(item, f"expected a value of {name}")
                    values.append(item[1])
                if not values:
                    self.fail(mark, f"{name} has no value")
                group.attributes.append((name, " ".join(values)))
                continue

            if mark[:2] != ("mark", "("):
                self.fail(mark, f"expected ':' or '(' after {name}")

            # Complex attribute or group
            arguments = []
            while True:
                item = self.next(group.label())
                if item[:2] == ("mark", ")"):
                    break
                if item[:2] == ("mark", ","):
                    continue
                if item[0] == "mark":
                    self.fail(item, f"expected an argument of {name}")
                arguments.append(item[1])
            end = self.next(group.label())
            if end[:2] == ("mark", ";"):
                group.attributes.append((name, arguments))
            elif end[:2] == ("mark", "{"):
                group.groups.append(self.body(Group(name, arguments, self.line(token[2]))))
            else:
                self.fail(end, f"expected ';' or '{{' after {name}(...)")

    def library(self):
        if not self.tokens:
            raise ModelError("the file is empty")
        libraries = []
        while self.index < len(self.tokens):
            start = self.next("the file")
            if start[:2] != ("word", "library"):
                self.fail(start, "expected the library group")
            header = [self.next("the library header") for _ in range(4)]
            if [token[1] for token in header[0::2]] != ["(", ")"] or header[3][:2] != ("mark", "{"):
                self.fail(start, "expected library (NAME) {")
            libraries.append(self.body(Group("library", [header[1][1]], self.line(start[2]))))
        if len(libraries) != 1:
            raise ModelError(f"{len(libraries)} library groups, not one")
        return libraries[0]


def numbers(text, where):
    values = []
    for item in re.split(r"[,\s]+", text.strip()):
        if not item:
            continue
        try:
            value = Decimal(item)
        except InvalidOperation:
            raise ModelError(f"{where}: {item!r} is not a number") from None
        if not value.is_finite():
            raise ModelError(f"{where}: {item!r} is not a number")
        values.append(value)
    return values


# --------------------------------------------------------------------------
# Pins and arcs
# --------------------------------------------------------------------------

class Pin:
    def __init__(self, name, direction, capacitance, line):
        self.name        = name
        self.direction   = direction
        self.capacitance = capacitance
        self.line        = line
        self.arcs        = {}

    def related_pins(self):
        return sorted({key[0] for key in self.arcs})

    def span(self, related):
        ranges = [extent for key, extent in self.arcs.items() if key[0] == related]
        return min(low for low, _ in ranges), max(high for _, high in ranges)


def read_timing(pin, group, time_scale, ties):
    related   = " ".join((group.attribute("related_pin") or "").split())
    kind      = group.attribute("timing_type") or "combinational"
    sense     = group.attribute("timing_sense") or ""
    conditions = {name: group.attribute(name) for name in ("sdf_cond", "when", "min_delay_flag")}
    condition  = " ".join(f"{name} {value}" for name, value in conditions.items() if value is not None)

    # Groups of one kind are numbered in the order read
    tie = (related, kind, sense, condition)
    index = ties.get(tie, 0)
    ties[tie] = index + 1

    tables = 0
    for table in group.groups:
        if table.kind not in DELAY_TABLES:
            continue
        where = f"pin {pin.name}, {table.label()}"
        rows = table.attribute("values", list)
        if rows is None:
            raise ModelError(f"{where}: no values")
        values = [value * time_scale for text in rows for value in numbers(text, where)]
        if not values:
            raise ModelError(f"{where}: empty table")
        key = (related, kind, sense, condition, index, table.kind)
        if key in pin.arcs:
            raise ModelError(f"{where}: second {table.kind} table in one timing group")
        pin.arcs[key] = (min(values), max(values))
        tables += 1
    if tables == 0:
        raise ModelError(f"pin {pin.name}, {group.label()}: timing group without a delay or check table")


def read_pin(group, time_scale, capacitance_scale, pins):
    if len(group.names) != 1:
        raise ModelError(f"{group.label()}: a pin group must name one pin")
    name = group.names[0]
    if name in pins:
        raise ModelError(f"{group.label()}: pin {name} given twice, first at line {pins[name].line}")
    direction = group.attribute("direction")
    if direction is None:
        raise ModelError(f"{group.label()}: no direction")
    capacitance = group.attribute("capacitance")
    if capacitance is not None:
        values = numbers(capacitance, f"{group.label()}, capacitance")
        if len(values) != 1:
            raise ModelError(f"{group.label()}: capacitance is not one number")
        capacitance = values[0] * capacitance_scale
    pin = Pin(name, direction, capacitance, group.line)
    ties = {}
    for timing in group.groups:
        if timing.kind == "timing":
            read_timing(pin, timing, time_scale, ties)
    pins[name] = pin


def read_model(path):
    with open(path, encoding="utf-8") as handle:
        text = handle.read()
    library = Parser(text).library()

    # Units
    time_unit = library.attribute("time_unit")
    if time_unit is None or time_unit.replace(" ", "").lower() not in TIME_UNITS:
        raise ModelError(f"time_unit {time_unit} is not one of {', '.join(TIME_UNITS)}")
    time_scale = TIME_UNITS[time_unit.replace(" ", "").lower()]
    load_unit = library.attribute("capacitive_load_unit", list)
    if load_unit is None or len(load_unit) != 2 or load_unit[1].lower() not in CAPACITANCE_UNITS:
        raise ModelError(f"capacitive_load_unit {load_unit} is not a number with ff or pf")
    capacitance_scale = numbers(load_unit[0], "capacitive_load_unit")[0] * CAPACITANCE_UNITS[load_unit[1].lower()]

    cells = [group for group in library.groups if group.kind == "cell"]
    if len(cells) != 1:
        raise ModelError(f"{len(cells)} cells, not the one of a block")

    # Pins, also those of buses and bundles
    pins = {}
    buses = set()
    for group in cells[0].groups:
        if group.kind == "pin":
            read_pin(group, time_scale, capacitance_scale, pins)
        elif group.kind in ("bus", "bundle"):
            buses.update(group.names)
            for member in group.groups:
                if member.kind == "pin":
                    read_pin(member, time_scale, capacitance_scale, pins)
                elif member.kind == "timing":
                    raise ModelError(f"{group.label()}: timing group outside a pin")
        elif group.kind == "timing":
            raise ModelError(f"{group.label()}: timing group outside a pin")
    if not pins:
        raise ModelError("no pin read")

    # Every related pin is a pin or bus of the model
    for pin in pins.values():
        for related in pin.related_pins():
            for name in related.split():
                if name not in pins and name not in buses:
                    raise ModelError(f"pin {pin.name}: related pin {name} is not a pin of the model")
    return pins


# --------------------------------------------------------------------------
# Comparison
# --------------------------------------------------------------------------

def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def picoseconds(value):
    return f"{value:.2f}"


def femtofarads(value):
    return "none" if value is None else f"{value:.3f}"


def arc_label(key):
    related, kind, sense, condition, index, table = key
    return " ".join(part for part in (kind, sense, condition, table, f"#{index}") if part)


def compare(before, after):
    if set(before) != set(after):
        removed = sorted(set(before) - set(after), key=natural)
        added   = sorted(set(after) - set(before), key=natural)
        raise ModelError(f"the models differ in their pins, {len(removed)} only before "
                         f"({' '.join(removed[:8])}), {len(added)} only after ({' '.join(added[:8])})")

    lines = []
    def line(port, change, related, old, new, unit, note=""):
        related = related or "none"
        lines.append(f"{port:<24} {change:<12} {related:<10} {old:>10} -> {new:>10} {unit} {note}".rstrip())

    for name in sorted(before, key=natural):
        old = before[name]
        new = after[name]
        if old.direction != new.direction:
            raise ModelError(f"pin {name} is {old.direction} before and {new.direction} after")

        # Pin capacitance
        if (old.capacitance is None) != (new.capacitance is None) or \
                (old.capacitance is not None and abs(old.capacitance - new.capacitance) > CAPACITANCE_STEP):
            line(name, "capacitance", "-", femtofarads(old.capacitance), femtofarads(new.capacitance), "fF")

        # Arcs that only one model has
        for key in sorted(set(old.arcs) | set(new.arcs)):
            if key in old.arcs and key in new.arcs:
                continue
            extent = old.arcs.get(key) or new.arcs.get(key)
            span = f"{picoseconds(extent[0])}..{picoseconds(extent[1])}"
            if key in new.arcs:
                line(name, "arc added", key[0], "none", span, "ps", arc_label(key))
            else:
                line(name, "arc removed", key[0], span, "none", "ps", arc_label(key))

        # Earliest and latest value from each related pin. An output that
        # moves in either is listed with both, the paths an integrator times.
        for related in sorted(set(old.related_pins()) & set(new.related_pins())):
            old_earliest, old_latest = old.span(related)
            new_earliest, new_latest = new.span(related)
            earliest_moved = abs(old_earliest - new_earliest) > DELAY_STEP
            latest_moved   = abs(old_latest - new_latest) > DELAY_STEP
            both = new.direction == "output" and (earliest_moved or latest_moved)
            if earliest_moved or both:
                line(name, "earliest arc", related, picoseconds(old_earliest), picoseconds(new_earliest), "ps")
            if latest_moved or both:
                line(name, "latest arc", related, picoseconds(old_latest), picoseconds(new_latest), "ps")
    return lines


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: timing_model_changes.py BEFORE_LIB AFTER_LIB OUTPUT")
    before_path, after_path, output = sys.argv[1:]

    # A failed comparison leaves no output behind
    if os.path.exists(output):
        os.remove(output)

    models = []
    for path in (before_path, after_path):
        try:
            models.append(read_model(path))
        except (ModelError, OSError, UnicodeDecodeError) as error:
            sys.exit(f"timing_model_changes: {path}: {error}")
    try:
        lines = compare(*models)
    except ModelError as error:
        sys.exit(f"timing_model_changes: {before_path} and {after_path}: {error}")

    with open(output, "w") as handle:
        handle.write(f"# timing_model_changes.py: {before_path} -> {after_path}, "
                     f"changes above {DELAY_STEP} ps and {CAPACITANCE_STEP} fF\n")
        handle.writelines(text + "\n" for text in lines)
    ports = len({text.split()[0] for text in lines})
    print(f"{ports} ports changed, {len(lines)} lines, in {output}")


if __name__ == "__main__":
    main()
