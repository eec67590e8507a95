#!/usr/bin/env python3
"""Runs a compiled pattern testbench over a vector file in parallel pieces, and adds up their verdicts.

A pattern set's tester cycles are shift runs and capture cycles (a capture, or a settle and an at-speed cycle). A piece
takes a run of consecutive patterns: the shift that loads its first pattern, with the unload of the pattern before
it left unstrobed (the piece before strobes it), through the shift that unloads its last pattern. Each shift loads
every scan flip-flop, so a piece does not depend on the state that the one before leaves. With forced faults (lines
"F n"), a piece takes whole faults. Every row is simulated; every strobe is compared exactly once.

usage: sim_chunks.py [--name CHECK] TESTBENCH VECTORS WORK_DIR JOBS [PLUSARG ...]
       sim_chunks.py [--name CHECK] --command "SIMULATOR ..." VECTORS WORK_DIR JOBS [PLUSARG ...]
With --command, each piece runs the given command line in WORK_DIR with +vectors=PIECE and the plusargs appended.
With --name, forced faults end in a PASS or FAIL line for that check.
"""

import re
import subprocess
import sys
from pathlib import Path


def pieces_of_patterns(rows, jobs):
    """The rows cut at capture cycles into about `jobs` pieces, each a list of (mode, inputs, expected)."""
    captures = []
    index = 0
    while index < len(rows):
        if rows[index][0] != "S":
            start = index
            while index < len(rows) and rows[index][0] != "S":
                index += 1
            captures.append((start, index))
        else:
            index += 1
    if not captures:
        return [rows]
    # shift runs: before the first capture, between captures, after the last
    per = max(1, -(-len(captures) // jobs))
    pieces = []
    for first in range(0, len(captures), per):
        last = min(first + per, len(captures)) - 1
        begin = 0 if first == 0 else captures[first - 1][1]
        end = captures[last + 1][0] if last + 1 < len(captures) else len(rows)
        piece = []
        for position in range(begin, end):
            mode, inputs, expected = rows[position]
            if first > 0 and position < captures[first][0]:
                # the unload of the pattern before, strobed by the piece before
                expected = "X" * len(expected)
            piece.append((mode, inputs, expected))
        pieces.append(piece)
    return pieces


def main():
    arguments = sys.argv[1:]
    command = None
    name = None
    if arguments[0] == "--name":
        name = arguments[1]
        arguments = arguments[2:]
    if arguments[0] == "--command":
        command = arguments[1].split()
        arguments = arguments[2:]
    else:
        command = [str(Path(arguments[0]).resolve())]
        arguments = arguments[1:]
    vectors, work, jobs = Path(arguments[0]), Path(arguments[1]), int(arguments[2])
    plusargs = arguments[3:]
    work.mkdir(parents=True, exist_ok=True)
    lines = [line.rstrip("\n") for line in open(vectors) if not line.startswith("#") and line.strip()]
    forcing = any(line.startswith("F ") for line in lines)
    files = []
    if forcing:
        faults = []
        for line in lines:
            if line.startswith("F "):
                faults.append([line])
            else:
                faults[-1].append(line)
        per = max(1, -(-len(faults) // jobs))
        for k in range(0, len(faults), per):
            files.append([line for fault in faults[k:k + per] for line in fault])
    else:
        rows = [tuple(line.split()) for line in lines]
        for piece in pieces_of_patterns(rows, jobs):
            files.append([" ".join(row) for row in piece])
    processes = []
    for k, piece in enumerate(files):
        path = work / f"piece_{k}.vec"
        path.write_text("\n".join(piece) + "\n")
        log = open(work / f"piece_{k}.log", "w")
        processes.append((subprocess.Popen(command + [f"+vectors={path.resolve()}"] + plusargs,
                                           stdout=log, stderr=subprocess.STDOUT, cwd=work), log, k))
    cycles = mismatches = seen = missed = 0
    failed = []
    for process, log, k in processes:
        process.wait()
        log.close()
        text = (work / f"piece_{k}.log").read_text()
        if forcing:
            found = re.search(r"^(\d+) forced faults, (\d+) without a failing strobe", text, re.M)
            if found is None:
                failed.append(k)
                continue
            seen += int(found.group(1))
            missed += int(found.group(2))
            for line in re.findall(r"^fault \d+: no strobe failed", text, re.M):
                print(f"piece {k}: {line}")
        else:
            found = re.search(r"^(\d+) cycles, (\d+) mismatches", text, re.M)
            if found is None:
                failed.append(k)
                continue
            cycles += int(found.group(1))
            mismatches += int(found.group(2))
            for line in re.findall(r"^cycle \d+: .*", text, re.M)[:5]:
                print(f"piece {k}: {line}")
    if failed:
        print(f"pieces without a verdict: {failed}")
    if forcing:
        print(f"{seen} forced faults, {missed} without a failing strobe ({len(files)} pieces)")
        if not failed and missed == 0 and seen > 0:
            print("FORCED FAULTS DETECTED")
            if name:
                print(f"PASS {name}: each of {seen} forced faults makes a strobe fail")
        elif name:
            print(f"FAIL {name}: {missed} of {seen} forced faults without a failing strobe"
                  + (f", {len(failed)} pieces without a verdict" if failed else ""))
    else:
        print(f"{len(lines)} cycles, {mismatches} mismatches ({len(files)} pieces, {cycles} cycles simulated with the "
              "shifts at their joins twice)")
        if not failed and mismatches == 0 and cycles > 0:
            print("PATTERNS PASS")


if __name__ == "__main__":
    main()
