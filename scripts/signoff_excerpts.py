#!/usr/bin/env python3
import argparse
import json
import os
import re
import struct
import subprocess
import sys
import zlib
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
MODES = ["func", "shift"]
CORNERS = ["SS", "TT", "FF"]
PERCENT_OF = {"VDD": "VDD", "VSS": "VDD", "VDDA": "VDDA", "VSSA": "VDDA"}  # ground rise is quoted against its supply
POWER_ROWS = [("total", "power_mw"), ("clock network", "clock_power_mw"),
              ("macros", "macro_power_mw"), ("leakage", "leakage_power_mw")]
LAUNCH_LINES = 4
MAP_WIDTH = 120
VOLTAGE_HEADER = "Instance,Terminal,Layer,X location,Y location,Voltage"

PIN = re.compile(r"^[\s\d.-]*\s[\^v] (\S+) \(\S+\)$")
FIGURES = re.compile(r"^\s*(-?\d+(\.\d+)?\s+)+\S")
SLACK = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)$")
BORROW = re.compile(r"^\S.*\s-?\d+\.\d+$|^Time Borrowing Information$|^-+$")
LOG_LINE = re.compile(r"^\[(WARNING|INFO) [A-Z]+-\d+\]")


class ExcerptError(Exception):
    pass


def fail(path, message, number=None):
    where = f"{path}:{number}" if number else str(path)
    raise ExcerptError(f"{where}: {message}")


def read_lines(path):
    try:
        return path.read_text().splitlines()
    except OSError as error:
        fail(path, f"cannot read ({error.strerror})")


def shown(path):
    absolute = Path(os.path.abspath(path))
    try:
        return str(absolute.relative_to(ROOT))
    except ValueError:
        return str(absolute)


def ps(nanoseconds):
    return f"{nanoseconds * 1000:+.1f}"


# TIMING REPORTS
def condense(lines, keep_first):
    pins = [index for index, line in enumerate(lines) if PIN.match(line)]
    dropped = set(pins[keep_first:-1])
    kept = []
    for index, line in enumerate(lines):
        if index not in dropped:
            kept.append(line)
        elif index - 1 not in dropped:
            run = 1
            while index + run in dropped:
                run += 1
            kept.append(f"{'':40}... {run} lines left out")
    return kept


def excerpt(path, found):
    body = found["body"]
    arrival = next((i for i, line in enumerate(body) if line.endswith("data arrival time")), None)
    if arrival is None:
        fail(path, "path has no data arrival time", found["line"])
    start = found["start"]
    first = next((i for i, line in enumerate(body[:arrival]) if PIN.match(line)
                  and (PIN.match(line)[1] == start or PIN.match(line)[1].startswith(start + "/"))), None)
    if first is None:
        fail(path, f"path does not pass its startpoint {start}", found["line"])
    ruler = next((i for i in range(arrival, len(body)) if body[i].startswith("---")), None)
    if ruler is None:
        fail(path, "path has no required time", found["line"])

    lines = found["head"] + [""] + body[:2] + condense(body[2:first], 0)
    lines += condense(body[first:arrival], LAUNCH_LINES) + [body[arrival]]
    return lines + condense(body[arrival + 1:ruler], 0) + [body[ruler], body[-1]]


def read_paths(path):
    paths = []
    found = None
    after_slack = False
    for number, line in enumerate(read_lines(path), 1):
        if line.startswith("Startpoint: "):
            if found is not None:
                fail(path, f"path from {found['start']} has no slack line", found["line"])
            found = {"start": line.split()[1], "head": [line], "body": [], "line": number}
            after_slack = False
            continue
        if found is None:
            if line.strip() and not LOG_LINE.match(line) and not (after_slack and BORROW.match(line)):
                fail(path, f"cannot read line: {line.strip()}", number)
            continue
        if not found["body"]:
            if line.startswith(("Endpoint: ", "Path Group: ", "Path Type: ")) or re.match(r"^\s+\(.*\)$", line):
                found["head"].append(line)
            elif line.startswith("Fanout ") and line.rstrip().endswith("Description"):
                found["body"].append(line)
            elif line.strip():
                fail(path, f"cannot read line: {line.strip()}", number)
            continue
        if line.strip() and not (FIGURES.match(line) or line.startswith("---")):
            fail(path, f"cannot read line: {line.strip()}", number)
        if line.strip():
            found["body"].append(line)
        slack = SLACK.match(line)
        if slack:
            heads = dict(entry.split(": ", 1) for entry in found["head"] if ": " in entry)
            if "Endpoint" not in heads or "Path Group" not in heads:
                fail(path, "path head has no endpoint or group", found["line"])
            found.update(group=heads["Path Group"], end=heads["Endpoint"].split()[0], slack=float(slack[1]))
            found["excerpt"] = excerpt(path, found)
            paths.append(found)
            found = None
            after_slack = True
    if found is not None:
        fail(path, f"report ends inside the path from {found['start']} (truncated report)", found["line"])
    if not paths:
        fail(path, "report holds no path")

    worst = {}
    for found in paths:
        if found["group"] not in worst or found["slack"] < worst[found["group"]]["slack"]:
            worst[found["group"]] = found
    return list(worst.values())


def read_slacks(path):
    worst = {}
    ends = {"max": {}, "min": {}}
    for number, line in enumerate(read_lines(path), 1):
        fields = line.split("\t")
        if fields[0] not in ("slack", "worst"):
            continue
        try:
            if fields[0] == "worst" and len(fields) == 3 and fields[1] in ends:
                worst[fields[1]] = float(fields[2])
                continue
            if fields[0] == "slack" and len(fields) == 7 and fields[1] in ends:
                value = float(fields[4])
                side = ends[fields[1]]
                side[fields[5]] = min(value, side.get(fields[5], value))
                continue
        except ValueError:
            pass
        fail(path, f"cannot read line: {line.strip()}", number)

    summary = {}
    for side in ends:
        if side not in worst or not ends[side]:
            fail(path, f"no {side} slack section")
        slacks = ends[side].values()
        summary[side] = (worst[side], sum(min(0.0, value) for value in slacks),
                         sum(value < 0 for value in slacks), len(ends[side]))
    return summary


# REPORT AND POWER
def read_report(folder, checks):
    path = folder / "report.json"
    try:
        report = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        fail(path, f"cannot read ({error})")
    for check in checks:
        if check not in report.get("checks", {}):
            fail(path, f"the {check} check did not run")
    database = [digest for name, digest in report.get("inputs", {}).items() if name.endswith("6_final.odb")]
    if len(database) != 1:
        fail(path, "no routed database among the inputs")
    return {"name": report.get("name"), "version": report.get("version"), "verdict": report.get("verdict"),
            "database": database[0][:12], "checks": report["checks"], "figures": report.get("figures", {})}


def read_power(folder, report):
    path = folder / "report.json"
    for _, key in POWER_ROWS:
        if not isinstance(report["figures"].get(key), (int, float)):
            fail(path, f"no figure {key} (the power check ended in {report['checks']['power'].get('status')})")
    total = [item["text"] for item in report["checks"]["power"]["items"] if item.get("name") == "total"]
    run = re.search(r"on the run (.+), mode (\S+), corner (\S+)$", total[0]) if total else None
    if run is None:
        fail(path, "the power check gives no workload, mode and corner")
    return {"workload": run[1], "mode": run[2], "corner": run[3],
            "rows": [(label, report["figures"][key]) for label, key in POWER_ROWS]}


# IR DROP
def read_die(folder):
    path = folder / "layout/final.def"
    units = None
    try:
        with path.open() as definition:
            for line in definition:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = float(line.split()[3])
                match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if match and units:
                    x0, y0, x1, y1 = (float(value) / units for value in match.groups())
                    return x0, y0, x1, y1
                if line.startswith("COMPONENTS"):
                    break
    except OSError as error:
        fail(path, f"cannot read ({error.strerror})")
    fail(path, "no DIEAREA after UNITS DISTANCE")


def read_supply(folder, net):
    path = folder / f"ir/{net}.log"
    lines = read_lines(path)
    if "SCRIPT FINISHED" not in lines:
        fail(path, "the analysis did not finish")
    volts = [re.match(r"Supply voltage\s*:\s*(\S+) V$", line) for line in lines]
    volts = [float(match[1]) for match in volts if match]
    if len(volts) != 1:
        fail(path, "no single supply voltage line")
    return volts[0]


def read_drop(folder, net, supply):
    path = folder / f"ir/{net}.voltage.csv"
    lines = read_lines(path)
    if not lines or lines[0] != VOLTAGE_HEADER:
        fail(path, "header is not " + VOLTAGE_HEADER, 1)
    points = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split(",")
        try:
            if len(fields) != 6 or fields[1] != net:
                raise ValueError
            points.append((abs(float(fields[5]) - supply), float(fields[3]), float(fields[4]),
                           fields[0].replace("\\", "")))
        except ValueError:
            fail(path, f"cannot read line: {line}", number)
    if not points:
        fail(path, "no voltage points")
    return points


def colour(fraction):
    scale = [(0, 0, 128), (0, 96, 255), (0, 200, 200), (80, 200, 0), (255, 220, 0), (220, 0, 0)]
    position = max(0.0, min(1.0, fraction)) * (len(scale) - 1)
    low = min(int(position), len(scale) - 2)
    part = position - low
    return [round(a + (b - a) * part) for a, b in zip(scale[low], scale[low + 1])]


def drop_map(points, die, note):
    x0, y0, x1, y1 = die
    pitch = (x1 - x0) / MAP_WIDTH
    height = round((y1 - y0) / pitch)
    worst = max(points)
    top = worst[0] or 1e-12
    grid = [[None] * MAP_WIDTH for _ in range(height)]

    # Each pin paints its neighbours too, so that a single macro pin stays visible.
    for drop, x, y, _ in points:
        column = min(MAP_WIDTH - 1, int((x - x0) / pitch))
        row = min(height - 1, int((y1 - y) / pitch))
        for r in range(max(0, row - 1), min(height, row + 2)):
            for c in range(max(0, column - 1), min(MAP_WIDTH, column + 2)):
                grid[r][c] = max(drop, grid[r][c] or 0.0)

    rows = []
    for row in range(height):
        pixels = [colour(value / top) if value is not None else [64, 64, 64] for value in grid[row]]
        rows.append(pixels + [[0, 0, 0]] * 4 + [colour(1 - row / (height - 1))] * 8)

    # Worst point
    column = min(MAP_WIDTH - 1, int((worst[1] - x0) / pitch))
    row = min(height - 1, int((y1 - worst[2]) / pitch))
    for step in range(-3, 4):
        if 0 <= column + step < MAP_WIDTH:
            rows[row][column + step] = [255, 255, 255]
        if 0 <= row + step < height:
            rows[row + step][column] = [255, 255, 255]

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    raw = b"".join(b"\0" + bytes(value for pixel in row for value in pixel) for row in rows)
    header = struct.pack(">IIBBBBB", MAP_WIDTH + 12, height, 8, 2, 0, 0, 0)
    return (b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"tEXt", b"Comment\0" + note.encode("latin-1"))
            + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


# DOCUMENT
def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines += [f"   * - {row[0]}"] + [f"     - {cell}" for cell in row[1:]]
    return lines + [""]


def document(source, commit, timing_run, power_run, timing, power, drops):
    lines = [f".. Generated by scripts/signoff_excerpts.py from {source} at commit {commit}. Do not edit.", "",
             "Sign-off excerpts", "=================", ""]
    runs = [("All", timing_run)]
    if power_run["folder"] != timing_run["folder"]:
        runs = [("The timing", timing_run), ("The power and IR drop", power_run)]
    for label, run in runs:
        lines += [f"{label} figures come from the sign-off run ``{run['folder']}`` ({run['name']}, "
                  f"signoff {run['version']}, verdict {run['verdict']}) on the routed database with SHA-256 "
                  f"``{run['database']}...``.", ""]
    lines += ["Timing", "------", "",
              "WNS and TNS are in ps over every timed endpoint of the mode and corner, each endpoint counted "
              "once at its worst path. An endpoint fails at negative slack. The sign-off's slack check reported "
              f"{timing_run['checks']['slack']['status']}.", ""]
    rows = []
    for (mode, corner), (summary, _, _) in timing.items():
        setup, hold = summary["max"], summary["min"]
        rows.append([mode, corner, ps(setup[0]), f"{setup[1] * 1000:.1f}", f"{setup[2]} of {setup[3]}",
                     ps(hold[0]), f"{hold[1] * 1000:.1f}", f"{hold[2]} of {hold[3]}"])
    lines += table(["mode", "corner", "setup WNS", "setup TNS", "setup failing", "hold WNS", "hold TNS",
                    "hold failing"], rows)

    lines += ["Worst path of each group", "~~~~~~~~~~~~~~~~~~~~~~~~", "",
              "Each excerpt keeps the launch and capture clock edges, the first stages of the data path, "
              "the endpoint and the required time. Times are in ns as the timer reports them.", ""]
    for (mode, corner), (_, setup, hold) in timing.items():
        lines += [f"``{mode}`` at {corner}", "^" * (len(mode) + len(corner) + 8), ""]
        for check, paths in (("Setup", setup), ("Hold", hold)):
            for found in paths:
                lines += [f"{check}, group ``{found['group']}``, slack {ps(found['slack'])} ps::", ""]
                lines += [f"    {line}".rstrip() for line in found["excerpt"]] + [""]

    lines += ["Power", "-----", "",
              f"Power of the workload ``{power['workload']}`` in mode ``{power['mode']}`` at the {power['corner']} "
              f"corner, from the netlist with its extracted parasitics. The sign-off's power check reported "
              f"{power_run['checks']['power']['status']}. Macro power is the Liberty power of the abstract SRAM "
              "and PLL models plus the per-macro figures of the sign-off configuration, so it and the total are "
              "estimates.", ""]
    lines += table(["component", "power (mW)"], [[label, f"{value:.2f}"] for label, value in power["rows"]])

    lines += ["Static IR drop", "--------------", "",
              "The drop is taken at every supply pin that the analysis solved. On VSS and VSSA it is the rise of "
              "the ground above 0 V, given in percent of VDD and VDDA. The currents rest on the power above, so "
              f"these figures are estimates too. The sign-off's IR check reported "
              f"{power_run['checks']['ir']['status']}.", ""]
    rows = [[net, f"{supply:.3f}", f"{count:,}", f"{worst[0] * 1000:.2f}", f"{percent:.3f}", f"``{worst[3]}``",
             f"({worst[1]:.3f}, {worst[2]:.3f})"] for net, (supply, worst, percent, count) in drops.items()]
    lines += table(["net", "supply (V)", "pins", "worst drop (mV)", "drop (%)", "instance", "location (um)"], rows)
    for net, (_, worst, _, _) in drops.items():
        lines += [f".. figure:: drop_{net}.png", "",
                  f"   Drop on {net} over the die, north up. The colour runs from dark blue at 0 mV to red at "
                  f"{worst[0] * 1000:.2f} mV (bar on the right), grey marks places without a supply pin and the "
                  "white cross marks the worst pin.", ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Write the hand-off excerpts of a sign-off run.")
    parser.add_argument("signoff", type=Path, help="output folder of signoff run")
    parser.add_argument("out", type=Path, help="folder for the excerpts")
    parser.add_argument("--power-ir", type=Path, help="take power and IR drop from this sign-off folder instead")
    parser.add_argument("--commit", help="commit of the run (default: the project's HEAD)")
    arguments = parser.parse_args()

    commit = arguments.commit
    if commit is None:
        result = subprocess.run(["git", "-C", str(ROOT), "rev-parse", "--short", "HEAD"],
                                capture_output=True, text=True)
        if result.returncode:
            raise ExcerptError(f"git rev-parse failed: {result.stderr.strip()}")
        commit = result.stdout.strip()

    # Timing
    timing = {}
    for mode in MODES:
        for corner in CORNERS:
            folder = arguments.signoff / "timing" / mode / corner
            setup, hold = read_paths(folder / "setup.rpt"), read_paths(folder / "hold.rpt")
            timing[(mode, corner)] = (read_slacks(folder / "sta.tsv"), setup, hold)
    timing_run = read_report(arguments.signoff, ["slack"])
    timing_run["folder"] = shown(arguments.signoff)

    # Power and drop
    power_folder = arguments.power_ir or arguments.signoff
    power_run = read_report(power_folder, ["power", "ir"])
    power_run["folder"] = shown(power_folder)
    power = read_power(power_folder, power_run)
    die = read_die(power_folder)
    supplies = {net: read_supply(power_folder, net) for net in PERCENT_OF}
    drops, pictures = {}, {}
    source = shown(arguments.signoff)
    if arguments.power_ir:
        source += f" and {shown(power_folder)}"
    for net, reference in PERCENT_OF.items():
        points = read_drop(power_folder, net, supplies[net])
        worst = max(points)
        drops[net] = (supplies[net], worst, 100 * worst[0] / supplies[reference], len(points))
        note = f"Static drop on {net} from {shown(power_folder)} at commit {commit}, scripts/signoff_excerpts.py"
        pictures[f"drop_{net}.png"] = drop_map(points, die, note)

    # Outputs, written only once everything was read
    files = {"signoff_excerpts.rst": document(source, commit, timing_run, power_run, timing, power, drops).encode()}
    files.update(pictures)
    arguments.out.mkdir(parents=True, exist_ok=True)
    for name, data in files.items():
        partial = arguments.out / (name + ".partial")
        partial.write_bytes(data)
        os.replace(partial, arguments.out / name)
    print(f"excerpts of {source} written to {shown(arguments.out)}")


if __name__ == "__main__":
    try:
        main()
    except ExcerptError as error:
        sys.exit(f"signoff_excerpts: {error}")
