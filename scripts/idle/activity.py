#!/usr/bin/env python3
"""Register, macro and input activity of an RTL SAIF dump, as sta commands for the netlists."""
import argparse
import re
import sys

PERIOD_NS = 0.888
CLOCKS = {"clk", "apb_clk"}
SLICES = ["u_slice0", "u_slice1", "u_slice2", "u_slice3"]


def read_saif(path):
    """Per-bit T1 and TC keyed by dotted path, and the time scale in ns."""
    nets = {}
    scope = []
    kinds = []
    scale = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            net = re.fullmatch(r"\((\S+) ((?:\(\w+ \d+\) ?)+)\)", text)
            if text.startswith("//") or not text:
                continue
            if text.startswith("(INSTANCE "):
                kinds.append("instance")
                scope.append(text.split()[1].replace("\\", ""))
            elif text in ("(SAIFILE", "(NET", "(PORT"):
                kinds.append(text[1:])
            elif text == ")":
                if not kinds:
                    raise SystemExit(f"FAIL: unbalanced SAIF at {path}:{number}")
                if kinds.pop() == "instance":
                    scope.pop()
            elif text.startswith("(TIMESCALE"):
                scale = {"1ps": 1e-3, "10ps": 1e-2, "100ps": 0.1, "1ns": 1.0}.get(text[11:-1].replace(" ", ""))
            elif net and kinds and kinds[-1] in ("NET", "PORT"):
                figures = {key: int(value) for key, value in re.findall(r"\((\w+) (\d+)\)", net.group(2))}
                nets[".".join(scope + [net.group(1).replace("\\", "")])] = figures
            elif not re.fullmatch(r"\((SAIFVERSION|DIRECTION|PROGRAM_NAME|DIVIDER|DURATION|DESIGN|DATE|VENDOR|VERSION)\b.*\)", text):
                raise SystemExit(f"FAIL: unparsed SAIF line {path}:{number}: {text[:80]}")
    if scale is None or kinds:
        raise SystemExit(f"FAIL: no time scale or unbalanced scopes in {path}")
    return nets, scale


def instances(path, pattern):
    with open(path) as handle:
        text = handle.read()
    return [name.strip() for name in re.findall(pattern, text, re.M)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("saif")
    parser.add_argument("top_netlist")
    parser.add_argument("slice_netlist")
    parser.add_argument("--window", nargs=2, type=float, required=True, metavar=("START_NS", "END_NS"))
    parser.add_argument("--scope", default="pcd_power_dump.bench.dut")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Verilator counts the time before $dumpvars as T0, so T1 is the window's
    # own, and TC may hold one extra toggle at the window's start.
    nets, scale = read_saif(args.saif)
    window_ns = args.window[1] - args.window[0]
    duration = window_ns / scale
    cycles = window_ns / PERIOD_NS
    if cycles < 100:
        raise SystemExit(f"FAIL: SAIF covers only {cycles:.0f} core cycles")

    flop = r"^\s*(?:SDFH|DFFHQN)\w*\s+\\?(\S+)\s*\("
    macro = r"^\s*fakeram\w*\s+\\?(\S+)\s*\("
    levels = [("", args.top_netlist)] + [(slice + "/", args.slice_netlist) for slice in SLICES]
    lines = []
    found = 0
    grouped = 0
    missing = []

    # Yosys numbers the bits of an unpacked array's element in one flat
    # range, which Verilator splits by dimension. Such a flop takes the mean
    # activity of its element's bits.
    groups = {}
    for key, figures in nets.items():
        element = re.sub(r"(\[\d+\])(\[\d+\])+$", r"\1", key)
        groups.setdefault(element, []).append(figures)

    def group_mean(key):
        members = groups.get(re.sub(r"\[\d+\]$", "", key))
        if not members or not re.search(r"\]\[\d+\]$", key):
            return None
        return {name: sum(member[name] for member in members) / len(members) for name in ("T1", "TC")}

    def annotate(pin, key, invert):
        nonlocal found, grouped
        figures = nets.get(key)
        if figures is None:
            figures = group_mean(key)
            grouped += figures is not None
        if figures is None:
            missing.append(key)
            return
        duty = min(1.0, figures["T1"] / duration)
        duty = 1 - duty if invert else duty
        activity = figures["TC"] / cycles
        instance, port = pin.rsplit("/", 1)
        instance = instance.replace("[", "\\[").replace("]", "\\]")
        lines.append(f"pin_activity {{{instance}/{port}}} {activity:.6f} {duty:.6f}")
        found += 1

    for prefix, path in levels:
        rtl_prefix = args.scope + ("." + prefix.rstrip("/") if prefix else "")
        for name in instances(path, flop):
            register = re.sub(r"_reg$", "", name)
            annotate(f"{prefix}{name}/QN", f"{rtl_prefix}.{register}", True)
        for name in instances(path, macro):
            for bit in range(128 if "queue" in name else 64):
                annotate(f"{prefix}{name}/rd_out[{bit}]", f"{rtl_prefix}.{name}.rd_out[{bit}]", False)

    # Inputs of the top, clocks aside
    with open(args.top_netlist) as handle:
        inputs = set(re.findall(r"^\s*input\s+(?:\[\d+:\d+\]\s+)?(\w+)\s*;", handle.read(), re.M)) - CLOCKS
    for key, figures in nets.items():
        port = key[len(args.scope) + 1:]
        if not key.startswith(args.scope + ".") or re.sub(r"\[\d+\]$", "", port) not in inputs:
            continue
        duty = min(1.0, figures["T1"] / duration)
        lines.append(f"port_activity {{{port}}} {figures['TC'] / cycles:.6f} {duty:.6f}")

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    total = found + len(missing)
    print(f"activity: {cycles:.0f} core cycles, {found} of {total} register and macro outputs annotated, "
          f"{grouped} of them from their array element's mean")
    for key in missing[:10]:
        print(f"activity: no SAIF net for {key}")
    if total == 0 or len(missing) > 0.01 * total:
        print(f"FAIL: {len(missing)} of {total} outputs have no activity in {args.saif}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
