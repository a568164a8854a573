#!/usr/bin/env python3
"""Hand-off folder and manifest"""

import argparse
import hashlib
import re
import shutil
import subprocess
import sys
from collections import Counter
from pathlib import Path

MANIFEST_COLUMNS = ["file", "bytes", "sha256", "level", "corner", "commit", "tree", "run", "source"]
LANE_ROWS = {"tile": ["lane_pins"], "top": ["lane_abutment", "uturn", "chain_end"]}
DEF_ORIENTS = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX"}


class HandoffError(Exception):
    pass


def progress(text):
    print(f"handoff: {text}", flush=True)


def git_state(repo):
    try:
        commit = subprocess.run(["git", "-C", str(repo), "rev-parse", "HEAD"], capture_output=True, text=True,
                                check=True).stdout.strip()
        status = subprocess.run(["git", "-C", str(repo), "status", "--porcelain", "--untracked-files=no"],
                                capture_output=True, text=True, check=True).stdout
    except (OSError, subprocess.CalledProcessError) as error:
        raise HandoffError(f"cannot read the commit of {repo}: {error}") from error
    return commit, "dirty" if status.strip() else "clean"


def check_views(views):
    problems = []
    for level, corner, source, name in views:
        path = Path(source)
        if not path.is_file():
            problems.append(f"{level} {name}: {source} is missing")
        elif path.stat().st_size == 0:
            problems.append(f"{level} {name}: {source} is empty")
    names = Counter((level, name) for level, _, _, name in views)
    problems += [f"{level} {name}: named more than once" for (level, name), count in names.items() if count > 1]
    return problems


# Hash a file, copying it on the way if a target is given
def sha256(path, target=None):
    digest = hashlib.sha256()
    with open(path, "rb") as reader, open(target or "/dev/null", "wb") as writer:
        for block in iter(lambda: reader.read(1 << 22), b""):
            digest.update(block)
            if target:
                writer.write(block)
    return digest.hexdigest()


def read_log(path, what):
    path = Path(path)
    if not path.is_file():
        raise HandoffError(f"{what}: no log {path}")
    text = path.read_text(errors="replace")
    if not text.strip():
        raise HandoffError(f"{what}: {path} is empty")
    return text.splitlines()


# Lane pins, from the physical checks of both levels
def lane_pin_report(tile_log, top_log, top_def):
    lines = []
    for level, log in (("tile", tile_log), ("top", top_log)):
        text = read_log(log, f"lane pins ({level})")
        verdicts = [line for line in text if line.startswith(f"check_physical {level}:")]
        if not verdicts:
            raise HandoffError(f"lane pins ({level}): {log} has no closing line, so the check did not finish")
        lines.append(f"{level.capitalize()} check ({log})")
        for row in LANE_ROWS[level]:
            found = [line for line in text if re.match(rf"(pass|FAIL)\s+{row}\s", line)]
            if not found:
                raise HandoffError(f"lane pins ({level}): {log} has no {row} row")
            if not found[0].startswith("pass"):
                raise HandoffError(f"lane pins ({level}): {found[0]}")
            lines.append(f"  {found[0]}")
        others = [line.split()[1] for line in text if line.startswith("FAIL")]
        lines.append(f"  {verdicts[-1]}" + (f" (rows outside the lane check: {', '.join(others)})" if others else ""))
    orients = tile_orientations(top_def)
    lines.append("Tile orientations in the top (" + str(top_def) + "): "
                 + ", ".join(f"{count} in {orient}" for orient, count in sorted(orients.items())))
    if not {"R0", "R180"} <= set(orients):
        raise HandoffError(f"lane pins: the top places no tile in {'R180' if 'R0' in orients else 'R0'}")
    return lines


def tile_orientations(top_def):
    path = Path(top_def)
    if not path.is_file():
        raise HandoffError(f"lane pins: no top DEF {top_def}")
    orients = Counter()
    with open(path, errors="replace") as reader:
        for line in reader:
            match = re.match(r"\s*-\s+\S+\s+ipe_tile\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*-?\d+\s+-?\d+\s*\)\s+(\w+)", line)
            if match:
                orients[DEF_ORIENTS.get(match.group(1), match.group(1))] += 1
    if not orients:
        raise HandoffError(f"lane pins: {top_def} places no ipe_tile")
    return orients


# Tile models against flat timing, from make model-vs-flat
def model_report(logs, inputs):
    lines = []
    for corner, log in logs:
        text = read_log(log, f"model against flat ({corner})")
        missing = [name for name in inputs if not Path(name).is_file()]
        if missing:
            raise HandoffError(f"model against flat: no input {', '.join(missing)}")
        newer = [name for name in inputs if Path(name).stat().st_mtime > Path(log).stat().st_mtime]
        if newer:
            raise HandoffError(f"model against flat ({corner}): {log} is older than {', '.join(newer)}; "
                               "run make model-vs-flat again")
        summary = [line for line in text if re.match(r"(FIGURE|MODEL|NOT|  worst|\d+ pin)", line)]
        if not any(re.match(r"\d+ pin checks compared", line) for line in summary):
            raise HandoffError(f"model against flat ({corner}): {log} has no comparison count")
        if not any(line.startswith("MODEL VS FLAT") for line in summary):
            raise HandoffError(f"model against flat ({corner}): {log} has no verdict")
        lines.append(f"{corner.upper()} ({log})")
        lines += [f"  {line}" for line in summary]
    return lines


# Arcs of a timing model and its clock-to-output at one pin
def liberty_arcs(path):
    arcs = Counter()
    tables = {}
    pin = related = kind = table = None
    with open(path, errors="replace") as reader:
        for line in reader:
            if match := re.match(r'\s*pin\("?([^")]+)"?\)', line):
                pin = match.group(1)
            elif re.match(r"\s*timing\s*\(\s*\)", line):
                related = kind = None
            elif match := re.match(r'\s*related_pin\s*:\s*"?([^";]+)"?;', line):
                related = match.group(1)
            elif match := re.match(r"\s*timing_type\s*:\s*(\w+);", line):
                kind = match.group(1)
                arcs[(related or pin, kind)] += 1
            elif match := re.match(r"\s*(cell_rise|cell_fall)\s*\(", line):
                table = match.group(1)
            elif (match := re.match(r'\s*index_1\("([^"]*)"\);', line)) and table:
                tables[(pin, related, kind, table, "index")] = [float(value) for value in match.group(1).split(",")]
            elif (match := re.match(r'\s*values\("([^"]*)"', line)) and table:
                tables[(pin, related, kind, table)] = [float(value) for value in match.group(1).split(",")]
                table = None
    return arcs, tables


def clock_to_output(tables, pin, clock, edge, load):
    values = tables.get((pin, clock, "rising_edge", edge))
    loads = tables.get((pin, clock, "rising_edge", edge, "index"))
    if not values or not loads or len(values) != len(loads):
        return None
    if load <= loads[0]:
        return values[0]
    for (low, low_value), (high, high_value) in zip(zip(loads, values), zip(loads[1:], values[1:])):
        if load <= high:
            return low_value + (high_value - low_value) * (load - low) / (high - low)
    return values[-1]


def model_figures(libraries, pin, clock, load):
    lines = []
    figures = {}
    for corner, path in libraries:
        if not Path(path).is_file() or Path(path).stat().st_size == 0:
            raise HandoffError(f"top model ({corner}): {path} is missing or empty")
        arcs, tables = liberty_arcs(path)
        if not arcs:
            raise HandoffError(f"top model ({corner}): {path} has no timing arc")
        rise = clock_to_output(tables, pin, clock, "cell_rise", load)
        fall = clock_to_output(tables, pin, clock, "cell_fall", load)
        if rise is None or fall is None:
            raise HandoffError(f"top model ({corner}): {path} has no {clock} to {pin} clock-to-output")
        figures[corner] = rise
        lines.append(f"{corner.upper()} ({path}): {sum(arcs.values())} arcs, {clock} to {pin} "
                     f"{rise:.1f} ps rise and {fall:.1f} ps fall at {load:g} fF")
        for (related, kind), count in sorted(arcs.items()):
            lines.append(f"  {related:8s} {kind:22s} {count}")
        for clock_pin in sorted({related for related, kind in arcs if kind == "max_clock_tree_path"}):
            early, late = (tables.get((clock_pin, None, f"{side}_clock_tree_path", "cell_rise"), [None])[0]
                           for side in ("min", "max"))
            if early is None or late is None:
                raise HandoffError(f"top model ({corner}): {clock_pin} has no earliest and latest insertion delay")
            if early > late:
                raise HandoffError(f"top model ({corner}): {clock_pin}'s earliest insertion delay {early:.1f} ps is "
                                   f"after its latest {late:.1f} ps")
            lines.append(f"  {clock_pin} insertion delay {early:.1f} to {late:.1f} ps (rise)")

    # Check that the slow corner is slower than the fast one
    order = [corner for corner in ("ss", "tt", "ff") if corner in figures]
    for slow, fast in zip(order, order[1:]):
        if figures[slow] <= figures[fast]:
            raise HandoffError(f"top model: {clock} to {pin} is {figures[slow]:.1f} ps at {slow.upper()} and "
                               f"{figures[fast]:.1f} ps at {fast.upper()}, so {slow.upper()} is not the slower")
    return lines


def write_report(path, title, run, commit, tree, lines):
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text(f"{title}\n\nRun {run}, commit {commit} ({tree} tree)\n\n" + "\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--run", default="")
    parser.add_argument("--repo", default=".", type=Path)
    parser.add_argument("--view", nargs=4, action="append", default=[], metavar=("LEVEL", "CORNER", "SOURCE", "NAME"))
    parser.add_argument("--lane-pins", nargs=2, metavar=("TILE_LOG", "TOP_LOG"))
    parser.add_argument("--top-def")
    parser.add_argument("--model-vs-flat", nargs=2, action="append", default=[], metavar=("CORNER", "LOG"))
    parser.add_argument("--flat-input", action="append", default=[], metavar="FILE")
    parser.add_argument("--top-model", nargs=2, action="append", default=[], metavar=("CORNER", "LIB"))
    parser.add_argument("--model-pin", default="ib_valid")
    parser.add_argument("--model-clock", default="clk")
    parser.add_argument("--model-load", default=5.0, type=float)
    arguments = parser.parse_args()

    try:
        run = arguments.run.strip()
        if not run:
            raise HandoffError("no run given; name it on the command line, e.g. make handoff RUN=r26")
        if not arguments.view:
            raise HandoffError("no view given")
        if arguments.lane_pins and not arguments.top_def:
            raise HandoffError("the lane pin report needs the top's DEF (--top-def)")

        # Clear the earlier hand-off, so that no manifest or view of it survives a failure
        out = arguments.out
        (out / "MANIFEST.tsv").unlink(missing_ok=True)
        for folder in {level for level, _, _, _ in arguments.view} | {"checks"}:
            if (out / folder).is_dir():
                shutil.rmtree(out / folder)
        out.mkdir(parents=True, exist_ok=True)

        commit, tree = git_state(arguments.repo)
        progress(f"run {run}, commit {commit} ({tree} tree)")
        problems = check_views(arguments.view)
        if problems:
            raise HandoffError(f"missing or empty views ({len(problems)}):\n  " + "\n  ".join(problems))

        # Read the measured checks before copying anything
        reports = []
        if arguments.lane_pins:
            progress("lane pins")
            lines = lane_pin_report(*arguments.lane_pins, arguments.top_def)
            reports.append(("lane_pins.txt", "Lane pins of the tile and of the top", lines))
        if arguments.model_vs_flat:
            progress("tile models against flat timing")
            lines = model_report(arguments.model_vs_flat, arguments.flat_input)
            reports.append(("model_vs_flat.txt", "Tile models against flat timing (make model-vs-flat)", lines))
        if arguments.top_model:
            progress("top models")
            lines = model_figures(arguments.top_model, arguments.model_pin, arguments.model_clock,
                                  arguments.model_load)
            reports.append(("top_models.txt", "Timing models of the top", lines))

        # Copy the views
        rows = []
        for level, corner, source, name in arguments.view:
            target = out / level / name
            target.parent.mkdir(parents=True, exist_ok=True)
            progress(f"{level} {name} from {source}")
            digest = sha256(source, target)
            rows.append([str(target.relative_to(out)), str(target.stat().st_size), digest, level, corner, commit,
                         tree, run, source])

        # Write the reports
        for name, title, lines in reports:
            target = out / "checks" / name
            write_report(target, title, run, commit, tree, lines)
            rows.append([str(target.relative_to(out)), str(target.stat().st_size), sha256(target), "engine", "-",
                         commit, tree, run, "scripts/handoff.py"])

        # Write the manifest last, so that it stands only for a complete folder
        manifest = out / "MANIFEST.tsv"
        manifest.write_text("\t".join(MANIFEST_COLUMNS) + "\n" + "".join("\t".join(row) + "\n" for row in rows))
        total = sum(int(row[1]) for row in rows)
        progress(f"{len(rows)} files, {total / 1e6:.1f} MB, listed in {manifest}")
    except HandoffError as error:
        print(f"handoff: FAIL: {error}", file=sys.stderr, flush=True)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
