#!/usr/bin/env python3
# Hand-off constraints against the project's

import argparse
import re
import sys
from collections import Counter
from pathlib import Path


def unreadable(message):
    print(f"views_compare: error: {message}")
    sys.exit(2)


def read_results(path):
    """Worst slacks, port slacks, check_setup faults, nominal port slacks and unannotated drivers."""
    found = {"worst": {}, "ports": {}, "faults": {}, "nominal": {}, "unannotated": None}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split("\t")
        try:
            if fields[0] == "worst" and len(fields) == 3:
                found["worst"][fields[1]] = float(fields[2])
            elif fields[0] == "port" and len(fields) == 4:
                found["ports"][(fields[1], fields[2])] = None if fields[3] == "-" else float(fields[3])
            elif fields[0] == "setup_fault" and len(fields) == 4:
                found["faults"][(fields[1], fields[2])] = fields[3]
            elif fields[0] == "nominal" and len(fields) == 4:
                found["nominal"][(fields[1], fields[2])] = float(fields[3])
            elif fields[0] == "unannotated" and len(fields) == 3:
                found["unannotated"] = (int(fields[1]), fields[2])
            elif fields[0] != "reference":
                raise ValueError
        except ValueError:
            unreadable(f"line {number} of {path}: {line}")
    if set(found["worst"]) != {"setup", "hold"} or not found["ports"] or found["unannotated"] is None:
        unreadable(f"{path} lacks the worst slacks, the ports or the annotation count")
    return found


def read_warnings(path):
    """Warning texts without their file and line."""
    texts = Counter()
    for line in Path(path).read_text().splitlines():
        if line.strip():
            texts[re.sub(r"\S+ line \d+, ", "", line)] += 1
    return texts


def main():
    parser = argparse.ArgumentParser(description="Compare a session under the hand-off constraints with the project's")
    parser.add_argument("--session", required=True, help="mode and corner, for the messages")
    parser.add_argument("--project", required=True, help="results under the project's constraints")
    parser.add_argument("--handoff", required=True, help="results under the hand-off constraints")
    parser.add_argument("--project-warnings", required=True)
    parser.add_argument("--handoff-warnings", required=True)
    parser.add_argument("--tolerance", type=float, required=True, help="ps")
    parser.add_argument("--ports", required=True, help="the netlist's ports and directions")
    args = parser.parse_args()

    project = read_results(args.project)
    handoff = read_results(args.handoff)
    project_worst, project_ports = project["worst"], project["ports"]
    handoff_worst, handoff_ports = handoff["worst"], handoff["ports"]
    handoff_faults, nominal = handoff["faults"], handoff["nominal"]
    faults = []

    # Every warning must be one that the project's file gives too
    extra = read_warnings(args.handoff_warnings) - read_warnings(args.project_warnings)
    for text, count in extra.items():
        faults.append(f"reading the hand-off constraints warns {count} times: {text}")

    # Every driven net must have parasitics
    count, sample = handoff["unannotated"]
    if count:
        faults.append(f"{count} drivers without parasitics, such as {sample}")

    # Every fault of check_setup must be a waived unconstrained endpoint
    for (fault, name), reason in sorted(handoff_faults.items()):
        if reason == "-":
            faults.append(f"check_setup: {fault} {name}")

    # Compare the worst slacks and every port's
    for check in ("setup", "hold"):
        difference = handoff_worst[check] - project_worst[check]
        print(f"views_compare: {args.session} worst {check} {handoff_worst[check]:.2f} ps, project's "
              f"{project_worst[check]:.2f} ps, difference {difference:+.2f} ps")
        if abs(difference) > args.tolerance:
            faults.append(f"worst {check} slack differs by {difference:+.2f} ps")
    if set(project_ports) != set(handoff_ports):
        faults.append("the two sessions list other ports")
    largest = 0.0
    for key in sorted(set(project_ports) & set(handoff_ports)):
        mine, theirs = handoff_ports[key], project_ports[key]
        if (mine is None) != (theirs is None):
            shown = ["unconstrained" if value is None else f"{value:.2f} ps" for value in (mine, theirs)]
            faults.append(f"{key[1]} {key[0]} slack is {shown[0]} against {shown[1]}")
            continue
        if mine is None:
            continue
        largest = max(largest, abs(mine - theirs))
        if abs(mine - theirs) > args.tolerance:
            faults.append(f"{key[1]} {key[0]} slack {mine:.2f} ps against {theirs:.2f} ps")
    timed = sum(1 for value in handoff_ports.values() if value is not None)
    waived = sum(1 for reason in handoff_faults.values() if reason != "-")
    print(f"views_compare: {args.session} {timed} port slacks, largest difference {largest:.2f} ps, "
          f"{waived} waived unconstrained endpoints")

    # Report what the block's own OCV costs each group of data inputs
    if nominal:
        directions = dict(line.split("\t") for line in Path(args.ports).read_text().splitlines())
        costs = {}
        for (check, name), value in nominal.items():
            derated = handoff_ports.get((check, name))
            if directions.get(name) != "input" or name in ("clk", "ring_clk") or derated is None:
                continue
            group = re.sub(r"\[\d+\]$", "", name)
            if group.startswith("pkt_") or (group.startswith("ring_") and group != "ring_rst_n"):
                group = group.split("_")[0] + "_*"
            costs.setdefault(group, {}).setdefault(check, []).append(value - derated)
        for group in sorted(costs):
            figures = ", ".join(f"{max(values):.1f} ps of {check}" for check, values in sorted(costs[group].items(),
                                                                                          reverse=True))
            print(f"views_compare: {args.session} OCV costs {group} up to {figures}")

    for fault in faults[:20]:
        print(f"views_compare: {args.session} fault: {fault}")
    if len(faults) > 20:
        print(f"views_compare: {args.session} and {len(faults) - 20} more faults")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
