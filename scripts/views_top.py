"""Writes a small top that holds the macro, with a port of the same name and width for each of its ports."""

import argparse
import re
import sys


def module_ports(netlist, module):
    """The (direction, range, name) of each port of the module, in declaration order."""
    ports = []
    inside = False
    with open(netlist) as handle:
        for line in handle:
            if line.startswith(f"module {module} "):
                inside = True
            elif inside and line.startswith("endmodule"):
                break
            elif inside:
                match = re.match(r"\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;", line)
                if match:
                    ports.append((match.group(1), (match.group(2) or "").strip(), match.group(3)))
                elif ports and not line.strip().startswith(("input", "output", "inout")):
                    break
    return ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--module", default="backprojector")
    parser.add_argument("--top", default="backprojector_top")
    args = parser.parse_args()

    ports = module_ports(args.netlist, args.module)
    if not ports:
        sys.exit(f"{args.netlist} declares no ports of module {args.module}")

    lines = [f"// Written by scripts/views_top.py from {args.netlist}",
             f"module {args.top} ({', '.join(name for _, _, name in ports)});"]
    for direction, width, name in ports:
        lines.append(f"  {direction} {width + ' ' if width else ''}{name};")
    connections = ",\n".join(f"    .{name}({name})" for _, _, name in ports)
    lines += [f"  {args.module} u_macro (\n{connections}\n  );", "endmodule", ""]
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines))
    print(f"{args.output}: {len(ports)} ports of {args.module}")


if __name__ == "__main__":
    main()
