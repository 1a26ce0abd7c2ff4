"""Line and branch coverage of the RTL from Verilator coverage files, each module counted once."""
import argparse
import os
import re
import sys
from collections import defaultdict

BRANCH_KINDS = {"if", "else", "elsif", "case", "cond_then", "cond_else"}
LIMIT = 90.0


def function_lines(path):
    """Lines inside function bodies, which hold constant functions that the bar leaves out."""
    lines = set()
    inside = False
    with open(path) as source:
        for number, text in enumerate(source, 1):
            code = text.split("//")[0]
            if re.search(r"\bfunction\b", code) and not re.search(r"\bendfunction\b", code):
                inside = True
            if inside:
                lines.add(number)
            if re.search(r"\bendfunction\b", code):
                inside = False
    return lines


def line_span(text):
    lines = set()
    for part in text.split(","):
        if "-" in part:
            low, high = part.split("-")
            lines.update(range(int(low), int(high) + 1))
        elif part:
            lines.add(int(part))
    return lines


def read_points(paths, rtl):
    """Hit counts summed over runs and instances, keyed without the hierarchy."""
    points = defaultdict(int)
    spans = {}
    for path in paths:
        with open(path) as data:
            for text in data:
                if not text.startswith("C '"):
                    continue
                body, count = text.rsplit(" ", 1)
                fields = {}
                for item in body[3:-1].split("\x01")[1:]:
                    key, _, value = item.partition("\x02")
                    fields[key] = value
                source = os.path.normpath(fields.get("f", ""))
                if source not in rtl:
                    continue
                module = fields.get("page", "/").split("/", 1)[1].split("__")[0]
                key = (module, source, int(fields["l"]), fields.get("n", ""), fields["t"], fields.get("o", ""))
                points[key] += int(count)
                spans[key] = fields.get("S", fields["l"])
    return points, spans


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("data", nargs="+")
    arguments = parser.parse_args()

    rtl = {os.path.normpath(path) for path in arguments.rtl}
    skipped = {path: function_lines(path) for path in rtl}
    points, spans = read_points(arguments.data, rtl)
    if not points:
        print("no coverage points of the RTL in the data")
        return 1

    # lines and branches of each module
    line_hits = defaultdict(int)
    branch_hits = {}
    for key, count in points.items():
        module, source, line, _, kind, comment = key
        if line in skipped[source]:
            continue
        if kind == "line":
            for number in line_span(spans[key]):
                if number not in skipped[source]:
                    line_hits[(module, source, number)] += count
        if kind == "branch" or comment in BRANCH_KINDS:
            branch_hits[key] = count

    figures = defaultdict(lambda: [0, 0, 0, 0])
    missed = []
    for (module, source, number), count in line_hits.items():
        figures[module][1] += 1
        if count:
            figures[module][0] += 1
    for key, count in branch_hits.items():
        module, source, line, column, kind, comment = key
        figures[module][3] += 1
        if count:
            figures[module][2] += 1
        else:
            missed.append((module, source, line, f"{comment} branch, column {column}"))
    for (module, source, number), count in line_hits.items():
        if not count:
            missed.append((module, source, number, "line"))

    def percent(hit, total):
        return 100.0 * hit / total if total else 100.0

    print(f"{'module':28} {'lines':>15} {'branches':>15}")
    total = [0, 0, 0, 0]
    for module in sorted(figures, key=lambda name: figures[name][3] - figures[name][2], reverse=True):
        hit_lines, lines, hit_branches, branches = figures[module]
        total = [a + b for a, b in zip(total, figures[module])]
        print(f"{module:28} {hit_lines:5}/{lines:<5} {percent(hit_lines, lines):4.0f}% "
              f"{hit_branches:5}/{branches:<5} {percent(hit_branches, branches):4.0f}%")
    line_percent = percent(total[0], total[1])
    branch_percent = percent(total[2], total[3])
    print(f"{'total':28} {total[0]:5}/{total[1]:<5} {line_percent:4.1f}% "
          f"{total[2]:5}/{total[3]:<5} {branch_percent:4.1f}%")

    with open(os.path.join(arguments.out, "uncovered.txt"), "w") as listing:
        for module, source, line, what in sorted(missed):
            with open(source) as text:
                code = text.read().splitlines()[line - 1].strip()
            listing.write(f"{source}:{line} {module} {what}: {code}\n")
    print(f"not reached: {len(missed)} items in {os.path.join(arguments.out, 'uncovered.txt')}")

    if line_percent < LIMIT or branch_percent < LIMIT:
        print(f"COVERAGE FAIL: lines {line_percent:.1f}% and branches {branch_percent:.1f}%, {LIMIT:.0f}% needed for each")
        return 1
    print(f"COVERAGE PASS: lines {line_percent:.1f}% and branches {branch_percent:.1f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
