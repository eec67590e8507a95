"""Spare cells whose pins the change's routing could not reach: the routing stage's violations that touch a changed
net, each put on the spare cell of that net placed nearest to it. Prints their names, one a line, as the edit
stage's BLOCKED takes them; prints nothing when the route is clean. Fails where a violation has no spare cell of a
changed net within reach, since another pass cannot mend that.

Usage: blocked_pins.py ROUTE_DRC_REPORT EDITED_DEF ECO_NETS
"""
import re
import sys

REACH_UM = 10.0


def main():
    report, def_file, nets_file = sys.argv[1:4]
    changed = {line.split("\t")[0] for line in open(nets_file) if line.strip()}
    text = open(def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    places = {}
    for match in re.finditer(r"- (\S+) (\S+)\s.*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", components):
        places[match.group(1)] = (int(match.group(3)) / units, int(match.group(4)) / units)
    nets = text[text.index("\nNETS"):text.index("END NETS")]
    pins = {}
    for block in nets.split(";"):
        match = re.match(r"\s*- (\S+)", block)
        if match and match.group(1) in changed:
            pins[match.group(1)] = re.findall(r"\( (\S+) (\S+) \)", block.split("+ ROUTED")[0])

    blocked = set()
    failures = []
    content = open(report).read()
    for match in re.finditer(r"violation type: (\S+)\s+srcs: (.*?)\n\s+bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), "
                             r"([\d.]+)\) on Layer (\S+)", content):
        kind, sources, x1, y1, x2, y2, layer = match.groups()
        x, y = (float(x1) + float(x2)) / 2, (float(y1) + float(y2)) / 2
        best = None
        for source in re.findall(r"net:(\S+)", sources):
            for inst, _pin in pins.get(source, []):
                if not inst.startswith("g_spare") or inst not in places:
                    continue
                px, py = places[inst]
                distance = abs(px - x) + abs(py - y)
                if distance <= REACH_UM and (best is None or distance < best[0]):
                    best = (distance, inst)
        if best is None:
            failures.append(f"{kind} on {layer} at ({x:.2f}, {y:.2f}) between {sources}")
        else:
            blocked.add(best[1])
    for line in failures:
        print(f"FAIL blocked pins: {line}: no spare cell of a changed net within {REACH_UM} um", file=sys.stderr)
    for name in sorted(blocked):
        print(name)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
