#!/usr/bin/env python3
"""Copies the bus tables of the flat-timing record into the documents.

The record Flat timing (runs/flat_timing.rst, written by scripts/flat_summary.tcl)
holds two tables per run: the bus segments with their slacks and the layers and
repeaters of each segment. This script writes from them:

- doc/bus_plan.rst, Layers and repeaters: the layer table as it stands;
- doc/bus_plan.rst, Segment slack: segment, setup SS, hold SS, hold FF;
- doc/specification.rst, Port budgets: for each placement of a partition, the
  worst setup at SS and the smaller hold of SS and FF of its segments.

Each table in the documents is found by its header row and replaced whole; the
text around it is left alone. Usage: python3 scripts/doc_tables.py [--check]
With --check nothing is written, and the exit status is 1 when a document
differs from what the record gives.
"""
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
RECORD = ROOT / "runs" / "flat_timing.rst"
BUS_PLAN = ROOT / "doc" / "bus_plan.rst"
SPECIFICATION = ROOT / "doc" / "specification.rst"


def is_rule(line):
    """A table's rule: groups of '=' with spaces between; a title underline has no space."""
    line = line.rstrip()
    return line.startswith("=") and " " in line and set(line.replace(" ", "")) == {"="}


def tables(text):
    """Every simple table of an RST text as (first line index, last line index, header, body)."""
    lines = text.split("\n")
    found = []
    index = 0
    while index < len(lines):
        line = lines[index]
        if is_rule(line):
            start = index
            rules = [index]
            index += 1
            while index < len(lines) and len(rules) < 3:
                if is_rule(lines[index]):
                    rules.append(index)
                index += 1
            if len(rules) < 3:
                raise SystemExit(f"unclosed table at line {start + 1}")
            columns = []
            position = 0
            rule = lines[start]
            while position < len(rule):
                if rule[position] == "=":
                    end = position
                    while end < len(rule) and rule[end] == "=":
                        end += 1
                    columns.append((position, end))
                    position = end
                else:
                    position += 1

            def cells(row):
                out = []
                for number, (left, right) in enumerate(columns):
                    last = number == len(columns) - 1
                    out.append(row[left:].strip() if last else row[left:right].strip())
                return out

            header = cells(lines[start + 1])
            body = [cells(row) for row in lines[rules[1] + 1:rules[2]] if row.strip()]
            found.append((start, rules[2], header, body))
        else:
            index += 1
    return lines, found


def render(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip()

    return [rule, line(header), rule] + [line(row) for row in rows] + [rule]


def find(found, first, second, what):
    hits = [table for table in found if table[2][:2] == [first, second]]
    if len(hits) != 1:
        raise SystemExit(f"{what}: {len(hits)} tables with header {first!r} {second!r}, expected 1")
    return hits[0]


def replace(text, first, second, header, rows, what):
    lines, found = tables(text)
    start, end, _, _ = find(found, first, second, what)
    return "\n".join(lines[:start] + render(header, rows) + lines[end + 1:])


def number(cell):
    return float(cell.replace("+", ""))


def signed(value):
    return f"{value:+.1f}"


def main():
    check = "--check" in sys.argv[1:]
    record = RECORD.read_text()
    _, found = tables(record)
    _, _, _, segments = find(found, "segment", "ends", "record, Bus segments")
    _, _, layer_header, layers = find(found, "segment", "bits", "record, Layers")
    slack = {row[0]: (row[2], row[3], row[4]) for row in segments}
    if len(slack) != 22:
        raise SystemExit(f"record, Bus segments: {len(slack)} segments, expected 22")

    bus_plan = BUS_PLAN.read_text()
    new_bus_plan = replace(bus_plan, "segment", "bits", layer_header, layers, "bus plan, Layers")
    slack_rows = [[f"``{name}``", *values] for name, values in slack.items()]
    new_bus_plan = replace(new_bus_plan, "segment", "setup SS",
                           ["segment", "setup SS", "hold SS", "hold FF"], slack_rows, "bus plan, Segment slack")

    def worst(names):
        setup = min(number(slack[name][0]) for name in names)
        hold = min(min(number(slack[name][1]), number(slack[name][2])) for name in names)
        return signed(setup), signed(hold)

    budget_rows = []
    for tone in range(4):
        for segment, label in ((f"sample.tone{tone}", " (in)"), (f"configuration.tone{tone}", ""),
                               (f"result.tone{tone}", " (out)")):
            budget_rows.append([f"``u_tone{tone}``", f"``{segment}``{label}", *worst([segment])])
    budget_rows.append(["``u_combiner``", "``result.combiner0`` to 3",
                        *worst([f"result.combiner{index}" for index in range(4)])])
    for segment, label in (("configuration.combiner", ""), ("trace.request", " (in)"),
                           ("trace.answer", " (out)"), ("status.shots", " (out)")):
        budget_rows.append(["``u_combiner``", f"``{segment}``{label}", *worst([segment])])
    specification = SPECIFICATION.read_text()
    new_specification = replace(specification, "placement", "segment",
                                ["placement", "segment", "setup at SS", "hold"], budget_rows,
                                "specification, Port budgets")

    differ = []
    for path, old, new in ((BUS_PLAN, bus_plan, new_bus_plan), (SPECIFICATION, specification, new_specification)):
        if old != new:
            differ.append(path.relative_to(ROOT))
            if not check:
                path.write_text(new)
    for path in differ:
        print(f"{'differs' if check else 'written'}: {path}")
    if check and differ:
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
