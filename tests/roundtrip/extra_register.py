#!/usr/bin/env python3
"""Copy of a top netlist with one more register on a slice's residual inputs."""
import argparse
import re
import sys

PORTS = ("res_valid", "res_context", "res_data")


def terms(text):
    text = text.strip()
    if not text.startswith("{"):
        return [text]
    body = text[1:-1]
    found = []
    position = 0
    while position < len(body):
        if body[position] in " \t\n,":
            position += 1
            continue
        if body[position] == "\\":
            end = position
            while end < len(body) and not body[end].isspace():
                end += 1
        else:
            end = position
            while end < len(body) and body[end] not in " \t\n,":
                end += 1
        found.append(body[position:end])
        position = end
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slice", type=int, required=True, help="slice index, 0 to 3")
    parser.add_argument("netlist")
    parser.add_argument("copy")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()

    # Slice instance
    instance = re.search(rf"^[ \t]*pcd_slice\s+u_slice{args.slice}\s*\((.*?)\);", text, re.M | re.S)
    if not instance:
        sys.exit(f"ROUNDTRIP FAIL: no instance u_slice{args.slice} of pcd_slice in {args.netlist}")
    pins = instance.group(1)
    clock = re.search(r"\.clk\s*\(([^()]*)\)", pins)
    if not clock or not clock.group(1).strip():
        sys.exit(f"ROUNDTRIP FAIL: u_slice{args.slice} has no clock net")
    clock_net = clock.group(1).strip()

    # One flop and one inverter per bit, clocked with the slice
    cells = []
    bit = 0

    def delay(match):
        nonlocal bit
        late = []
        for term in terms(match.group(2)):
            name = f"late_residual_{bit}"
            cells.append(f" wire {name};\n wire {name}_n;\n"
                         f" DFFHQNx1_ASAP7_75t_R {name}_flop (.CLK({clock_net} ), .D({term} ), .QN({name}_n));\n"
                         f" INVx1_ASAP7_75t_R {name}_inverter (.A({name}_n), .Y({name}));\n")
            late.append(name)
            bit += 1
        return f".{match.group(1)}({{{', '.join(late)}}})"

    delayed_pins, count = re.subn(rf"\.({'|'.join(PORTS)})\s*\(([^()]*)\)", delay, pins)
    if count != len(PORTS):
        sys.exit(f"ROUNDTRIP FAIL: u_slice{args.slice} connects {count} of the ports {', '.join(PORTS)}")

    start, end = instance.span(1)
    copy = text[:instance.start()] + "".join(cells) + text[instance.start():start] + delayed_pins + text[end:]
    with open(args.copy, "w") as handle:
        handle.write(copy)
    print(f"extra register: {bit} residual bits of u_slice{args.slice} through one more flop")


if __name__ == "__main__":
    main()
