#!/usr/bin/env python3
import argparse
import json
import pathlib
import re
import sys
import textwrap

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from timing_paths import PATH_COUNT, TOP, ReportError, describe, plural, read_places  # noqa: E402

CLOCK_GROUPS = {"clk", "cmd_clk"}
REPORTS = [("slow", "func", "setup"), ("slow", "func", "hold"), ("slow", "shift", "hold"),
           ("fast", "func", "hold"), ("fast", "shift", "hold")]
SCAN_REPORTS = [("slow", "shift", "scan"), ("fast", "shift", "scan")]
FIELD = re.compile(r"^(Startpoint|Endpoint|Path Group|Path Type): (\S+(?: \S+)?)(?: \(.*\))?$")
POINT = re.compile(r"^\s*(?:(\d+)\s+-?\d+\.\d+\s+)?-?\d+\.\d+\s+(-?\d+\.\d+)\s+(-?\d+\.\d+) [\^v] (\S+) \((.+)\)$")
STEP = re.compile(r"^\s*(-?\d+\.\d+)?\s+(-?\d+\.\d+)\s+(?:[\^v] )?(.+)$")
STEPS = re.compile(r"^(clock \S+ \((rise|fall) edge\)|clock source latency|clock network delay \(\w+\)|"
                   r"clock uncertainty|clock reconvergence pessimism|data (arrival|required) time|"
                   r"library (setup|hold|recovery|removal) time|(input|output) external delay|(max|min)_delay)$")
IGNORED = re.compile(r"^(Fanout\s+Cap\s+Slew\s+Delay\s+Time\s+Description|-+|\s*\(.*\)|\[WARNING STA-\d+\] .*)$")


def read_signoff(file):
    """Paths of one sign-off timing report, as the timer prints them in full, in the form of timing_paths."""
    try:
        lines = file.read_text().splitlines()
    except OSError as error:
        raise ReportError(str(error))
    blocks = []
    for number, line in enumerate(lines, 1):
        where = f"{file}:{number}"
        if not line.strip() or IGNORED.match(line):
            continue
        field = FIELD.match(line)
        if field:
            key, value = field.groups()
            if key == "Startpoint":
                blocks.append({"fields": {}, "launch_side": [], "capture_side": [], "steps": {}, "arrived": False})
            elif not blocks:
                raise ReportError(f"{where}: {key} before a startpoint")
            blocks[-1]["fields"][key] = value
            continue
        if not blocks:
            raise ReportError(f"{where}: unread line '{line.strip()}'")
        block = blocks[-1]
        point = POINT.match(line)
        if point:
            fanout, delay, time, pin, cell = point.groups()
            side = "capture_side" if block["arrived"] else "launch_side"
            block[side].append({"pin": pin, "cell": cell, "delay": float(delay), "time": float(time),
                                "drives": fanout is not None})
            continue
        slack = re.match(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)$", line)
        if slack:
            block["slack"] = float(slack.group(1))
            continue
        step = STEP.match(line)
        if step and STEPS.match(step.group(3)):
            if step.group(3) == "data arrival time":
                block["arrived"] = True
            if step.group(1) is not None:
                block["steps"][step.group(3)] = float(step.group(1))
            continue
        raise ReportError(f"{where}: unread line '{line.strip()}'")
    return [path_from_block(block, file) for block in blocks]


def path_from_block(block, file):
    fields = block["fields"]
    missing = [key for key in ("Endpoint", "Path Group", "Path Type") if key not in fields]
    if "slack" not in block:
        missing.append("slack")
    if missing or not block["launch_side"]:
        raise ReportError(f"{file}: the path from {fields['Startpoint']} lacks {', '.join(missing) or 'points'}")
    start_instance = fields["Startpoint"]
    points = []
    for point in block["launch_side"]:
        instance, _, _ = point["pin"].rpartition("/")
        cell = TOP if point["cell"] in ("in", "out") else point["cell"]
        points.append(dict(point, instance=instance, cell=cell))
    starts = [index for index, point in enumerate(points)
              if point["pin"] == start_instance or point["instance"] == start_instance]
    if not starts:
        raise ReportError(f"{file}: the start {start_instance} is not on its path")
    first = starts[-1]
    data = points[first:]
    # the report leaves out input pins, so the delay of each driver takes in the wire before it
    for index, point in enumerate(data):
        point["output"] = index == 0 or point["drives"]
    launch = points[first - 1]["time"] if first > 0 and points[first - 1]["instance"] == data[0]["instance"] \
        else None
    if launch is None:
        data[0]["delay"] = 0.0
    check = "hold" if fields["Path Type"] == "min" else "setup"
    library = block["steps"].get(f"library {check} time")
    return {"start": data[0]["pin"], "end": data[-1]["pin"], "group": fields["Path Group"],
            "type": fields["Path Type"], "slack": block["slack"], "launch": launch,
            "capture": block["capture_side"][-1]["time"] if block["capture_side"] else None,
            "library": None if library is None else (library if check == "hold" else -library), "points": data}


def signoff_paths(folder, mode, corner, check, layout):
    corner_dirs = sorted((folder / "timing" / mode).glob(f"{corner}_*"))
    if len(corner_dirs) != 1:
        raise ReportError(f"{folder / 'timing' / mode}: {len(corner_dirs)} folders of the {corner} corner")
    file = corner_dirs[0] / f"{check}.rpt"
    paths = [path for path in read_signoff(file) if path["group"] in CLOCK_GROUPS]
    if not paths:
        raise ReportError(f"{file}: no path of the clock groups")
    paths = sorted(paths, key=lambda path: path["slack"])[:PATH_COUNT]
    try:
        return [describe(path, mode, layout) for path in paths]
    except ReportError as error:
        raise ReportError(f"{file}: {error}")


def session_paths(folder, revision):
    file = folder / revision / "paths.json"
    try:
        result = json.loads(file.read_text())
    except (OSError, ValueError) as error:
        raise ReportError(f"{file}: {error}")
    reports = {(report["corner"], report["mode"], report["check"]): report["paths"] for report in result["reports"]}
    for key in REPORTS + SCAN_REPORTS:
        if not reports.get(key):
            raise ReportError(f"{file}: no paths of {' '.join(key)}")
    return reports


def paragraph(text):
    return textwrap.wrap(text, width=116, break_long_words=False, break_on_hyphens=False) + [""]


def literal(lines):
    return ["::", ""] + ["    " + line for line in lines] + [""]


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    body = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    body += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return body + [rule, ""]


def heading(text, underline):
    return [text, underline * len(text), ""]


def report_name(corner, mode, check):
    return f"{corner} {mode} {'hold into scan inputs' if check == 'scan' else check}"


def same_paths(paths, others):
    def key(path):
        return path["start"], path["end"], round(path["slack"], 4)
    return others is not None and [key(path) for path in paths] == [key(path) for path in others]


def cell_places(path):
    return ", ".join(f"{cell['instance']} {cell['to_end']:.0f} um" for cell in path["delay_cells"]) or "no cell"


def record(run, layouts, paths_dir, signoff_dirs):
    sessions = {revision: session_paths(paths_dir, revision) for revision in layouts}
    places = {revision: read_places(paths_dir / revision / "slow") for revision in layouts}
    official = {(revision, *key): signoff_paths(signoff_dirs[revision], key[1], key[0], key[2], places[revision])
                for revision in layouts for key in REPORTS}

    lines = heading(f"timing-{run}: worst paths at each corner", "=")
    folders = " and ".join(f"``{folder}``" for folder in signoff_dirs.values())
    lines += paragraph(
        "This record is generated by ``checks/timing_record.py`` (``make timing-record``) from the sign-off's path "
        "reports and the sessions of ``make timing-paths``. Change the generator rather than this file.")
    lines += paragraph(
        f"The paths are those of the routed layouts {' and '.join(layouts.values())}, as the sign-off's timing "
        f"reports them in {folders}. It extracts its own parasitics, with maximum RC at the slow corner and minimum "
        "RC at the fast one. The limiting part of each path and the places of its cells are worked out from these "
        "reports and the placed database. The project's sessions time the same databases with the parasitics of "
        "the flow's final stage at nominal RC, one corner to a session, and are compared below. Only the clock path "
        "groups are listed, so recovery and removal checks and the ``set_max_delay`` bounds of the clock crossings "
        "are left out.")

    summary = []
    compare = []
    details = []
    for revision, layout in layouts.items():
        for key in REPORTS:
            paths = official[(revision, *key)]
            own = sessions[revision][key]
            own_by_end = {path["end"]: path for path in own}
            summary.append([layout, *key, f"{paths[0]['slack']:.3f}", f"{own[0]['slack']:.3f}", paths[0]["limit"]])
            common = [path for path in paths if path["end"] in own_by_end]
            spread = max((abs(path["slack"] - own_by_end[path["end"]]["slack"]) for path in common), default=None)
            compare.append([layout, report_name(*key), f"{len(common)} of {len(paths)}",
                            "none in common" if spread is None else f"{spread:.3f}"])
            details += heading(f"{layout}, {report_name(*key)}", "^")
            corner, mode, check = key
            if mode == "shift" and same_paths(paths, official.get((revision, corner, "func", check))):
                details += paragraph(f"The same five paths as in ``func`` at the {corner} corner.")
                continue
            block = []
            for path in paths:
                block.append(f"{path['slack']:6.3f}  {path['start']}")
                block.append(f"        -> {path['end']}")
                block.append(f"        {path['limit']}, {plural(path['cells'], 'cell')} over {path['span']:.0f} um")
            details += literal(block)

    lines += heading("Worst path of each report", "-")
    lines += paragraph("Slacks are in ns, from the sign-off and from the project's session.")
    lines += table(["layout", "corner", "mode", "check", "sign-off", "session", "limit"], summary)

    lines += heading("Delay cells at the SRAM inputs", "-")
    lines += paragraph("The cells on each hold path into an SRAM pin that the sign-off lists, with the Manhattan "
                       "distance of each from that pin.")
    for revision, layout in layouts.items():
        seen = {}
        for key in REPORTS:
            for path in official[(revision, *key)]:
                if path["limit"] == "hold margin into SRAM":
                    seen.setdefault(path["end"], path)
        block = [f"{end}: {cell_places(path)}" for end, path in seen.items()]
        lines += [f"{layout}:", ""] + (literal(block) if block else ["No hold path into an SRAM is listed.", ""])

    lines += heading("Scan paths", "-")
    lines += paragraph("The worst hold path into a scan input in ``shift`` at each corner, from the project's "
                       "sessions, which report these paths apart from the others. Distances are from the end pin and "
                       "from the nearest SRAM.")
    for revision, layout in layouts.items():
        block = []
        for key in SCAN_REPORTS:
            path = sessions[revision][key][0]
            gap, sram = path["end_sram"]
            block.append(f"{key[0]}: {path['slack']:.3f} ns, {path['start']} -> {path['end']}")
            block.append(f"      end {gap:.0f} um from {sram}, {cell_places(path)} between start and end")
        lines += [f"{layout}:", ""] + literal(block)

    lines += heading("Sign-off against the session", "-")
    lines += paragraph("The endpoints that both list among their five worst, and the largest slack difference on "
                       "them in ns.")
    lines += table(["layout", "report", "common ends", "largest difference"], compare)
    few = [row for row in compare if int(row[2].split()[0]) < 3]
    if few:
        lines += paragraph(
            f"In {len(few)} of {len(compare)} reports the two share fewer than three endpoints. The hold paths lie "
            "within some tens of picoseconds of each other, and the parasitics of the two differ by their RC corner, "
            "so the order of the paths changes between them.")

    lines += heading("Paths", "-")
    lines += paragraph("The sign-off's five worst paths of each report, with their slack in ns, their limiting part, "
                       "the cells after the start and the Manhattan length from pin to pin.")
    lines += details

    lines += heading("Not covered", "-")
    lines += paragraph(
        "The typical corner, which the sign-off also times, is not excerpted. The sign-off's reports leave out input "
        "pins, so the delay of each wire is counted with the cell that it drives, and the split of a setup path "
        "between logic and wire is approximate. Distances are taken between cell centers and the SRAM pins, not along "
        "the routes. ``make timing-paths-negative`` shows that a session stops when half of the nets have no "
        "parasitics and that the generator stops at a report line that it cannot read.")
    return "\n".join(lines).rstrip() + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="name of the record, runs/timing-NAME.rst")
    parser.add_argument("--layouts", nargs="+", required=True, metavar="REVISION=RUN",
                        help="layout run of each revision, such as base=base-8")
    parser.add_argument("--paths", type=pathlib.Path, required=True, help="folder of make timing-paths")
    parser.add_argument("--signoff", action="append", required=True, metavar="REVISION=FOLDER",
                        help="sign-off output folder of each revision")
    parser.add_argument("--out", type=pathlib.Path, required=True)
    args = parser.parse_args()
    try:
        layouts = dict(entry.split("=", 1) for entry in args.layouts)
        signoff_dirs = {revision: pathlib.Path(folder) for revision, folder in
                        (entry.split("=", 1) for entry in args.signoff)}
        missing = set(layouts) - set(signoff_dirs)
        if missing:
            raise ReportError(f"no sign-off folder for {', '.join(sorted(missing))}")
        text = record(args.run, layouts, args.paths, signoff_dirs)
    except (ReportError, ValueError) as error:
        print(f"timing record: FAIL: {error}")
        return 1
    args.out.write_text(text)
    print(f"timing record: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
