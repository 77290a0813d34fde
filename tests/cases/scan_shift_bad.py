#!/usr/bin/env python3
# ==================================================================
# scan_shift_bad.py   faulty copies for the scan shift simulation
# ==================================================================

import re
import shutil
import sys
from pathlib import Path

CHAIN = 3
SCAN_INPUT = re.compile(r"\.SI\(([^)]*)\)")


def fail(message):
    print(f"scan_shift_bad: {message}")
    sys.exit(1)


def read_chains(report):
    chains = {}
    current = None
    for line in report.read_text().splitlines():
        fields = line.split()
        if fields and fields[0] == "chain":
            current = int(fields[1])
            chains[current] = {"header": fields, "elements": []}
        elif len(fields) == 3 and current is not None:
            chains[current]["elements"].append(fields)
    return chains


def write_chains(chains, path):
    lines = []
    for index in sorted(chains):
        chain = chains[index]
        header = chain["header"]
        lines.append(" ".join(header))
        for position, (_, name, cell) in enumerate(chain["elements"], 1):
            lines.append(f"  {position} {name} {cell}")
    path.write_text("\n".join(lines) + "\n")


def instance_pattern(name):
    plain = name.replace("\\", "")
    escaped = re.escape(plain)
    return re.compile(r"^( +SDFHx\d+_ASAP7_75t_\w+ +\\?" + escaped + r" +\()(.*?)(\);)",
                      re.MULTILINE | re.DOTALL)


def find_instance(text, name):
    matches = list(instance_pattern(name).finditer(text))
    if len(matches) != 1:
        fail(f"{len(matches)} instances named {name} in the netlist")
    return matches[0]


def scan_input(match):
    pin = SCAN_INPUT.search(match.group(2))
    if not pin:
        fail("scan input not found")
    return pin.group(1)


def reconnect(text, match, net):
    pins, count = SCAN_INPUT.subn(lambda pin: f".SI({net})", match.group(2), count=1)
    if count != 1:
        fail("scan input not replaced")
    return text[:match.start(2)] + pins + text[match.end(2):]


def main():
    if len(sys.argv) != 5:
        fail("usage: scan_shift_bad.py link|open|length NETLIST REPORT OUTDIR")
    fault, netlist, report, outdir = sys.argv[1], Path(sys.argv[2]), Path(sys.argv[3]), Path(sys.argv[4])
    outdir.mkdir(parents=True, exist_ok=True)
    chains = read_chains(report)
    if CHAIN not in chains or CHAIN + 1 not in chains:
        fail(f"chains {CHAIN} and {CHAIN + 1} are not both in {report}")
    elements = chains[CHAIN]["elements"]
    middle = len(elements) // 2

    if fault in ("link", "open"):
        text = netlist.read_text()
        target = find_instance(text, elements[middle][1])
        # Bypass the flop before the middle one
        if fault == "link":
            before = find_instance(text, elements[middle - 1][1])
            net = scan_input(before)
        # Leave the scan input of the middle flop open
        else:
            net = ""
        text = reconnect(text, target, net)
        (outdir / "netlist.v").write_text(text)
        shutil.copyfile(report, outdir / "scan_chains.txt")
        print(f"scan_shift_bad: {fault} at chain {CHAIN} element {middle + 1} ({elements[middle][1]})")

    # Move the last flop of the chain to the next chain in the report only
    elif fault == "length":
        moved = elements.pop()
        chains[CHAIN + 1]["elements"].insert(0, moved)
        for index in (CHAIN, CHAIN + 1):
            header = chains[index]["header"]
            header[5] = str(sum(1 for element in chains[index]["elements"] if element[2].startswith("SDFH")))
        write_chains(chains, outdir / "scan_chains.txt")
        shutil.copyfile(netlist, outdir / "netlist.v")
        print(f"scan_shift_bad: {moved[1]} listed in chain {CHAIN + 1} instead of {CHAIN}")

    else:
        fail(f"unknown fault {fault}")


if __name__ == "__main__":
    main()
