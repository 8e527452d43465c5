#!/usr/bin/env python3
# Power split of the sign-off runs

import argparse
import csv
import json
import os
import sys
import tomllib

LEVELS = ("sav_slice", "sav_confirm", "sav_top")
PARTITIONS = {"sav_slice": ["u_slice0", "u_slice1", "u_slice2", "u_slice3"], "sav_confirm": ["u_confirm"]}


class SplitError(Exception):
    pass


def say(text):
    print(f"power_split: {text}", flush=True)


def macro_settings(config, level):
    # Follow the includes of a level's configuration to its macro figures
    figures = {}
    pending = [os.path.join(config, f"{level}.toml")]
    seen = set()
    while pending:
        path = pending.pop()
        if path in seen:
            continue
        seen.add(path)
        with open(path, "rb") as file:
            settings = tomllib.load(file)
        figures.update(settings.get("power", {}).get("macro_mw", {}))
        includes = settings.get("include", [])
        if isinstance(includes, str):
            includes = [includes]
        root = os.path.dirname(os.path.dirname(os.path.abspath(path)))
        pending.extend(os.path.join(root, include) for include in includes)
    return figures


def read_level(signoff, level):
    report_path = os.path.join(signoff, level, "report.json")
    table_path = os.path.join(signoff, level, "power", "instances.tsv")
    with open(report_path) as file:
        report = json.load(file)
    check = report.get("checks", {}).get("power")
    if not check or check.get("status") not in ("pass", "fail", "open"):
        raise SplitError(f"{report_path} has no power check that ran")
    total = check["figures"]["power_mw"]["value"]
    macro = check["figures"]["macro_power_mw"]["value"]
    instances = []
    with open(table_path) as file:
        for row in csv.DictReader(file, delimiter="\t"):
            instances.append((row["instance"], row["cell"], float(row["total_w"]) * 1e3))
    if not instances:
        raise SplitError(f"{table_path} lists no instance")
    window = check["figures"]["workload_ns"]["value"]
    return {"verdict": report.get("verdict"), "total": total, "macro": macro, "window": window,
            "instances": instances, "notes": check.get("notes", []), "items": check.get("items", [])}


def main():
    parser = argparse.ArgumentParser(description="Split the sign-off's power by level and macro class.")
    parser.add_argument("--signoff", default="build/signoff", help="sign-off output folder (default build/signoff)")
    parser.add_argument("--config", default="signoff", help="sign-off configuration folder (default signoff)")
    arguments = parser.parse_args()

    try:
        runs = {}
        for level in LEVELS:
            say(f"reading {os.path.join(arguments.signoff, level)}")
            runs[level] = read_level(arguments.signoff, level)
            runs[level]["added"] = macro_settings(arguments.config, level)
            for item in runs[level]["items"]:
                if item["name"] == "total":
                    say(f"{level}: {item['text']}, activity over {runs[level]['window']:,.1f} ns")

        # Split each level into its standard cells and its macros
        split = {}
        for level in LEVELS:
            run = runs[level]
            cells = 0.0
            macros = {}
            for instance, cell, power in run["instances"]:
                if "_ASAP7_" in cell:
                    cells += power
                    continue
                if level == "sav_top" and cell in PARTITIONS:
                    if instance not in PARTITIONS[cell]:
                        raise SplitError(f"sav_top has an unexpected partition instance {instance}")
                    continue
                count, liberty = macros.get(cell, (0, 0.0))
                macros[cell] = (count + 1, liberty + power + run["added"].get(cell, 0.0))
            split[level] = {"cells": cells, "macros": macros}
            counted = cells + sum(power for _, power in macros.values())
            if level != "sav_top" and abs(counted - run["total"]) > 0.01:
                raise SplitError(f"{level}: the split adds to {counted:.3f} mW against {run['total']:.3f} mW")

        # Count every partition copy with its own run's figure, as the top's run does
        top = split["sav_top"]
        total = top["cells"] + sum(power for _, power in top["macros"].values())
        for level, instances in PARTITIONS.items():
            total += len(instances) * runs[level]["total"]
        if abs(total - runs["sav_top"]["total"]) > 0.01:
            raise SplitError(f"the split adds to {total:.3f} mW against the top's {runs['sav_top']['total']:.3f} mW")
    except (SplitError, OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        say(f"ERROR: {error}")
        return 1

    # Print the split by level
    print()
    print(f"{'Part':<36} {'Count':>5} {'Each (mW)':>10} {'Total (mW)':>11}")
    print(f"{'top, own standard cells':<36} {'':>5} {'':>10} {top['cells']:>11.2f}")
    for cell, (count, power) in sorted(top["macros"].items()):
        print(f"{'top, ' + cell:<36} {count:>5} {power / count:>10.2f} {power:>11.2f}")
    for level, instances in PARTITIONS.items():
        for instance in instances:
            print(f"{instance + ' (' + level + ')':<36} {1:>5} {runs[level]['total']:>10.2f} {runs[level]['total']:>11.2f}")
    print(f"{'block':<36} {'':>5} {'':>10} {total:>11.2f}")

    # Print the split by class
    classes = {"standard cells": top["cells"]}
    counts = {}
    for level, instances in PARTITIONS.items():
        copies = len(instances)
        classes["standard cells"] += copies * split[level]["cells"]
        for cell, (count, power) in split[level]["macros"].items():
            classes[cell] = classes.get(cell, 0.0) + copies * power
            counts[cell] = counts.get(cell, 0) + copies * count
    for cell, (count, power) in top["macros"].items():
        classes[cell] = classes.get(cell, 0.0) + power
        counts[cell] = counts.get(cell, 0) + count
    print()
    print(f"{'Class':<36} {'Count':>5} {'Each (mW)':>10} {'Total (mW)':>11} {'Liberty (mW)':>12} {'Added (mW)':>11}")
    for cell, power in classes.items():
        if cell == "standard cells":
            print(f"{cell:<36} {'':>5} {'':>10} {power:>11.2f}")
            continue
        added = next((run["added"][cell] for run in runs.values() if cell in run["added"]), 0.0)
        each = power / counts[cell]
        print(f"{cell:<36} {counts[cell]:>5} {each:>10.2f} {power:>11.2f} {each - added:>12.2f} {added:>11.2f}")
    print()
    for level in LEVELS:
        for note in runs[level]["notes"]:
            say(f"{level} note: {note}")
    say("done")
    return 0


if __name__ == "__main__":
    sys.exit(main())
