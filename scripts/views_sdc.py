#!/usr/bin/env python3
# Hand-off constraints of sav_top

import argparse
import re
import sys
from pathlib import Path

CORNERS = ("SS", "TT", "FF")
NUMBER = r"-?\d+(?:\.\d+)?"

# Lines of the project's file that the hand-off file rewrites
HELPER = re.compile(r"^source /opt/signoff/sdc\.tcl\s*$")
REFERENCE = re.compile(r"^set (\w+) \[at_mean_arrival (\w+)\]\s*$")
PORT_DELAY = re.compile(
    r"^(\s*)(set_input_delay|set_output_delay) \{\*\}\$(\w+)((?: -(?:max|min))?) (" + NUMBER + r") (\S.*)$")
HELPER_WORDS = re.compile(r"at_mean_arrival|mean_clock_arrival|clock_arrival|clock_tree_built|/opt/signoff")


def fail(message):
    print(f"views_sdc: FAIL: {message}")
    sys.exit(1)


def read_references(path, mode):
    """Reference register, late and early arrival of each clock at each corner."""
    found = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 6 or fields[0] not in CORNERS:
            fail(f"unreadable line {number} of {path}: {line}")
        corner, clock, pin, late, early, line_mode = fields
        if line_mode != mode:
            continue
        try:
            found[(corner, clock)] = (pin, float(late), float(early))
        except ValueError:
            fail(f"unreadable arrival on line {number} of {path}: {line}")
    return found


def variable(clock, side):
    return f"{clock}_reference_{side}"


def rewrite_delay(match, clocks, bound_ports):
    """The port delay with its reference register replaced by figures."""
    indent, command, name, side, value, objects = match.groups()
    if name not in clocks:
        fail(f"${name} is no reference set by at_mean_arrival: {match.group(0)}")
    clock = clocks[name]
    sides = [side.strip()] if side else ["-max", "-min"]
    lines = []
    if command == "set_output_delay" and objects.strip() in bound_ports:
        # The timer leaves an output's reference out of a bound that ignores
        # clock latency, which is this port's only path.
        for bound in sides:
            lines.append(f"{indent}{command} -clock {clock} {bound} {value} {objects}")
        return lines
    for bound in sides:
        # The timer takes the reference register's late arrival for every
        # maximum and its early one for every minimum, at outputs too, where
        # the arrival moves the capture and so is taken off the delay.
        reference = variable(clock, "late" if bound == "-max" else "early")
        sign = "+" if command == "set_input_delay" else "-"
        figure = f"[expr {{{value} {sign} ${reference}}}]"
        lines.append(f"{indent}{command} -clock {clock} {bound} {figure} {objects}")
    return lines


def reference_block(references, clocks, mode):
    lines = [
        "# Clock arrival at the port budgets' reference registers (ps)",
        "# The project's constraints count every port budget from the register",
        "# nearest the block's mean clock arrival. These are that register's late",
        "# and early arrival, measured flat on the final layout with the 5% OCV",
        "# derates below. Every maximum delay takes the late one and every minimum",
        "# the early one, at outputs too, as the timer does with the register.",
        "# Set sav_top_corner to the session's corner first.",
        "if {![info exists sav_top_corner]} {",
        '  error "set sav_top_corner to SS, TT or FF before reading the sav_top constraints"',
        "}",
        "switch -- $sav_top_corner {",
    ]
    for corner in CORNERS:
        lines.append(f"  {corner} {{")
        for clock in clocks.values():
            if (corner, clock) not in references:
                fail(f"no {mode} reference of {clock} at {corner}")
            pin, late, early = references[(corner, clock)]
            lines.append(f"    # {pin}")
            lines.append(f"    set {variable(clock, 'late')} {late:.2f}")
            lines.append(f"    set {variable(clock, 'early')} {early:.2f}")
        lines.append("  }")
    lines += [
        "  default {",
        '    error "sav_top_corner is $sav_top_corner, where SS, TT or FF is needed"',
        "  }",
        "}",
        "",
    ]
    return lines


def main():
    parser = argparse.ArgumentParser(description="Write the stand-alone hand-off SDC of one mode")
    parser.add_argument("--mode", required=True)
    parser.add_argument("--sdc", required=True, help="the project's constraints of that mode")
    parser.add_argument("--references", required=True, help="corner, clock, pin, late, early and mode a line")
    parser.add_argument("--run", required=True, help="name of the run that measured the references")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    source = Path(args.sdc).read_text().splitlines()
    references = read_references(args.references, args.mode)

    # Find the reference variables ahead of their use
    clocks = {}
    for line in source:
        match = REFERENCE.match(line)
        if match:
            clocks[match.group(1)] = match.group(2)
    if not clocks:
        fail(f"{args.sdc} sets no reference with at_mean_arrival")

    # Find the output ports that end a bound ignoring clock latency
    bound_ports = set()
    for line in source:
        match = re.match(r"^\s*set_max_delay .*-ignore_clock_latency .*-to (\[get_ports \S+\])\s*$", line)
        if match:
            bound_ports.add(match.group(1))

    # Rewrite the project's file line by line
    body = []
    rewritten = 0
    for number, line in enumerate(source, 1):
        if number == 1 and line.startswith("#"):
            continue
        if HELPER.match(line) or REFERENCE.match(line):
            continue
        match = PORT_DELAY.match(line)
        if match:
            body += rewrite_delay(match, clocks, bound_ports)
            rewritten += 1
            continue
        if HELPER_WORDS.search(line) or any(re.search(rf"\${name}\b", line) for name in clocks):
            fail(f"line {number} of {args.sdc} uses the port budget helper in a form not handled: {line.strip()}")
        if re.match(r"^\s*source\b", line):
            fail(f"line {number} of {args.sdc} sources another file: {line.strip()}")
        body.append(line)
    while body and not body[0].strip():
        body.pop(0)

    header = [
        f"# sav_top hand-off constraints, {args.mode} mode",
        f"# Generated by scripts/views_sdc.py from {args.sdc}",
        f"# and the clock arrivals of run {args.run}. Edit the project's constraints,",
        "# not this file.",
        "",
    ]
    footer = [
        "",
        "# Hand-off additions",
        "# The block is timed with its clock tree, and the partitions' SRAMs carry",
        "# twice the cell derate, as in the partitions' own constraints, because",
        "# they have only a typical view.",
        "set_propagated_clock [all_clocks]",
        "set_operating_conditions -analysis_type on_chip_variation",
        "set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]",
        "set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]",
    ]
    text = header + reference_block(references, clocks, args.mode) + body + footer
    Path(args.out).write_text("\n".join(text) + "\n")
    print(f"views_sdc: {args.mode} written to {args.out}, {rewritten} port delays of "
          f"{', '.join(sorted(clocks.values()))} given at {len(CORNERS)} corners")


if __name__ == "__main__":
    main()
