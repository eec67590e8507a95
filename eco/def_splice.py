"""Splice the changed nets' new wiring into the edited DEF: each net that ECO_NETS lists takes its entry from the
scratch session's DEF, and every other line of the edited DEF stays as it is. Fails where a listed net is missing,
where its pins differ between the two files, or where a net of two or more pins has no wiring.

Usage: def_splice.py EDITED_DEF ROUTED_DEF ECO_NETS OUT_DEF
"""
import re
import sys


def net_entries(lines):
    """Start and end line (exclusive) of each entry of the NETS section, by net name."""
    start = next(i for i, line in enumerate(lines) if re.match(r"NETS \d+ ;", line))
    end = next(i for i in range(start, len(lines)) if lines[i].startswith("END NETS"))
    entries = {}
    i = start + 1
    while i < end:
        match = re.match(r"\s*- (\S+)", lines[i])
        if not match:
            raise SystemExit(f"FAIL splice: unread line {i + 1} in the NETS section: {lines[i].strip()}")
        j = i
        while not lines[j].rstrip().endswith(";"):
            j += 1
        entries[match.group(1)] = (i, j + 1)
        i = j + 1
    return entries


def pins(text):
    return sorted(re.findall(r"\( (\S+) (\S+) \)", text.split("+ ROUTED")[0].split("+ USE")[0]))


def main():
    edited_file, routed_file, nets_file, out_file = sys.argv[1:5]
    edited = open(edited_file).read().split("\n")
    routed = open(routed_file).read().split("\n")
    names = [line.split("\t")[0] for line in open(nets_file) if line.strip()]
    edited_entries = net_entries(edited)
    routed_entries = net_entries(routed)
    failures = []
    replacement = {}
    for name in names:
        if name not in edited_entries or name not in routed_entries:
            failures.append(f"net {name} is missing from {'the edited' if name not in edited_entries else 'the routed'} DEF")
            continue
        old = "\n".join(edited[slice(*edited_entries[name])])
        new = "\n".join(routed[slice(*routed_entries[name])])
        if pins(old) != pins(new):
            failures.append(f"net {name} has other pins in the routed DEF")
        if len(pins(new)) >= 2 and "+ ROUTED" not in new:
            failures.append(f"net {name} of {len(pins(new))} pins has no wiring")
        replacement[edited_entries[name][0]] = (edited_entries[name][1], routed[slice(*routed_entries[name])])
    for line in failures:
        print(f"FAIL splice: {line}")
    if failures:
        return 1
    out = []
    i = 0
    while i < len(edited):
        if i in replacement:
            end, lines = replacement[i]
            out.extend(lines)
            i = end
        else:
            out.append(edited[i])
            i += 1
    open(out_file, "w").write("\n".join(out))
    print(f"splice: {len(replacement)} nets take their new wiring; {len(edited_entries) - len(replacement)} keep theirs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
