# Hand-off view check

import argparse
import gzip
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--views", required=True, help="the folder of the views")
parser.add_argument("--check", required=True, help="the folder of the timing tables")
parser.add_argument("--levels", nargs="+", required=True)
parser.add_argument("--corners", nargs="+", required=True)
parser.add_argument("--modes", nargs="+", default=["func"])
parser.add_argument("--def-files", nargs="+", default=[], help="LEVEL=DEF of each level")
parser.add_argument("--supply-layers", nargs="+", default=[], help="LEVEL=LAYER of each level's supply pins")
parser.add_argument("--kit-libs", nargs="+", default=[], help="CORNER=LIB, a kit Liberty of each corner")
parser.add_argument("--same-as", nargs="*", default=[], help="VIEW=FILE pairs that must be equal")
parser.add_argument("--compare-to", nargs="*", default=[], help="VIEW=FILE pairs whose difference is reported")
parser.add_argument("--resets", nargs="*", default=[], help="reset inputs, bounded by set_max_delay alone")
parser.add_argument("--sdc-tolerance", type=float, default=0.1, help="ps")
parser.add_argument("--lib-tolerance", type=float, required=True, help="ps")
parser.add_argument("--only-liberty", action="store_true", help="compare the Liberty tables alone")
parser.add_argument("--report", required=True)
arguments = parser.parse_args()

lines = []
failures = []


def say(text=""):
    print(f"check_views: {text}" if text else "check_views:")
    lines.append(text)


def fail(text):
    say(f"FAIL {text}")
    failures.append(text)


def pairs(entries):
    return dict(entry.split("=", 1) for entry in entries)


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def read_slacks(path):
    table = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if len(words) != 5 or words[2] not in ("max", "min") or words[3] not in ("rise", "fall"):
                raise SystemExit(f"check_views: FAIL {path} line {number} unread: {line.strip()}")
            port, direction, check, edge, slack = words
            table[(port, check, edge)] = (direction, None if slack == "none" else float(slack))
    if not table:
        raise SystemExit(f"check_views: FAIL {path} is empty")
    return table


def lef_shapes(text):
    """Each pin's and the obstructions' area and extent on each layer, and the macro's size."""
    shapes = {"SIZE": re.search(r"^\s*SIZE (.*) ;", text, re.M).group(1)}
    for name, body in re.findall(r"^  (PIN \S+|OBS)\n(.*?)^  END", text, re.M | re.S):
        layer = None
        for line in body.splitlines():
            match = re.match(r"\s*LAYER (\S+) ;", line)
            if match:
                layer = match.group(1)
                continue
            match = re.match(r"\s*RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;", line)
            if match and layer:
                left, bottom, right, top = (float(value) for value in match.groups())
                area, box = shapes.get((name, layer), (0.0, (left, bottom, right, top)))
                box = (min(box[0], left), min(box[1], bottom), max(box[2], right), max(box[3], top))
                shapes[(name, layer)] = (area + (right - left) * (top - bottom), box)
    return {key: (round(value[0], 4), value[1]) if isinstance(value, tuple) else value for key, value in shapes.items()}


def base(port):
    return re.sub(r"\[\d+\]$", "", port)


def_files = pairs(arguments.def_files)
supply_layers = pairs(arguments.supply_layers)
kit_libs = pairs(arguments.kit_libs)

# Check the views, unless only the Liberty tables are compared
if not arguments.only_liberty:
    # List the views and their sizes
    say("Views")
    say()
    say(f"{'file':<44} {'bytes':>12}")
    expected = []
    for level in arguments.levels:
        folder = os.path.join(arguments.views, level)
        names = [f"{level}.gds", f"{level}.v", f"{level}_power.v", f"{level}.lef", f"{level}.spef"]
        names += [f"{level}_{corner}{kind}.lib" for corner in arguments.corners for kind in ("", "_early")]
        names += [f"{level}_{mode}_{corner}.sdc" for mode in arguments.modes for corner in arguments.corners]
        names += [f"{level}_clocks_slow.txt", f"{level}_clocks_fast.txt"]
        if level == "tte_top":
            names.append(f"{level}_clock_report_slow.txt")
        for name in names:
            path = os.path.join(folder, name)
            expected.append(path)
            size = os.path.getsize(path) if os.path.exists(path) else 0
            say(f"{os.path.join(level, name):<44} {size:>12,}")
            if size == 0:
                fail(f"{path} is missing or empty")
    if failures:
        raise SystemExit(f"check_views: FAIL, {len(failures)} views missing")

    # Check the netlists, LEF, SPEF and Liberty headers
    say()
    say("Contents")
    say()
    for level in arguments.levels:
        folder = os.path.join(arguments.views, level)
        with open(def_files[level]) as handle:
            die = next((line for line in handle if line.startswith("DIEAREA")), "")
        corners = [int(value) / 1000 for value in re.findall(r"\d+", die)]
        if len(corners) != 4:
            fail(f"no DIEAREA in {def_files[level]}")
            continue
        width, height = corners[2] - corners[0], corners[3] - corners[1]

        # Netlists, with and without supplies
        ports = 0
        supplies = {}
        for name in (f"{level}.v", f"{level}_power.v"):
            text = read_text(os.path.join(folder, name))
            header = re.search(rf"^module {level} \(", text, re.M)
            declarations = re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+);", text[:200000], re.M)
            bits = sum(abs(int(high) - int(low)) + 1 if high else 1 for _, high, low, _ in declarations)
            supplies[name] = sorted(port for _, _, _, port in declarations if port in ("VDD", "VSS"))
            if not header:
                fail(f"{name} has no module {level}")
            if name == f"{level}.v":
                ports = bits
        if supplies[f"{level}.v"] or supplies[f"{level}_power.v"] != ["VDD", "VSS"]:
            fail(f"{level}: supply ports {supplies}, expected none in {level}.v and VDD, VSS in {level}_power.v")
        else:
            say(f"{level}: netlists with {ports} signal port bits, and VDD and VSS in {level}_power.v")

        # LEF: outline, every port a pin, supply pins on the top layer alone, obstructions
        lef = read_text(os.path.join(folder, f"{level}.lef"))
        size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", lef, re.M)
        pins = re.findall(r"^  PIN (\S+)\n(.*?)^  END \1", lef, re.M | re.S)
        signal_pins = [name for name, body in pins if "USE SIGNAL" in body]
        problems = []
        if not re.search(rf"^MACRO {level}$", lef, re.M):
            problems.append("no MACRO")
        if not size or abs(float(size.group(1)) - width) > 0.001 or abs(float(size.group(2)) - height) > 0.001:
            problems.append(f"SIZE {size.groups() if size else None} against the die {width} x {height}")
        if len(signal_pins) != ports:
            problems.append(f"{len(signal_pins)} signal pins against {ports} port bits")
        for supply, use in (("VDD", "POWER"), ("VSS", "GROUND")):
            body = dict(pins).get(supply, "")
            layers = set(re.findall(r"LAYER (\S+) ;", body))
            if f"USE {use}" not in body or layers != {supply_layers[level]} or "VIA" in body:
                problems.append(f"{supply} pins on {sorted(layers)}, expected {supply_layers[level]} alone")
        if not re.search(r"^  OBS", lef, re.M):
            problems.append("no obstructions")
        if problems:
            fail(f"{level}.lef: {'; '.join(problems)}")
        else:
            say(f"{level}.lef: {width:.3f} x {height:.3f} um, {len(signal_pins)} signal pins,"
                f" VDD and VSS on {supply_layers[level]}, obstructions")

        # SPEF: one extraction, named for the design
        with open(os.path.join(folder, f"{level}.spef")) as handle:
            head = handle.read(4000)
        if not re.search(rf'^\*DESIGN "?{level}"?', head, re.M):
            fail(f"{level}.spef names no design {level}")

        # Liberty: the cell, the library of the corner, the corner's conditions, for the view and its early view
        for corner, kind in ((corner, kind) for corner in arguments.corners for kind in ("", "_early")):
            text = read_text(os.path.join(folder, f"{level}_{corner}{kind}.lib"))
            kit = read_text(kit_libs[corner])[:20000]
            conditions = []
            for key in ("nom_voltage", "nom_temperature"):
                found = re.search(rf"{key}\s*:\s*([-\d.]+)", text)
                wanted = re.search(rf"{key}\s*:\s*([-\d.]+)", kit)
                if not found or not wanted or float(found.group(1)) != float(wanted.group(1)):
                    conditions.append(f"{key} {found.group(1) if found else None} against the kit's {wanted.group(1) if wanted else None}")
                else:
                    conditions.append(f"{key} {found.group(1)}")
            if not re.search(rf"^library \({level}_{corner}{kind}\)", text, re.M) or not re.search(rf'cell \("?{level}"?\)', text):
                fail(f"{level}_{corner}{kind}.lib: not library {level}_{corner}{kind} with cell {level}")
            elif any("against" in item for item in conditions):
                fail(f"{level}_{corner}{kind}.lib: {', '.join(conditions)}")
            else:
                say(f"{level}_{corner}{kind}.lib: {', '.join(conditions)}")

        # Constraints: no reference pin and no file sourced
        for mode in arguments.modes:
            for corner in arguments.corners:
                name = f"{level}_{mode}_{corner}.sdc"
                text = read_text(os.path.join(folder, name))
                if re.search(r"reference_pin|^\s*source\s", text, re.M):
                    fail(f"{name} keeps a reference pin or sources a file")

    # Check the partition's views against its abstract, which the top's flow reads, a LEF by its shapes
    for entry in arguments.same_as:
        view, other = entry.split("=", 1)
        same = lef_shapes(read_text(view)) == lef_shapes(read_text(other)) if view.endswith(".lef") \
            else read_text(view) == read_text(other)
        if not same:
            fail(f"{view} differs from {other}, the partition's abstract that the top's flow reads")
        else:
            say(f"{view} matches {other}, the partition's abstract that the top's flow reads")
    for entry in arguments.compare_to:
        view, other = entry.split("=", 1)
        if read_text(view) != read_text(other):
            say(f"note: {view} differs from {other}, the partition's abstract that the top's flow reads")
        else:
            say(f"{view} equals {other}, the partition's abstract that the top's flow reads")

    # Compare the stand-alone constraints with the flow's
    say()
    say(f"Stand-alone SDC against the flow's SDC, worst slack at each port and edge, tolerance {arguments.sdc_tolerance} ps")
    say()
    for level in arguments.levels:
        for mode in arguments.modes:
            for corner in arguments.corners:
                stem = os.path.join(arguments.check, f"{level}_{mode}_{corner}")
                flow = read_slacks(f"{stem}.flow.txt")
                view = read_slacks(f"{stem}.database.txt")
                worst = 0.0
                misses = []
                for key, (direction, slack) in flow.items():
                    other = view.get(key, (direction, "absent"))[1]
                    if slack is None or other is None or other == "absent":
                        if slack != other:
                            misses.append(f"{' '.join(key)} {slack} against {other}")
                        continue
                    worst = max(worst, abs(other - slack))
                    if abs(other - slack) > arguments.sdc_tolerance:
                        misses.append(f"{' '.join(key)} {slack} against {other}")
                say(f"{level} {mode} {corner}: {len(flow)} port checks, largest difference {worst:.2f} ps")
                for miss in misses[:10]:
                    fail(f"{level} {mode} {corner} SDC: {miss}")
                if len(misses) > 10:
                    fail(f"{level} {mode} {corner} SDC: {len(misses) - 10} more port checks differ")


# Compare the Liberty views with the routed database
# Both are timed with the same stand-alone SDC, its derates included, as the top times the partition's
# view, and with the inputs driven as the view was written. The view is read for setup and its early
# view for hold (read_liberty -max and -min), and setup and hold at every port are judged.
say()
say("Liberty views against the routed database, func mode: view slack minus database slack, ps")
say("The view is read for setup and the early view for hold (read_liberty -max and -min).")
say(f"Judged: setup and hold at every port, within +/- {arguments.lib_tolerance} ps. Reset inputs are not judged.")
say()
say(f"{'level':<9} {'corner':<8} {'check':<16} {'edges':>5} {'least':>8} {'most':>8} {'worst port':<24}")
for level in arguments.levels:
    for corner in arguments.corners:
        stem = os.path.join(arguments.check, f"{level}_func_{corner}")
        database = read_slacks(f"{stem}.layout.txt")
        model = read_slacks(f"{stem}.model.txt")
        groups = {}
        misses = []
        for key, (direction, slack) in database.items():
            port, check, edge = key
            if base(port) in arguments.resets:
                continue
            other = model.get(key, (direction, None))[1]
            if slack is None and other is None:
                continue
            if slack is None or other is None:
                misses.append(f"{port} {check} {edge}: database {slack}, view {other}")
                continue
            difference = other - slack
            label = f"{direction} {'setup' if check == 'max' else 'hold'}"
            groups.setdefault(label, []).append((difference, f"{port} {edge}"))
            if abs(difference) > arguments.lib_tolerance:
                misses.append(f"{port} {check} {edge}: view {other}, database {slack}, {difference:+.2f} ps")
        for miss in misses[:10]:
            fail(f"{level} {corner} Liberty: {miss}")
        if len(misses) > 10:
            fail(f"{level} {corner} Liberty: {len(misses) - 10} more port checks differ")
        for label in sorted(groups):
            values = sorted(groups[label])
            worst = max(values, key=lambda item: abs(item[0]))
            say(f"{level:<9} {corner:<8} {label:<16} {len(values):>5} {values[0][0]:>+8.1f} {values[-1][0]:>+8.1f}"
                f" {worst[1]:<24}")

# Write the report
with open(arguments.report, "w") as handle:
    handle.write("Latten-TTE hand-off views\n\n")
    handle.write("Generated by flow/views/check_views.py from the views in " + arguments.views + ".\n\n")
    handle.write("\n".join(lines) + "\n\n")
    handle.write(f"Verdict: {'FAIL, ' + str(len(failures)) + ' faults' if failures else 'PASS'}\n")
say()
say(f"wrote {arguments.report}")
if failures:
    print(f"check_views: FAIL, {len(failures)} faults")
    sys.exit(1)
print("check_views: PASS")
