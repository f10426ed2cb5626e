#!/usr/bin/env python3
"""Scan chains of a netlist, traced from scan_in to scan_out and held to the flow's chain report."""
import argparse
import re
import sys

STATEMENT = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", re.S)
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*$", re.S)
BLOCK = "pcd_slice"


def net_name(text):
    return text.strip().lstrip("\\").strip()


def net_list(text):
    text = text.strip()
    if text.startswith("{"):
        return [net_name(part) for part in text[1:-1].split(",")]
    return [net_name(text)] if text else []


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            source = re.sub(r"//[^\n]*|/\*.*?\*/", "", handle.read(), flags=re.S)
        modules = re.findall(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule", source, re.S)
        if len(modules) != 1:
            raise SystemExit(f"FAIL: {path} holds {len(modules)} modules, expected one")
        self.name, _, body = modules[0]
        self.widths = {}
        self.cells = {}
        self.loads = {}
        for statement in body.split(";"):
            port = PORT.match(statement)
            if port:
                _, msb, lsb, name = port.groups()
                self.widths[name] = (int(msb), int(lsb)) if msb else None
                continue
            if re.match(r"^\s*(wire|assign)\b", statement):
                if statement.strip().startswith("assign"):
                    raise SystemExit(f"FAIL: {path} has an assign, which this trace does not follow")
                continue
            match = STATEMENT.match(statement)
            if not match:
                continue
            cell, instance, pins = match.groups()
            instance = net_name(instance)
            connections = {}
            for pin, text in PIN.findall(pins):
                nets = net_list(text)
                connections[pin] = nets
                for index, net in enumerate(nets):
                    self.loads.setdefault(net, []).append((instance, pin, len(nets) - 1 - index))
            self.cells[instance] = (cell, connections)

    def output_net(self, instance, pin, bit=0):
        nets = self.cells[instance][1].get(pin, [])
        width = len(nets)
        return nets[width - 1 - bit] if width > bit else None


def next_stage(netlist, net, inversions, depth=0):
    """Scan loads behind a net, through buffers and inverters."""
    found = []
    if re.fullmatch(r"scan_out\[\d+\]", net):
        found.append(("port", net, None, inversions))
    for instance, pin, bit in netlist.loads.get(net, []):
        cell = netlist.cells[instance][0]
        if cell.startswith("SDFH") and pin == "SI":
            found.append(("flop", instance, netlist.output_net(instance, "QN"), inversions))
        elif cell == BLOCK and pin == "scan_in":
            found.append(("block", instance, bit, inversions))
        elif depth < 16 and pin == "A" and re.match(r"(BUF|HB|INV|CKINV)", cell):
            after = netlist.output_net(instance, "Y")
            if after:
                flip = 1 if "INV" in cell else 0
                found += next_stage(netlist, after, inversions + flip, depth + 1)
    return found


def trace(netlist, block, bit):
    """Flops, inversions and blocks from scan_in[bit] to its scan_out."""
    net = f"scan_in[{bit}]"
    flops = 0
    inversions = 0
    passed = []
    names = []
    seen = set()
    while True:
        found = next_stage(netlist, net, inversions)
        if len(found) != 1:
            where = f"after {flops} flops" if flops else "at its input"
            return None, f"chain {bit} has {len(found)} scan loads {where} (net {net})"
        kind, name, after, inversions = found[0]
        if kind == "port":
            return (flops, inversions, passed, name, names), None
        if name in seen:
            return None, f"chain {bit} meets {name} twice"
        seen.add(name)
        if kind == "flop":
            names.append(name)
            flops += 1
            inversions += 1
            net = after
        else:
            if block is None:
                return None, f"chain {bit} enters {name} but no {BLOCK} netlist was given"
            inner, error = trace(block, None, after)
            if error:
                return None, f"chain {bit} inside {name}: {error}"
            flops += inner[0]
            inversions += inner[1]
            passed.append(f"{name}:{after}")
            net = netlist.output_net(name, "scan_out", after)
        if net is None:
            return None, f"chain {bit} stops at an open output after {flops} flops"


def chain_report(path):
    """Chain lengths that scan_stitch.tcl printed into the placement log."""
    lengths = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"scan: chain (\d+) on (\S+) holds (\d+) flops", line)
            if match:
                lengths[int(match.group(1))] = int(match.group(3))
    if not lengths:
        raise SystemExit(f"FAIL: no chain lengths in {path}")
    return lengths


def break_chain(path, copy, flops):
    """Copy of the netlist in which one flop takes the scan input of the flop before it."""
    with open(path) as handle:
        text = handle.read()
    victim, previous = flops[len(flops) // 2], flops[len(flops) // 2 - 1]
    statements = {}
    for name in (victim, previous):
        escaped = re.escape("\\" + name) if re.search(r"[^\w]", name) else re.escape(name)
        match = re.search(r"\s" + escaped + r"\s*\((.*?)\);", text, re.S)
        if not match:
            raise SystemExit(f"FAIL: {name} not found in {path}")
        statements[name] = match
    source = re.search(r"\.SI\(([^()]*)\)", statements[previous].group(1)).group(1)
    start, end = statements[victim].span(1)
    body = re.sub(r"\.SI\([^()]*\)", f".SI({source})", text[start:end])
    with open(copy, "w") as handle:
        handle.write(text[:start] + body + text[end:])
    print(f"broken: {victim} now shifts from the input of {previous}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("block", nargs="?")
    parser.add_argument("--report", required=True, help="the level's placement log")
    parser.add_argument("--block-report", help="the block's placement log")
    parser.add_argument("--table", required=True, help="memh file of lengths and inversions")
    parser.add_argument("--break-chain", type=int, metavar="BIT", help="break chain BIT in a copy")
    parser.add_argument("--copy", help="where the broken copy goes")
    args = parser.parse_args()
    if args.break_chain is not None and not args.copy:
        raise SystemExit("FAIL: --break-chain needs --copy")
    netlist = Netlist(args.netlist)
    block = Netlist(args.block) if args.block else None
    if netlist.widths.get("scan_in") is None:
        raise SystemExit(f"FAIL: {args.netlist} has no scan_in bus")
    own = chain_report(args.report)
    inner = chain_report(args.block_report) if args.block_report else {}

    msb, lsb = netlist.widths["scan_in"]
    errors = 0
    words = []
    for bit in range(lsb, msb + 1):
        result, error = trace(netlist, block, bit)
        if error:
            print(f"FAIL {error}")
            errors += 1
            words += ["0", "0"]
            continue
        flops, inversions, passed, end, names = result
        expected = own.get(bit, 0) + sum(inner.get(int(item.split(":")[1]), 0) for item in passed)
        if end != f"scan_out[{bit}]":
            print(f"FAIL chain {bit} ends on {end}")
            errors += 1
        elif flops != expected:
            print(f"FAIL chain {bit} holds {flops} flops, the flow reports {expected}")
            errors += 1
        else:
            print(f"chain {bit}: {flops} flops, {inversions} inversions, {','.join(passed) or 'own'}")
        words += [f"{expected:x}", f"{inversions % 2:x}"]
        if bit == args.break_chain:
            if not names:
                raise SystemExit(f"FAIL: chain {bit} has no flops of its own to break")
            break_chain(args.netlist, args.copy, names)
    with open(args.table, "w") as handle:
        handle.write("\n".join(words) + "\n")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
