#!/usr/bin/env python3
"""Write tests/cases/sram_faults.txt and sram_faults_tpl2.txt, the faults that the SRAM models plant for the
self-test run of charlock_cpe and of charlock_cpe_tpl2."""

import random
from pathlib import Path

SRAMS = [(0, 512, 64, 1), (1, 512, 64, 1), (2, 512, 64, 1), (3, 512, 64, 1), (4, 256, 32, 2), (5, 256, 32, 2)]
# The two-SRAM store numbers its template SRAMs 0 and 1 and keeps the spectrum SRAMs at 4 and 5
SRAMS_TPL2 = [(0, 1024, 64, 1), (1, 1024, 64, 1), (4, 256, 32, 2), (5, 256, 32, 2)]
TESTS = 8


def write(srams, seed, name):
    rng = random.Random(seed)
    lines = [
        "# Planted SRAM faults, written by tests/gen_sram_faults.py",
        "# test sram port kind address bit victim (kind: 0 stuck-at-0, 1 stuck-at-1, 2 coupling, 3 mask, 4 mask for 0)",
    ]
    for test in range(TESTS):
        kind = test % 4
        for sram, words, width, ports in srams:
            port = test // 4 if ports == 2 else 0
            address = rng.randrange(words)
            # mask faults in the last word of SRAMs 0, 2, 4 and 5, which the mask element reaches last
            if kind == 3 and sram in (0, 2, 4, 5):
                address = words - 1
            victim = rng.randrange(words - 1)
            if victim >= address:
                victim += 1
            if kind != 2:
                victim = 0
            bit = rng.randrange(width)
            planted = kind
            # In the derivative's file the spectrum SRAMs' second mask test takes a mask that lets only a 0 through, on
            # an odd bit, which only the mask element's write of 0 to the even bits can show
            if srams is SRAMS_TPL2 and test == 7 and ports == 2:
                planted, bit = 4, bit | 1
            lines.append(f"{test} {sram} {port} {planted} {address} {bit} {victim}")
    Path(__file__).parent.joinpath("cases", name).write_text("\n".join(lines) + "\n")


def main():
    write(SRAMS, 1707, "sram_faults.txt")
    write(SRAMS_TPL2, 1719, "sram_faults_tpl2.txt")


if __name__ == "__main__":
    main()
