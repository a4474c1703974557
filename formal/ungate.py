#!/usr/bin/env python3
"""Copy of an RTL file for the band rule proofs, with every clock gate read as its enable.

The solver clocks every register in every step, so a register on a gated clock would load in cycles where its
gate is closed. Each clock_gate instance is removed, and each block on its gated clock moves to the gate's
input clock and loads only under the gate's enable, which is what the gate does with its test pin low. The
script fails on a gate that clocks no block, on a block that it cannot rewrite, and on a gated clock that is
still used afterwards.
"""
import re
import sys

GATE = re.compile(r"^[ \t]*clock_gate\s+(\w+)\s*\((.*?)\);[ \t]*\n", re.S | re.M)
PORT = re.compile(r"\.(\w+)\s*\(([^()]*(?:\([^()]*\)[^()]*)*)\)")
HEADER = re.compile(r"always_ff\s*@\(\s*posedge\s+(\w+)\s+or\s+negedge\s+(\w+)\s*\)\s*begin")


def fail(message):
    sys.exit(f"ungate.py: {message}")


def rewrite_block(lines, start, enable):
    """Turns the first 'end else begin' of the reset branch below line start into a load under enable."""
    depth = 0
    for index in range(start, len(lines)):
        line = lines[index]
        if index > start and depth == 2 and re.fullmatch(r"\s*end else begin\s*", line):
            lines[index] = line.replace("end else begin", f"end else if ({enable}) begin")
            return
        depth += len(re.findall(r"\bbegin\b", line)) - len(re.findall(r"\bend\b", line))
        if index > start and depth <= 0:
            break
    fail(f"no reset branch followed by 'end else begin' in the block at line {start + 1}")


def main():
    if len(sys.argv) != 3:
        fail("usage: ungate.py INPUT OUTPUT")
    source, target = sys.argv[1:3]
    text = open(source).read()

    gates = {}
    for match in GATE.finditer(text):
        ports = dict(PORT.findall(match.group(2)))
        if set(ports) != {"clk", "enable", "test_enable", "gated_clk"}:
            fail(f"{match.group(1)}: ports {sorted(ports)}")
        gated = ports["gated_clk"].strip()
        if not re.fullmatch(r"\w+", gated) or gated in gates:
            fail(f"{match.group(1)}: gated clock '{gated}' is not a plain name of its own")
        gates[gated] = (match.group(1), ports["clk"].strip(), ports["enable"].strip())
    text = GATE.sub("", text)

    lines = text.split("\n")
    used = {name: 0 for name in gates}
    for index, line in enumerate(lines):
        header = HEADER.search(line)
        if header and header.group(1) in gates:
            _, clock, enable = gates[header.group(1)]
            lines[index] = line[:header.start(1)] + clock + line[header.end(1):]
            rewrite_block(lines, index, enable)
            used[header.group(1)] += 1
    text = "\n".join(lines)

    for name, count in used.items():
        if count == 0:
            fail(f"{gates[name][0]}: its clock {name} drives no block of the form this script reads")
        if re.search(rf"\b{name}\b", re.sub(rf"\blogic\s+{name}\s*;", "", text)):
            fail(f"{gates[name][0]}: its clock {name} is still used")
    if not gates:
        fail(f"{source} has no clock gate")

    with open(target, "w") as handle:
        handle.write(text)
    print(f"{source}: {len(gates)} clock_gate instances read as enables, {sum(used.values())} blocks rewritten")


if __name__ == "__main__":
    main()
