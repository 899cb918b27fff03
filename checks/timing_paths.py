#!/usr/bin/env python3
import argparse
import json
import pathlib
import re
import sys

PATH_COUNT = 5
SRAM_MASTER = "RM_IHPSG13_1P_512x64_c2_bm_bist"
# the cell that the timer gives a port, the design's top, which main() takes from --top
TOP = "hoopoe_cm"
REPORTS = {
    "slow": [("func", "setup"), ("func", "hold"), ("shift", "hold"), ("shift", "scan")],
    "fast": [("func", "hold"), ("shift", "hold"), ("shift", "scan")],
}
TITLES = {"setup": "setup", "hold": "hold", "scan": "hold into scan inputs"}
CHECK_KEYS = {"type", "path_group", "path_type", "startpoint", "endpoint", "source_path", "data_arrival_time",
              "margin", "required_time", "slack"}
POINT_KEYS = {"instance", "cell", "pin", "arrival"}
REPEATER = re.compile(r"^sg13g2_(buf|inv|dlygate|dlyb)\w*$")


class ReportError(Exception):
    pass


def read_places(folder):
    """Macro outlines, and the place of every cell (its center), SRAM pin and port, in um."""
    macros = []
    places = {}
    try:
        macro_lines = (folder / "macros.txt").read_text().splitlines()
        place_lines = (folder / "places.txt").read_text().splitlines()
    except OSError as error:
        raise ReportError(str(error))
    for line in macro_lines:
        fields = line.split()
        if len(fields) != 7:
            raise ReportError(f"{folder / 'macros.txt'}: unread line '{line}'")
        macros.append({"name": fields[0].replace("\\", ""), "master": fields[1],
                       "box": [float(value) for value in fields[3:]]})
    for line in place_lines:
        fields = line.split()
        if len(fields) != 3:
            raise ReportError(f"{folder / 'places.txt'}: unread line '{line}'")
        places[fields[0].replace("\\", "")] = (float(fields[1]), float(fields[2]))
    if not any(macro["master"] == SRAM_MASTER for macro in macros):
        raise ReportError(f"{folder / 'macros.txt'}: no SRAM")
    return {"macros": macros, "places": places}


def place_of(point, layout):
    """A macro pin or port where it is, a cell at its center."""
    for name in (point["pin"], point["instance"]):
        if name in layout["places"]:
            return layout["places"][name]
    raise ReportError(f"no place for {point['pin']}")


def path_from_json(check):
    """A path of the timer's JSON report in the form that both reports share: times in ns, and each point of the
    data path with its own delay and whether it drives a net."""
    missing = CHECK_KEYS - set(check)
    if missing or check["type"] != "check":
        raise ReportError(f"a path without {', '.join(sorted(missing)) or 'its type'}")
    launch_path = check.get("source_clock_path") or []
    capture_path = check.get("target_clock_path") or []
    launch = launch_path[-1]["arrival"] * 1e9 if launch_path else None
    points = []
    for index, point in enumerate(check["source_path"]):
        if POINT_KEYS - set(point):
            raise ReportError(f"a point of {check['endpoint']} without {', '.join(POINT_KEYS - set(point))}")
        arrival = point["arrival"] * 1e9
        previous = points[-1] if points else None
        if previous is None:
            delay = arrival - launch if launch is not None and point["instance"] else 0.0
            output = True
        else:
            delay = arrival - previous["time"]
            output = "capacitance" in point and point["instance"] == previous["instance"]
        points.append({"pin": point["pin"], "instance": point["instance"], "cell": point["cell"], "delay": delay,
                       "output": output, "time": arrival})
    margin = check["margin"] * 1e9
    return {"start": check["startpoint"], "end": check["endpoint"], "group": check["path_group"],
            "type": check["path_type"], "slack": check["slack"] * 1e9, "launch": launch,
            "capture": capture_path[-1]["arrival"] * 1e9 if capture_path else None,
            "library": -margin if check["path_type"] == "min" else margin, "points": points}


def classify(path, mode):
    points = path["points"]
    start = points[0]
    end = points[-1]
    if path["type"] == "min":
        if end["cell"] == SRAM_MASTER:
            return "hold margin into SRAM"
        if end["pin"].endswith("/SCD") or (mode == "shift" and end["cell"] == TOP):
            return "scan path"
        if start["cell"] == TOP or end["cell"] == TOP:
            return "port budget"
        return "short path"
    if start["cell"] == SRAM_MASTER:
        return "SRAM access"
    if start["cell"] == TOP or end["cell"] == TOP:
        return "port budget"
    cells = [point for point in points[1:] if point["output"]]
    logic = sum(point["delay"] for point in cells if not REPEATER.match(point["cell"]))
    repeaters = sum(point["delay"] for point in cells if REPEATER.match(point["cell"]))
    wire = sum(point["delay"] for point in points[1:] if not point["output"])
    return "wire" if wire + repeaters > logic else "logic depth"


def nearest_sram(at, layout):
    def gap(box):
        return max(box[0] - at[0], 0.0, at[0] - box[2]) + max(box[1] - at[1], 0.0, at[1] - box[3])
    return min((gap(macro["box"]), macro["name"]) for macro in layout["macros"] if macro["master"] == SRAM_MASTER)


def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def describe(path, mode, layout):
    """Limiting part, delays and, for a hold path into an SRAM or a scan input, the place of each cell on it."""
    points = path["points"]
    at = [place_of(point, layout) for point in points]
    cells = [point for point in points[1:] if point["output"]]
    described = dict(path)
    del described["points"]
    described.update({
        "limit": classify(path, mode),
        "cells": len(cells),
        "cell_delay": points[0]["delay"] + sum(point["delay"] for point in cells),
        "wire_delay": sum(point["delay"] for point in points[1:] if not point["output"]),
        "span": sum(manhattan(at[i - 1], at[i]) for i in range(1, len(points))),
        "delay_cells": [],
    })
    if described["limit"] in ("hold margin into SRAM", "scan path"):
        for index, point in enumerate(points[1:], 1):
            if point["output"] and point["instance"]:
                gap, sram = nearest_sram(at[index], layout)
                described["delay_cells"].append({"instance": point["instance"], "cell": point["cell"],
                                                 "delay": point["delay"], "to_end": manhattan(at[index], at[-1]),
                                                 "sram": sram, "to_sram": gap})
        described["end_sram"] = nearest_sram(at[-1], layout)
    return described


def plural(count, word):
    return f"{count} {word}" + ("" if count == 1 else "s")


def excerpt_lines(path, index, title):
    hold = path["type"] == "min"
    lines = [f"{title}, path {index}", f"  start    {path['start']}", f"  end      {path['end']}",
             f"  slack    {path['slack']:.3f} ns", f"  limit    {path['limit']}",
             f"  data     {path['cell_delay']:.3f} ns in the start and {plural(path['cells'], 'cell')} after it, "
             f"{path['wire_delay']:.3f} ns on wires over {path['span']:.0f} um"]
    clocks = []
    if path["launch"] is not None:
        clocks.append(f"launch {path['launch']:.3f} ns")
    if path["capture"] is not None:
        clocks.append(f"capture {path['capture']:.3f} ns")
    clocks.append(f"library {'hold' if hold else 'setup'} {path['library']:.3f} ns")
    lines.append("  clocks   " + ", ".join(clocks))
    if "end_sram" in path:
        into_sram = path["limit"] == "hold margin into SRAM"
        if not into_sram:
            gap, sram = path["end_sram"]
            lines.append(f"  macro    end {gap:.1f} um from {sram}")
        if not path["delay_cells"]:
            lines.append("  delay    no cell between start and end")
        for cell in path["delay_cells"]:
            where = f"{cell['to_end']:.1f} um from the SRAM pin" if into_sram else \
                f"{cell['to_end']:.1f} um from the end pin, {cell['to_sram']:.1f} um from {cell['sram']}"
            lines.append(f"  delay    {cell['instance']} ({cell['cell']}, {cell['delay']:.3f} ns) {where}")
    return lines


def read_json_paths(files):
    paths = []
    for file in files:
        try:
            report = json.loads(file.read_text())
        except (OSError, ValueError) as error:
            raise ReportError(f"{file}: {error}")
        if not isinstance(report, dict) or set(report) != {"checks"} or not isinstance(report["checks"], list):
            raise ReportError(f"{file}: no list of checks")
        for check in report["checks"]:
            try:
                paths.append(path_from_json(check))
            except ReportError as error:
                raise ReportError(f"{file}: {error}")
    return sorted(paths, key=lambda path: path["slack"])


def excerpt(folder, revision):
    """Excerpts of one revision, from the sessions of each corner in folder/CORNER."""
    result = {"revision": revision, "reports": []}
    lines = []
    for corner, reports in REPORTS.items():
        corner_dir = folder / corner
        layout = read_places(corner_dir)
        for mode, check in reports:
            files = sorted(corner_dir.glob(f"{mode}_{check}_*.json"))
            if not files:
                raise ReportError(f"{corner_dir}: no {mode} {check} report")
            paths = read_json_paths(files)
            if not paths:
                raise ReportError(f"{corner_dir}: no {mode} {check} path in {', '.join(f.name for f in files)}")
            paths = [describe(path, mode, layout) for path in paths[:PATH_COUNT]]
            title = f"{revision} {corner} {mode} {TITLES[check]}"
            result["reports"].append({"corner": corner, "mode": mode, "check": check, "paths": paths})
            for index, path in enumerate(paths, 1):
                lines.extend(excerpt_lines(path, index, title))
                lines.append("")
            print(f"timing paths: {title}, worst {paths[0]['slack']:.3f} ns, {paths[0]['limit']}"
                  + (f", {len(paths)} paths" if len(paths) < PATH_COUNT else ""))
    return result, lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=pathlib.Path, help="reports of one revision, one folder per corner")
    parser.add_argument("--revision", required=True)
    parser.add_argument("--top", required=True, help="top module, the cell of the ports in the timer's reports")
    args = parser.parse_args()
    global TOP
    TOP = args.top
    try:
        result, lines = excerpt(args.folder, args.revision)
    except ReportError as error:
        print(f"timing paths: FAIL: {error}")
        return 1
    (args.folder / "excerpt.txt").write_text("\n".join(lines))
    (args.folder / "paths.json").write_text(json.dumps(result, indent=1))
    return 0


if __name__ == "__main__":
    sys.exit(main())
