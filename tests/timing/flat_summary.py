#!/usr/bin/env python3
"""Short summaries of the flat timing sessions, one text file per corner and mode."""

import argparse
import re
import shutil
import sys
import tempfile
from pathlib import Path

CORNERS = ["slow_1p08V_125C", "fast_1p32V_m40C"]
MODES = ["func", "shift"]
CHECKS = ["setup", "hold"]
WORST_COUNT = 10

FLAT_LINE = re.compile(
    r"^FLAT (\S+) (\S+) setup_wns (\S+) setup_tns (\S+) hold_wns (\S+) hold_tns (\S+)"
    r" unannotated (\d+) check_setup (\d+) (PASS|FAIL)$"
)
PARASITICS_LINE = re.compile(
    r"^parasitics: (\d+) loaded drivers unannotated, (\d+) unloaded drivers without parasitics$"
)


class ReportError(Exception):
    pass


def read_text(path):
    if not path.is_file():
        raise ReportError(f"missing report {path}")
    return path.read_text()


def number(text, path, line_number):
    try:
        return float(text)
    except ValueError:
        raise ReportError(f"{path}:{line_number}: not a number: {text}") from None


def read_log(folder, corner, mode):
    path = folder / "sta.log"
    verdicts = []
    parasitics = None
    for line in read_text(path).splitlines():
        match = FLAT_LINE.match(line)
        if match:
            verdicts.append(match)
        elif line.startswith("FLAT "):
            raise ReportError(f"{path}: unparsed verdict line: {line}")
        match = PARASITICS_LINE.match(line)
        if match:
            parasitics = (int(match.group(1)), int(match.group(2)))
    if len(verdicts) != 1:
        raise ReportError(f"{path}: {len(verdicts)} verdict lines, expected one")
    if parasitics is None:
        raise ReportError(f"{path}: no parasitics line")
    verdict = verdicts[0]
    if verdict.group(1) != corner or verdict.group(2) != mode:
        raise ReportError(f"{path}: verdict is for {verdict.group(1)} {verdict.group(2)}")
    return {
        "setup_wns": number(verdict.group(3), path, 0),
        "setup_tns": number(verdict.group(4), path, 0),
        "hold_wns": number(verdict.group(5), path, 0),
        "hold_tns": number(verdict.group(6), path, 0),
        "unannotated": int(verdict.group(7)),
        "check_setup": int(verdict.group(8)),
        "verdict": verdict.group(9),
        "unloaded": parasitics[1],
    }


def read_groups(folder):
    """{(check, group): {"endpoints": n, "paths": [(slack, start, end)]}} in file order."""
    path = folder / "groups.tsv"
    groups = {}
    for line_number, line in enumerate(read_text(path).splitlines(), 1):
        fields = line.split("\t")
        if len(fields) < 4 or fields[0] not in CHECKS:
            raise ReportError(f"{path}:{line_number}: unparsed line: {line}")
        key = (fields[0], fields[1])
        if fields[2] == "endpoints" and len(fields) == 4:
            if key in groups or not fields[3].isdigit() or int(fields[3]) == 0:
                raise ReportError(f"{path}:{line_number}: unparsed line: {line}")
            groups[key] = {"endpoints": int(fields[3]), "paths": []}
        elif fields[2] == "path" and len(fields) == 6:
            if key not in groups:
                raise ReportError(f"{path}:{line_number}: path before its group's endpoint count")
            slack = number(fields[3], path, line_number)
            groups[key]["paths"].append((slack, fields[4], fields[5]))
        else:
            raise ReportError(f"{path}:{line_number}: unparsed line: {line}")

    for check in CHECKS:
        if not any(key[0] == check for key in groups):
            raise ReportError(f"{path}: no {check} group")
    for (check, group), entry in groups.items():
        slacks = [slack for slack, _, _ in entry["paths"]]
        expected = min(WORST_COUNT, entry["endpoints"])
        if len(slacks) != expected:
            raise ReportError(f"{path}: {check} {group} has {len(slacks)} paths, expected {expected}")
        if slacks != sorted(slacks):
            raise ReportError(f"{path}: {check} {group} paths are not in slack order")
    return groups


def table(rows, header):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = []
    for row in [header] + rows:
        cells = [str(cell).ljust(width) for cell, width in zip(row, widths)]
        lines.append("  " + "  ".join(cells).rstrip())
    return lines


def summary(corner, mode, log, groups, label):
    # The worst group slack must be the session's own WNS, or a group is missing.
    for check in CHECKS:
        worst = min(entry["paths"][0][0] for (name, _), entry in groups.items() if name == check)
        if abs(worst - log[f"{check}_wns"]) > 0.0015:
            raise ReportError(
                f"{corner} {mode}: worst {check} path {worst:.3f} ns differs from WNS {log[f'{check}_wns']:.3f} ns")

    title = f"Flat timing of viterbo_rx with its four rx_pair copies, {corner}, {mode}"
    lines = [title, "=" * len(title), ""]
    if label:
        lines += [label, ""]
    lines.append(
        f"{log['verdict']}: setup WNS {log['setup_wns']:.3f} ns, TNS {log['setup_tns']:.3f} ns, "
        f"hold WNS {log['hold_wns']:.3f} ns, TNS {log['hold_tns']:.3f} ns")
    lines.append(
        f"Parasitics: {log['unannotated']} loaded drivers without parasitics "
        f"({log['unloaded']} unloaded ones), check_setup {log['check_setup']} lines")
    lines.append("")

    names = []
    for _, group in groups:
        if group not in names:
            names.append(group)
    rows = []
    totals = {check: 0 for check in CHECKS}
    for group in names:
        row = [group]
        for check in CHECKS:
            entry = groups.get((check, group))
            row.append(entry["endpoints"] if entry else "-")
            row.append(f"{entry['paths'][0][0]:.3f}" if entry else "-")
            if entry:
                totals[check] += entry["endpoints"]
        rows.append(row)
    rows.append(["all groups", totals["setup"], f"{log['setup_wns']:.3f}", totals["hold"], f"{log['hold_wns']:.3f}"])
    lines.append("Endpoints checked and worst slack (ns) by path group")
    lines.append("")
    lines += table(rows, ["group", "setup endpoints", "setup WNS", "hold endpoints", "hold WNS"])
    lines.append("")
    lines.append("An endpoint with checks in two groups is counted in each.")
    if "asynchronous" in names:
        lines.append("The asynchronous group holds the recovery (setup) and removal (hold) checks.")

    for check in CHECKS:
        for group in names:
            entry = groups.get((check, group))
            if not entry:
                continue
            lines.append("")
            count = len(entry["paths"])
            lines.append(f"Worst {count} {check} paths, {group}")
            lines.append("")
            rows = [[f"{slack:.3f}", start, end] for slack, start, end in entry["paths"]]
            lines += table(rows, ["slack", "start point", "end point"])
    return "\n".join(lines) + "\n"


def summarize(reports, output, label):
    texts = {}
    for corner in CORNERS:
        for mode in MODES:
            folder = reports / f"timing_{corner}_{mode}"
            log = read_log(folder, corner, mode)
            groups = read_groups(folder)
            texts[f"{corner}_{mode}.txt"] = summary(corner, mode, log, groups, label)
    output.mkdir(parents=True, exist_ok=True)
    for name, text in texts.items():
        (output / name).write_text(text)
        print(f"wrote {output / name}")


# Each bad input must stop the summary with the reason given.
def demo(reports):
    cases = [
        ("missing groups report", "missing report", lambda folder: (folder / "groups.tsv").unlink()),
        ("mangled path line", "unparsed line", lambda folder: mangle(folder / "groups.tsv")),
        ("verdict line cut", "0 verdict lines", lambda folder: cut_verdict(folder / "sta.log")),
        ("worst group dropped", "differs from WNS", lambda folder: drop_worst(folder / "groups.tsv")),
    ]
    failed_as_expected = 0
    for name, reason, damage in cases:
        with tempfile.TemporaryDirectory() as scratch:
            copy = Path(scratch) / "reports"
            for corner in CORNERS:
                for mode in MODES:
                    session = f"timing_{corner}_{mode}"
                    (copy / session).mkdir(parents=True)
                    for report in ["sta.log", "groups.tsv"]:
                        source = reports / session / report
                        if not source.is_file():
                            print(f"FAIL demo: no clean input, {source} is missing")
                            return 1
                        shutil.copy(source, copy / session / report)
            damage(copy / f"timing_{CORNERS[0]}_{MODES[0]}")
            try:
                summarize(copy, Path(scratch) / "out", "")
                print(f"FAIL demo: {name} gave a summary")
            except ReportError as error:
                if reason in str(error):
                    failed_as_expected += 1
                    print(f"demo: {name}: FAIL {error}")
                else:
                    print(f"FAIL demo: {name} failed for another reason: {error}")
    print(f"demo: {failed_as_expected} of {len(cases)} bad inputs failed as they must")
    return 0 if failed_as_expected == len(cases) else 1


def mangle(path):
    lines = path.read_text().splitlines()
    index = next(number for number, line in enumerate(lines) if "\tpath\t" in line)
    lines[index] = lines[index].replace("\t", " ", 2)
    path.write_text("\n".join(lines) + "\n")


def cut_verdict(path):
    lines = [line for line in path.read_text().splitlines() if not line.startswith("FLAT ")]
    path.write_text("\n".join(lines) + "\n")


def drop_worst(path):
    lines = path.read_text().splitlines()
    worst = min((float(line.split("\t")[3]), line.split("\t")[1])
                for line in lines if line.startswith("setup\t") and "\tpath\t" in line)[1]
    kept = [line for line in lines if not line.startswith(f"setup\t{worst}\t")]
    path.write_text("\n".join(kept) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("output", nargs="?", type=Path, help="folder for the summaries")
    parser.add_argument("--reports", type=Path, default=Path("build/flat_timing"),
                        help="folder with the timing_CORNER_MODE sessions")
    parser.add_argument("--label", default="", help="a line naming the layouts timed")
    parser.add_argument("--demo", action="store_true", help="run on damaged copies, which must fail")
    arguments = parser.parse_args()

    if arguments.demo:
        return demo(arguments.reports)
    if arguments.output is None:
        parser.error("name the output folder")
    try:
        summarize(arguments.reports, arguments.output, arguments.label)
    except ReportError as error:
        print(f"FAIL {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
