#!/usr/bin/env python3
"""Hold buffers by class, slack before repair and hold drift, from the tables
that flow/hold_classes.tcl writes."""

import argparse
import csv
import json
import statistics
import sys
from pathlib import Path

SRAM_MASTERS = ("fakeram_256x128", "fakeram_256x64")
CLASSES = (
    "SRAM input",
    "port path",
    "scan link, same gate",
    "scan link, across gates",
    "data path, same gate",
    "data path, across gates",
    "rest",
)
PATH_FIELDS = ("scene", "start", "start_kind", "start_inst", "start_master", "start_pin",
               "end", "end_kind", "end_inst", "end_master", "end_pin",
               "slack", "launch", "capture", "crpr")

# the drift window starts at the repair stage's target, its hold margin over
# the uncertainty, which the flow's settings give by stage and class; slack
# is taken after the uncertainty
SETTINGS = Path(__file__).with_name("settings.tcl")
MARGINS = {"cts": ("cts_hold_margin", "cts_sram_hold_margin"),
           "route": ("route_hold_margin", "route_sram_hold_margin")}
WINDOW = 10.0


def fail(message):
    print(f"FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def read_table(path, fields):
    if not path.is_file():
        fail(f"{path} is missing")
    with path.open() as file:
        reader = csv.reader(file, delimiter="\t")
        header = next(reader, None)
        if header is None or tuple(header[-len(fields):]) != fields:
            fail(f"{path} has an unexpected header")
        rows = []
        for number, row in enumerate(reader, 2):
            if len(row) != len(header):
                fail(f"{path}:{number} has {len(row)} fields, not {len(header)}")
            rows.append(dict(zip(header, row)))
    return rows


def repair_targets(repair):
    values = {}
    for line in SETTINGS.read_text().splitlines():
        words = line.split()
        if len(words) == 3 and words[0] == "set":
            values[words[1]] = words[2]
    targets = []
    for name in MARGINS[repair]:
        if name not in values:
            fail(f"{SETTINGS} sets no {name}")
        try:
            targets.append(float(values[name]))
        except ValueError:
            fail(f"{SETTINGS} sets {name} to {values[name]}, not a number")
    return targets


def read_groups(folder):
    return {row["instance"]: row["group"]
            for row in read_table(folder / "groups.tsv", ("instance", "master", "group"))}


def classify(row, groups):
    if row["end_master"] in SRAM_MASTERS:
        return "SRAM input", ""
    if row["end_kind"] == "port" or row["start_kind"] == "port":
        return "port path", ""
    pin = row["end_pin"]
    if pin in ("SI", "D"):
        launch = groups.get(row["start_inst"])
        capture = groups.get(row["end_inst"])
        if launch is None or capture is None:
            fail(f"no gate group for {row['start_inst']} or {row['end_inst']}")
        kind = "scan link" if pin == "SI" else "data path"
        side = "same gate" if launch == capture else "across gates"
        note = ""
        if side == "across gates":
            note = "gated to free" if "free" in (launch, capture) else "gate to gate"
            if row["start_master"] in SRAM_MASTERS:
                note = "from SRAM"
        return f"{kind}, {side}", note
    family = row["end_master"].split("_")[0]
    return "rest", f"{family}/{pin}"


def worst_by(rows, key):
    worst = {}
    for row in rows:
        if row["scene"] == "none":
            continue
        name = row[key]
        if name not in worst or float(row["slack"]) < float(worst[name]["slack"]):
            worst[name] = row
    return worst


def read_buffers(folder):
    rows = read_table(folder / "buffers.tsv", ("buffer", "master", "area") + PATH_FIELDS)
    masters = {row["buffer"]: (row["master"], float(row["area"])) for row in rows}
    untimed = {row["buffer"]: row for row in rows if row["scene"] == "none"}
    return masters, worst_by(rows, "buffer"), untimed


def read_default_power(folder):
    report = folder / "power_buffers.rpt"
    total = folder / "power_total.json"
    if not report.is_file() or not total.is_file():
        return None, None
    power = {}
    for line in report.read_text().splitlines():
        fields = line.split()
        if len(fields) == 5 and fields[4].startswith("hold"):
            power[fields[4]] = float(fields[3])
        elif line.strip() and not line.startswith(("-", " ")) and "Power" not in line:
            fail(f"{report}: unparsed line: {line}")
    return power, json.loads(total.read_text())["Total"]["total"]


def read_workload_power(path):
    power = {}
    total = 0.0
    with path.open() as file:
        reader = csv.DictReader(file, delimiter="\t")
        if "total_w" not in (reader.fieldnames or []):
            fail(f"{path} has no total_w column")
        for row in reader:
            watts = float(row["total_w"])
            total += watts
            power[row["instance"]] = watts
    return power, total


def print_table(title, header, rows):
    print(f"\n{title}")
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    for row in [header] + rows:
        print("  ".join(str(cell).rjust(width) if index else str(cell).ljust(width)
                        for index, (cell, width) in enumerate(zip(row, widths))))


def classify_buffers(folder, exclude):
    groups = read_groups(folder)
    masters, worst, untimed = read_buffers(folder)
    skipped = set()
    if exclude:
        _, other, other_untimed = read_buffers(exclude)
        skipped = set(other) | set(other_untimed)
    classes = {}
    for name in masters:
        if name in skipped:
            continue
        if name in worst:
            row = worst[name]
            label, note = classify(row, groups)
            classes[name] = (label, note, row)
        else:
            row = untimed[name]
            classes[name] = ("rest", f"untimed {row['start']} to {row['end']}", row)
    return classes, masters


def count(args):
    folder = Path(args.folder)
    classes, masters = classify_buffers(folder, Path(args.exclude) if args.exclude else None)
    default_power, default_total = read_default_power(Path(args.power_from or folder))
    workload, workload_total = (read_workload_power(Path(args.workload)) if args.workload else (None, None))

    header = ["class", "buffers", "endpoints", "area um2", "worst slack"]
    if default_power is not None:
        header.append("default act. %")
    if workload is not None:
        header += ["workload uW", "% of table"]
    rows = []
    totals = {"buffers": 0, "area": 0.0, "endpoints": set(), "default": 0.0, "workload": 0.0, "missing": 0}
    for label in CLASSES:
        names = [name for name, entry in classes.items() if entry[0] == label]
        endpoints = {classes[name][2]["end"] for name in names if classes[name][2]["scene"] != "none"}
        area = sum(masters[name][1] for name in names)
        slacks = [float(classes[name][2]["slack"]) for name in names if classes[name][2]["scene"] != "none"]
        row = [label, len(names), len(endpoints), f"{area:.1f}", f"{min(slacks):.1f}" if slacks else "-"]
        totals["buffers"] += len(names)
        totals["area"] += area
        totals["endpoints"] |= endpoints
        if default_power is not None:
            watts = sum(default_power.get(name, 0.0) for name in names)
            missing = [name for name in names if name not in default_power]
            if missing:
                fail(f"{len(missing)} buffers have no power under the default activity")
            totals["default"] += watts
            row.append(f"{100 * watts / default_total:.2f}")
        if workload is not None:
            found = [name for name in names if name in workload]
            totals["missing"] += len(names) - len(found)
            watts = sum(workload[name] for name in found)
            totals["workload"] += watts
            row += [f"{1e6 * watts:.1f}", f"{100 * watts / workload_total:.2f}"]
        rows.append(row)
    row = ["total", totals["buffers"], len(totals["endpoints"]), f"{totals['area']:.1f}", ""]
    if default_power is not None:
        row.append(f"{100 * totals['default'] / default_total:.2f}")
    if workload is not None:
        row += [f"{1e6 * totals['workload']:.1f}", f"{100 * totals['workload'] / workload_total:.2f}"]
    rows.append(row)
    print_table(f"hold buffers by class: {args.title or folder}", header, rows)
    if workload is not None:
        print(f"workload power: {totals['missing']} buffers not in the workload table, "
              f"table total {1e3 * workload_total:.2f} mW")
    if default_power is not None:
        print(f"default activity (0.1 a cycle, duty 0.5, FF libraries): design {1e3 * default_total:.1f} mW")

    notes = {}
    for label, note, _ in classes.values():
        if note:
            notes[(label, note)] = notes.get((label, note), 0) + 1
    if notes:
        print_table("breakdown", ["class", "detail", "buffers"],
                    [[label, note, number] for (label, note), number in sorted(notes.items())])
    if args.list:
        with open(args.list, "w") as file:
            file.write("buffer\tclass\tdetail\tend\n")
            for name, (label, note, row) in sorted(classes.items()):
                file.write(f"{name}\t{label}\t{note}\t{row['end']}\n")


def read_paths(path):
    return read_table(path, PATH_FIELDS)


def before(args):
    folder = Path(args.folder)
    classes, _ = classify_buffers(folder, None)
    endpoint_class = {}
    for label, _, row in classes.values():
        if row["scene"] != "none":
            endpoint_class.setdefault(row["end"], {}).setdefault(label, 0)
            endpoint_class[row["end"]][label] += 1
    worst = worst_by(read_paths(folder / "before.tsv"), "end")
    groups = read_groups(folder)
    default_target, sram_target = repair_targets(args.repair)
    design = {label: [0, 0] for label in CLASSES}
    for row in worst.values():
        label, _ = classify(row, groups)
        design[label][0] += 1
        design[label][1] += float(row["slack"]) < (sram_target if label == "SRAM input" else default_target)
    rows = []
    paths = []
    missing = 0
    for label in CLASSES:
        ends = [end for end, labels in endpoint_class.items() if max(labels, key=labels.get) == label]
        found = [worst[end] for end in ends if end in worst]
        missing += len(ends) - len(found)
        slacks = sorted(float(row["slack"]) for row in found)
        target = sram_target if label == "SRAM input" else default_target
        skews = [float(row["capture"]) - float(row["launch"]) for row in found if row["launch"] != "-"]
        credits = [float(row["crpr"]) for row in found]
        if slacks:
            rows.append([label, len(ends), f"{slacks[0]:.1f}", f"{statistics.median(slacks):.1f}",
                         sum(slack < 0 for slack in slacks), sum(slack < target for slack in slacks),
                         f"{statistics.median(skews):.1f}" if skews else "-", f"{statistics.median(credits):.1f}",
                         *design[label]])
        else:
            rows.append([label, len(ends), "-", "-", 0, 0, "-", "-", *design[label]])
        for row in sorted(found, key=lambda row: float(row["slack"]))[:args.paths]:
            launch = row["launch"]
            skew = "-" if launch == "-" else f"{float(row['capture']) - float(launch):.1f}"
            paths.append([label, row["scene"], f"{float(row['slack']):.1f}", launch,
                          f"{float(row['capture']):.1f}", skew, f"{float(row['crpr']):.1f}",
                          row["start"], row["end"]])
    print_table(f"hold slack before repair, endpoints with hold buffers: {args.title or folder}",
                ["class", "endpoints", "worst", "median", "< 0", "< target", "capture-launch", "crpr",
                 "in design", "in design < target"], rows)
    print("capture-launch and crpr are medians in ps; launch is the early clock arrival at the launch register, "
          "capture the late one at the capture register, both derated; the last two columns count every endpoint "
          "of the class, classed by its own worst path without the buffers")
    if missing:
        print(f"{missing} endpoints have no timed hold path without the buffers")
    print_table("worst paths before repair (ps at FF)",
                ["class", "scene", "slack", "launch clk", "capture clk", "capture-launch", "crpr", "startpoint",
                 "endpoint"], paths)


def percentile(values, share):
    ordered = sorted(values)
    index = share * (len(ordered) - 1)
    low = int(index)
    high = min(low + 1, len(ordered) - 1)
    return ordered[low] + (ordered[high] - ordered[low]) * (index - low)


def drift(args):
    stage = Path(args.stage)
    signoff = Path(args.signoff)
    groups = read_groups(stage)
    scenes = [args.scene] if args.scene else ["fast", "shift_fast"]
    early = worst_by([row for row in read_paths(stage / "endpoints.tsv") if row["scene"] in scenes], "end")
    late = worst_by([row for row in read_paths(signoff / "endpoints.tsv") if row["scene"] in scenes], "end")

    # endpoints that gained hold buffers after the first timing lose no slack
    # to the wires, so they are left out
    _, first, first_untimed = read_buffers(stage)
    _, second, _ = read_buffers(signoff)
    added = {row["end"] for name, row in second.items() if name not in first and name not in first_untimed}

    default_target, sram_target = repair_targets(args.repair)
    losses = {label: [] for label in CLASSES}
    absent = 0
    skipped = 0
    for end, row in early.items():
        if end in added:
            skipped += 1
            continue
        label, _ = classify(row, groups)
        target = sram_target if label == "SRAM input" else default_target
        slack = float(row["slack"])
        if not target <= slack <= target + args.window:
            continue
        if end not in late:
            absent += 1
            continue
        losses[label].append(slack - float(late[end]["slack"]))
    rows = []
    for label in CLASSES:
        values = losses[label]
        if not values:
            rows.append([label, 0, "-", "-", "-", "-", "-", "-"])
            continue
        rows.append([label, len(values), f"{statistics.mean(values):.1f}", f"{statistics.median(values):.1f}",
                     f"{percentile(values, 0.9):.1f}", f"{percentile(values, 0.95):.1f}", f"{max(values):.1f}",
                     f"{min(values):.1f}"])
    modes = args.scene or "worst of both modes"
    print_table(f"hold slack loss, {args.title or f'{stage} minus {signoff}'} (ps, {modes} at FF)",
                ["class", "endpoints", "mean", "median", "p90", "p95", "max", "min"], rows)
    print(f"window ({args.repair} repair targets): {default_target:g} to {default_target + args.window:g} ps, "
          f"SRAM inputs {sram_target:g} to {sram_target + args.window:g} ps; "
          f"{absent} window endpoints not timed in the second table; "
          f"{skipped} endpoints left out for hold buffers added between the two")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("count", help="hold buffers by class")
    command.add_argument("folder")
    command.add_argument("--exclude", help="leave out buffers whose names this folder's table holds")
    command.add_argument("--power-from", help="folder with the default activity power reports")
    command.add_argument("--workload", help="per instance power table of the workload run (instances.tsv)")
    command.add_argument("--list", help="write every buffer's class to this file")
    command.add_argument("--title")
    command.set_defaults(run=count)
    command = commands.add_parser("before", help="hold slack before repair by class")
    command.add_argument("folder")
    command.add_argument("--repair", choices=sorted(MARGINS), required=True,
                         help="the repair stage whose hold targets count as the target")
    command.add_argument("--paths", type=int, default=5)
    command.add_argument("--title")
    command.set_defaults(run=before)
    command = commands.add_parser("drift", help="hold slack loss from one timing to another by class")
    command.add_argument("stage")
    command.add_argument("signoff")
    command.add_argument("--repair", choices=sorted(MARGINS), required=True,
                         help="the repair stage whose hold targets start the window")
    command.add_argument("--window", type=float, default=WINDOW, help="ps above the target, default %(default)s")
    command.add_argument("--scene", choices=("fast", "shift_fast"), help="one scene in place of the worse of both")
    command.add_argument("--title")
    command.set_defaults(run=drift)
    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
