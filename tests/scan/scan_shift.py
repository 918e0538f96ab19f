#!/usr/bin/env python3
"""Scan shift through every chain of a netlist."""

import argparse
import pathlib
import re
import subprocess
import sys
import time

CHAIN_COUNT = 16


def read_chains(path):
    chains = {}
    seen = set()
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 3:
            sys.exit(f"scan shift: {path}:{number}: expected chain, position and instance")
        chain, position, instance = int(fields[0]), int(fields[1]), fields[2]
        if instance in seen:
            sys.exit(f"scan shift: {path}:{number}: {instance} stands in two places")
        seen.add(instance)
        chains.setdefault(chain, []).append((position, instance))
    if sorted(chains) != list(range(CHAIN_COUNT)):
        sys.exit(f"scan shift: {path} lists chains {sorted(chains)}, not 0 to {CHAIN_COUNT - 1}")
    ordered = {}
    for chain, members in chains.items():
        members.sort()
        if [position for position, _ in members] != list(range(len(members))):
            sys.exit(f"scan shift: chain {chain} has gaps in its positions")
        ordered[chain] = [instance for _, instance in members]
    return ordered


# Drop the escapes of the database, which the netlist leaves out
def verilog_name(instance):
    return instance.replace("\\", "")


# Tie the scan input of the middle flop of a chain low
def cut_chain(netlist, chain, instances):
    position = len(instances) // 2
    name = verilog_name(instances[position])
    text = netlist.read_text()
    head = re.compile(r"^\s*SDF\w+\s+\\?" + re.escape(name) + r"\s*\(", re.MULTILINE)
    found = head.search(text)
    if not found:
        sys.exit(f"scan shift: {name} is not in {netlist}")
    end = text.index(");", found.end())
    body, count = re.subn(r"\.SI\([^)]*\)", ".SI(1'b0)", text[found.end():end])
    if count != 1:
        sys.exit(f"scan shift: {name} has no scan input to cut")
    netlist.write_text(text[:found.end()] + body + text[end:])
    print(f"scan shift: chain {chain} cut at position {position}, {name}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--chains", type=pathlib.Path, required=True)
    parser.add_argument("--netlist", type=pathlib.Path, required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--work", type=pathlib.Path, required=True)
    parser.add_argument("--simulate", required=True, help="command that runs the file list work/files.f")
    parser.add_argument("--cut", type=int, help="cut this chain in a copy of the netlist")
    arguments = parser.parse_args()

    chains = read_chains(arguments.chains)
    lengths = [len(chains[chain]) for chain in range(CHAIN_COUNT)]
    print(f"scan shift: {sum(lengths)} flops in {CHAIN_COUNT} chains, from {min(lengths)} to {max(lengths)}")
    arguments.work.mkdir(parents=True, exist_ok=True)

    # Copy the netlist when a chain is to be cut
    netlist = arguments.netlist
    if arguments.cut is not None:
        netlist = arguments.work / "netlist_cut.v"
        netlist.write_text(arguments.netlist.read_text())
        cut_chain(netlist, arguments.cut, chains[arguments.cut])

    # Write the chain lengths and the file list
    package = arguments.work / "scan_chain_pkg.sv"
    package.write_text(
        "package scan_chain_pkg;\n"
        f"  localparam int CHAIN_COUNT = {CHAIN_COUNT};\n"
        f"  localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{{{', '.join(map(str, lengths))}}};\n"
        "endpackage\n")
    bench = pathlib.Path(__file__).with_name("scan_shift_tb.sv")
    files = [*arguments.models, str(netlist), str(package), str(bench)]
    (arguments.work / "files.f").write_text("\n".join(files) + "\n")

    # Simulate
    log_path = arguments.work / "sim.log"
    started = time.monotonic()
    with open(log_path, "w") as log:
        process = subprocess.Popen(arguments.simulate, shell=True, stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            if line.startswith("scan shift:"):
                print(line, end="", flush=True)
        status = process.wait()
    print(f"scan shift: simulation took {time.monotonic() - started:.0f} s, log in {log_path}")

    # Pass only on a clean exit with every chain passed
    summary = re.search(r"^scan shift: (\d+) passed, (\d+) failed$", log_path.read_text(), re.MULTILINE)
    if status != 0 or not summary or int(summary.group(1)) != CHAIN_COUNT:
        print(f"scan shift: FAIL (exit {status})")
        return 1
    print("scan shift: every chain passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
