#!/usr/bin/env python3
import argparse
import os
import re
import sys

CHECKS = {"setup": "max", "hold": "min"}
OWN_FILE = re.compile(r"worst_(setup|hold)_[\w.-]+\.txt|summary\.txt")
POINT = re.compile(r"(Startpoint|Endpoint): (\S+)(?: (\(.*\)))?$")
FIELD = re.compile(r"(Path Group|Path Type|Corner): (\S.*)$")
CLOCK_LINE = re.compile(r"\d\s+clock (\S+) \((rise|fall) edge\)\s*$")
SLACK = re.compile(r"\bslack \((\w+)\)\s*$")
NUMBER = re.compile(r"-?\d+(\.\d+)?")
WARNING = re.compile(r"\[WARNING [A-Z]+-\d+\] \S")
UNCLOCKED = {"(input port)", "(output port)", "(internal path startpoint)", "(internal path endpoint)"}


class ReportError(Exception):
    pass


def point_clock(report, number, description):
    found = re.search(r"clocked by (\S+)\)$", description)
    if found:
        return found.group(1)
    if description in UNCLOCKED:
        return None
    raise ReportError(f"{report}:{number}: cannot tell the clock of {description}")


def parse_header(report, lines, start):
    header = {}
    index = start
    while index < len(lines) and lines[index].strip():
        line = lines[index]
        number = index + 1
        point = POINT.match(line)
        field = FIELD.match(line)
        if point:
            key, name, description = point.groups()
            if not description and index + 1 < len(lines) and lines[index + 1].strip().startswith("("):
                index += 1
                description = lines[index].strip()
            if not description:
                raise ReportError(f"{report}:{number}: {key} has no description: {line.strip()}")
            if key in header:
                raise ReportError(f"{report}:{number}: second {key} line in one path")
            header[key] = (name, point_clock(report, index + 1, description))
        elif field:
            header[field.group(1)] = field.group(2).strip()
        else:
            raise ReportError(f"{report}:{number}: unknown path header line: {line.strip()}")
        index += 1
    for key in ("Startpoint", "Endpoint", "Path Type"):
        if key not in header:
            raise ReportError(f"{report}:{start + 1}: path header has no {key} line")
    return header, index


def parse_report(report, check):
    with open(report) as handle:
        lines = handle.read().splitlines()
    paths = []
    index = 0
    while index < len(lines):
        if not lines[index].strip():
            index += 1
            continue
        # the timer's warnings stand ahead of the paths; they are echoed, and any other line fails
        if WARNING.match(lines[index]):
            print(f"timing_excerpts: {report}:{index + 1}: {lines[index].strip()}")
            index += 1
            continue
        if not lines[index].startswith("Startpoint:"):
            raise ReportError(f"{report}:{index + 1}: line outside any path: {lines[index].strip()}")
        start = index
        header, index = parse_header(report, lines, start)
        if header["Path Type"] != CHECKS[check]:
            raise ReportError(f"{report}:{start + 1}: path type {header['Path Type']} in a {check} report")

        # body up to the slack line
        body_clocks = {"launch": [], "capture": []}
        side = "launch"
        slack = None
        while index < len(lines):
            line = lines[index]
            if line.startswith("Startpoint:"):
                break
            clock = CLOCK_LINE.search(line)
            if clock:
                body_clocks[side].append(clock.group(1))
            if line.strip().endswith("data arrival time"):
                side = "capture"
            slack = SLACK.search(line)
            index += 1
            if slack:
                break
        if slack is None:
            raise ReportError(f"{report}:{start + 1}: path from {header['Startpoint'][0]} has no slack line")
        if side != "capture":
            raise ReportError(f"{report}:{start + 1}: path from {header['Startpoint'][0]} has no data arrival time")
        text = line[:slack.start()].strip()
        status = slack.group(1)
        if not NUMBER.fullmatch(text) or status not in ("MET", "VIOLATED"):
            raise ReportError(f"{report}:{index}: slack does not parse: {line.strip()}")
        value = float(text)
        if (value < 0) != (status == "VIOLATED"):
            raise ReportError(f"{report}:{index}: slack {text} marked {status}")

        # the header clocks must be the ones the body times the path with
        launch = header["Startpoint"][1]
        capture = header["Endpoint"][1]
        for side, expected in (("launch", launch), ("capture", capture)):
            seen = body_clocks[side]
            if seen and seen[0] != expected:
                raise ReportError(f"{report}:{start + 1}: {side} clock {seen[0]} in the path, "
                                  f"{clock_label(expected)} in its header")
        paths.append({
            "start": header["Startpoint"][0],
            "end": header["Endpoint"][0],
            "launch": launch,
            "capture": capture,
            "path_group": header.get("Path Group", "-"),
            "slack_text": text,
            "slack": value,
            "text": "\n".join(lines[start:index]) + "\n",
        })
    if not paths:
        raise ReportError(f"{report}: no path in the report")
    return paths


def clock_label(clock):
    return "unclocked" if clock is None else clock


def select(paths):
    worst = min(paths, key=lambda path: path["slack"])
    groups = {}
    for path in paths:
        key = (clock_label(path["launch"]), clock_label(path["capture"]))
        groups.setdefault(key, []).append(path)
    by_group = {key: (min(members, key=lambda path: path["slack"]), len(members))
                for key, members in sorted(groups.items())}
    return worst, by_group


def safe(name):
    return re.sub(r"[^\w.-]", "_", name)


def collect(run):
    timing = os.path.join(run, "timing")
    if not os.path.isdir(timing):
        raise ReportError(f"{timing}: no timing folder in the run")
    modes = sorted(entry for entry in os.listdir(timing) if os.path.isdir(os.path.join(timing, entry)))
    if not modes:
        raise ReportError(f"{timing}: no mode folder")
    excerpts = {}
    rows = []
    for mode in modes:
        mode_folder = os.path.join(timing, mode)
        corners = sorted(entry for entry in os.listdir(mode_folder)
                         if os.path.isdir(os.path.join(mode_folder, entry)))
        if not corners:
            raise ReportError(f"{mode_folder}: no corner folder")
        for corner in corners:
            for check in CHECKS:
                report = os.path.join(mode_folder, corner, f"{check}.rpt")
                if not os.path.isfile(report):
                    raise ReportError(f"{report}: report missing")
                paths = parse_report(report, check)
                worst, by_group = select(paths)
                stem = f"worst_{check}_{safe(mode)}_{safe(corner.lower())}"
                selections = [(f"{stem}.txt", "all", worst,
                               f"# worst {check} path of mode {mode} at {corner}, "
                               f"of {len(paths)} paths listed in {report}\n")]
                for (launch, capture), (path, count) in by_group.items():
                    selections.append((
                        f"{stem}_{safe(launch)}_to_{safe(capture)}.txt", f"{launch}_to_{capture}", path,
                        f"# worst {check} path from {launch} to {capture} of mode {mode} at {corner}, "
                        f"of {count} such paths among {len(paths)} listed in {report}\n"))
                for name, group, path, comment in selections:
                    if name in excerpts:
                        raise ReportError(f"{report}: two selections would both be written as {name}")
                    excerpts[name] = comment + path["text"]
                    rows.append((mode, corner, check, group, path["path_group"], path["slack_text"],
                                 path["start"], path["end"]))
    return excerpts, rows


def summary_text(run, rows):
    table = [("mode", "corner", "check", "group", "path group", "slack", "startpoint", "endpoint")] + rows
    widths = [max(len(row[column]) for row in table) for column in range(len(table[0]) - 1)]
    lines = [f"# worst paths cut from {os.path.join(run, 'timing')}, slack in the reports' time unit"]
    for row in table:
        cells = [cell.rjust(width) if column == 5 else cell.ljust(width)
                 for column, (cell, width) in enumerate(zip(row, widths))]
        lines.append("  ".join(cells + [row[-1]]))
    return "\n".join(lines) + "\n"


def write(out, excerpts, summary):
    os.makedirs(out, exist_ok=True)

    # stale excerpts of an earlier run
    for name in sorted(os.listdir(out)):
        if OWN_FILE.fullmatch(name) and os.path.isfile(os.path.join(out, name)):
            os.remove(os.path.join(out, name))

    for name, text in sorted(excerpts.items()):
        with open(os.path.join(out, name), "w") as handle:
            handle.write(text)
    with open(os.path.join(out, "summary.txt"), "w") as handle:
        handle.write(summary)


def main():
    parser = argparse.ArgumentParser(description="cut worst-path excerpts from sign-off timing reports")
    parser.add_argument("--run", required=True, help="sign-off run folder holding timing/MODE/CORNER")
    parser.add_argument("--out", required=True, help="folder for the excerpts and summary.txt")
    args = parser.parse_args()

    # every report is read before anything in the output folder is touched
    try:
        excerpts, rows = collect(args.run)
    except (ReportError, OSError, UnicodeDecodeError) as error:
        print(f"timing_excerpts: FAIL: {error}", file=sys.stderr)
        return 1
    write(args.out, excerpts, summary_text(args.run, rows))
    print(f"timing_excerpts: {len(excerpts)} excerpts and summary.txt written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
