#!/usr/bin/env python3
# Thermal sensor interface figures in its Liberty views

import re
import sys
from pathlib import Path

# Figures of the specification, in ps
SETUP = 150.0
HOLD = 60.0
VALID = 350.0
EARLIEST = 0.0

INPUTS = ("enable", "select")
OUTPUTS = ("code", "code_valid")
UNITS = {"1ns": 1000.0, "1ps": 1.0, "10ps": 10.0, "100ps": 100.0}


def parse(text):
    """Groups as (kind, name, attributes, children), with simple and complex attributes in one dictionary."""
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\\\n", " ", text)
    tokens = re.findall(r'"[^"]*"|[A-Za-z_][\w.\[\]]*|-?[\d.]+(?:[eE][-+]?\d+)?|[{}();:,]', text)
    position = 0

    def group(kind, name):
        nonlocal position
        attributes, children = {}, []
        while position < len(tokens):
            token = tokens[position]
            if token == "}":
                position += 1
                return (kind, name, attributes, children)
            key = token
            position += 1
            if tokens[position] == ":":
                attributes[key] = tokens[position + 1].strip('"')
                position += 2
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
                continue
            if tokens[position] != "(":
                raise ValueError(f"unexpected {tokens[position]!r} after {key}")
            end = tokens.index(")", position)
            arguments = [item.strip('"') for item in tokens[position + 1:end] if item != ","]
            position = end + 1
            if position < len(tokens) and tokens[position] == "{":
                position += 1
                children.append(group(key, arguments[0] if arguments else ""))
            else:
                attributes[key] = arguments
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
        raise ValueError(f"group {kind} ({name}) is not closed")

    if tokens[:2] != ["library", "("]:
        raise ValueError("no library group")
    position = 5
    return group("library", tokens[2])


def numbers(table):
    values = []
    for row in table[2].get("values", []):
        values += [float(item) for item in row.split(",")]
    if not values:
        raise ValueError(f"{table[0]} holds no values")
    return values


def check_view(path):
    """Every figure that differs from the specification, and a summary."""
    library = parse(path.read_text())
    scale = UNITS.get(library[2].get("time_unit", ""))
    if scale is None:
        raise ValueError(f"unknown time unit {library[2].get('time_unit')}")
    cells = [child for child in library[3] if child[0] == "cell" and child[1] == "thermal_sensor"]
    if len(cells) != 1:
        raise ValueError("no single cell thermal_sensor")
    pins = {child[1]: child for child in cells[0][3] if child[0] in ("pin", "bus")}
    faults = []

    # Collect each pin's arcs on clk by kind, in ps
    def arcs(name):
        found = {}
        if name not in pins:
            faults.append(f"no pin {name}")
            return found
        for timing in (child for child in pins[name][3] if child[0] == "timing"):
            attributes = timing[2]
            if attributes.get("related_pin") != "clk":
                faults.append(f"{name} has an arc on {attributes.get('related_pin')}")
                continue
            kind = attributes.get("timing_type", "combinational")
            if attributes.get("min_delay_flag") == "true":
                kind += " min"
            values = [value * scale for table in timing[3] if table[0] in
                      ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall") for value in numbers(table)]
            found.setdefault(kind, []).extend(values)
        return found

    def expect(name, found, kind, figure):
        values = found.get(kind)
        if not values:
            faults.append(f"{name} has no {kind} arc")
        elif any(abs(value - figure) > 0.05 for value in values):
            faults.append(f"{name} {kind} {min(values):g} to {max(values):g} ps, not {figure:g} ps")

    for name in INPUTS:
        found = arcs(name)
        expect(name, found, "setup_rising", SETUP)
        expect(name, found, "hold_rising", HOLD)
    for name in OUTPUTS:
        found = arcs(name)
        expect(name, found, "rising_edge", VALID)
        expect(name, found, "rising_edge min", EARLIEST)
    if "over_temp" in pins and any(child[0] == "timing" for child in pins["over_temp"][3]):
        faults.append("over_temp has a timing arc")
    return faults


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: scripts/sensor_timing.py LIBERTY...")
    failed = broken = False
    for name in sys.argv[1:]:
        path = Path(name)
        try:
            faults = check_view(path)
        except (OSError, ValueError, IndexError) as error:
            print(f"sensor_timing: views {path.name} FAIL: cannot read it ({error})")
            broken = True
            continue
        if faults:
            print(f"sensor_timing: views {path.name} FAIL: {'; '.join(faults)}")
            failed = True
        else:
            print(f"sensor_timing: views {path.name} PASS: enable and select setup {SETUP:g} ps and hold {HOLD:g} ps, "
                  f"code and code_valid {VALID:g} ps late and {EARLIEST:g} ps early, over_temp without arcs")
    sys.exit(2 if broken else 1 if failed else 0)


if __name__ == "__main__":
    main()
