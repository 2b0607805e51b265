"""Markers of the held route's checks against the bounds of their strips.

The held route (flow/held_route.py) checks its nets' area with
drt::check_drc in horizontal strips that overlap by a micrometre, and
lists the markers that involve neither a net nor a cell of its stage
apart. The router's checker reports false markers at the edges of the
boxes it checks: the strip's, and those of its own tiles, which sign-off's
routing group leaves out. This study takes the markers of the named check
reports and measures each one's distance from the nearest inner bound of
its strip (the area's own outer bounds excepted). It also finds the lines
that markers share: a horizontal or vertical line on which markers of at
least five different nets lie, at the nanometre, is an edge of the
checker's own tiling, since a routing fault has no cause to line up across
unrelated nets.

    python3 scripts/strip_markers.py --out DIR REPORT...

Writes DIR/markers.tsv and DIR/summary.txt, and exits 1 if a report holds
no strip bounds or a marker line cannot be parsed.
"""
import argparse
import os
import re
import sys

MARKER = re.compile(r"violation type: (.*)\n\s*srcs:(.*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - "
                    r"\(([-\d.]+), ([-\d.]+)\) on Layer (\S+)")
STRIP = re.compile(r"^# strip (\d+): \(([-\d.]+) ([-\d.]+)\) - \(([-\d.]+) ([-\d.]+)\) um$", re.M)
# A marker within this distance of a strip's bound lies on it, in um
EDGE = 0.002
# Markers of at least this many nets on one line make it a shared line
SHARED = 5


def fail(message):
    print(f"STRIP MARKERS FAIL: {message}")
    sys.exit(1)


def read_report(path):
    """Strips and markers of one combined check report, each marker with the
    strip it was found in"""
    text = open(path).read()
    pieces = STRIP.split(text)
    if len(pieces) < 2:
        fail(f"{path} holds no strip bounds")
    strips = []
    markers = []
    # split gives the text before the first strip, then number, x1, y1, x2,
    # y2 and the strip's text for each strip
    for index in range(1, len(pieces), 6):
        number, x1, y1, x2, y2, body = pieces[index:index + 6]
        strips.append((float(x1), float(y1), float(x2), float(y2)))
        found = MARKER.findall(body)
        if len(found) != body.count("violation type:"):
            fail(f"{path}: strip {number}: {body.count('violation type:')} markers, {len(found)} parsed")
        for kind, sources, bx1, by1, bx2, by2, layer in found:
            markers.append({"report": os.path.basename(path), "strip": int(number), "kind": kind.strip(),
                            "sources": sources.strip(), "layer": layer,
                            "box": tuple(float(v) for v in (bx1, by1, bx2, by2))})
    return strips, markers


def strip_distance(marker, strips):
    """Distance from the marker's box to the nearest inner bound of its strip"""
    x1, y1, x2, y2 = strips[marker["strip"]]
    area_bottom = min(s[1] for s in strips)
    area_top = max(s[3] for s in strips)
    bx1, by1, bx2, by2 = marker["box"]
    distances = []
    if y1 > area_bottom:
        distances.append(max(0.0, by1 - y1))
    if y2 < area_top:
        distances.append(max(0.0, y2 - by2))
    return min(distances) if distances else float("inf")


def shared_lines(markers):
    """Lines, by axis and coordinate in nm, on which markers of at least
    SHARED different nets lie"""
    nets = {}
    for marker in markers:
        bx1, by1, bx2, by2 = marker["box"]
        for axis, values in (("x", (bx1, bx2)), ("y", (by1, by2))):
            for value in set(round(v * 1000) for v in values):
                nets.setdefault((axis, value), set()).add(marker["sources"])
    return {line for line, names in nets.items() if len(names) >= SHARED}


def on_shared_line(marker, lines):
    bx1, by1, bx2, by2 = marker["box"]
    return any((axis, round(v * 1000)) in lines for axis, values in (("x", (bx1, bx2)), ("y", (by1, by2)))
               for v in values)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("reports", nargs="+")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    markers = []
    for path in arguments.reports:
        if not os.path.exists(path):
            fail(f"no report {path}")
        strips, found = read_report(path)
        for marker in found:
            marker["strip_edge"] = strip_distance(marker, strips)
        markers.extend(found)
    # The same marker in two overlapping strips or two reports counts once.
    unique = {}
    for marker in markers:
        key = (marker["kind"], marker["sources"], marker["layer"], marker["box"])
        unique.setdefault(key, marker)
    markers = list(unique.values())
    if not markers:
        fail("the reports hold no marker")
    lines = shared_lines(markers)
    for marker in markers:
        marker["shared_line"] = on_shared_line(marker, lines)

    with open(os.path.join(arguments.out, "markers.tsv"), "w") as channel:
        channel.write("report\tstrip\tkind\tlayer\tx1\ty1\tx2\ty2\twidth_nm\theight_nm\t"
                      "strip_edge_um\ton_shared_line\tsources\n")
        for marker in sorted(markers, key=lambda m: (m["report"], m["strip"], m["box"])):
            bx1, by1, bx2, by2 = marker["box"]
            channel.write(f"{marker['report']}\t{marker['strip']}\t{marker['kind']}\t{marker['layer']}\t"
                          f"{bx1:.4f}\t{by1:.4f}\t{bx2:.4f}\t{by2:.4f}\t{(bx2 - bx1) * 1000:.0f}\t"
                          f"{(by2 - by1) * 1000:.0f}\t{marker['strip_edge']:.4f}\t{int(marker['shared_line'])}\t"
                          f"{marker['sources']}\n")
    groups = {}
    for marker in markers:
        place = ("on a strip bound" if marker["strip_edge"] <= EDGE else
                 "on a shared line" if marker["shared_line"] else "elsewhere")
        key = (marker["kind"], marker["layer"], place)
        groups[key] = groups.get(key, 0) + 1
    summary = [f"markers: {len(markers)} from {len(arguments.reports)} reports; a marker lies on a strip bound "
               f"when its box comes within {EDGE * 1000:.0f} nm of it, and on a shared line when its box "
               f"edge lies on a line that markers of {SHARED} or more nets share",
               f"shared lines: {len(lines)} ("
               + ", ".join(f"{axis} = {value / 1000:.3f}" for axis, value in sorted(lines)) + ")"]
    for key in sorted(groups):
        summary.append(f"  {key[0]:<24} {key[1]:<4} {key[2]:<18} {groups[key]:6d}")
    for place in ("on a strip bound", "on a shared line", "elsewhere"):
        summary.append(f"{place}: {sum(v for k, v in groups.items() if k[2] == place)}")
    small = sum(1 for m in markers if min(m["box"][2] - m["box"][0], m["box"][3] - m["box"][1]) <= 0.01)
    summary.append(f"markers 10 nm across or less in one axis: {small}")
    open(os.path.join(arguments.out, "summary.txt"), "w").write("\n".join(summary) + "\n")
    print("\n".join(summary))


if __name__ == "__main__":
    main()
