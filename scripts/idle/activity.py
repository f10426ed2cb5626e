#!/usr/bin/env python3
"""Activity of every cell output and input port in a gate-level SAIF dump, as sta commands."""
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


def model_outputs(paths):
    """Output names of each module in the cell and macro models."""
    outputs = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for module, body in re.findall(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, re.M | re.S):
            names = set()
            for declaration in re.findall(r"\boutput\b([^;)]*)", body):
                for word in re.findall(r"\[[^]]*\]|\w+", declaration):
                    if word in ("input", "inout", "output"):
                        break
                    if word not in ("reg", "wire", "logic") and not word.startswith("["):
                        names.add(word)
            outputs[module] = names
    return outputs


def driven_nets(path, outputs):
    """Instance, output pin and net of every connected cell output in a netlist."""
    with open(path) as handle:
        text = handle.read()
    pins = []
    unknown = set()
    for cell, name, connections in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        if cell in ("module", "pcd_slice"):
            continue
        if cell not in outputs:
            unknown.add(cell)
            continue
        for pin, net in re.findall(r"\.(\w+)\(\s*(\{[^}]*\}|[^)]*?)\s*\)", connections):
            if pin not in outputs[cell] or not net:
                continue
            parts = [part.strip() for part in net.strip("{}").split(",")]
            for bit, part in enumerate(reversed(parts)):
                pin_name = f"{pin}[{bit}]" if net.startswith("{") else pin
                pins.append((name.lstrip("\\").strip(), pin_name, part.lstrip("\\").strip()))
    return pins, unknown


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("saif")
    parser.add_argument("top_netlist")
    parser.add_argument("slice_netlist")
    parser.add_argument("--window", nargs=2, type=float, required=True, metavar=("START_NS", "END_NS"))
    parser.add_argument("--models", nargs="+", required=True, help="Verilog models of the cells and macros")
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

    levels = [("", args.top_netlist)] + [(slice + "/", args.slice_netlist) for slice in SLICES]
    lines = []
    found = 0
    missing = []
    unknown = set()

    # Each cell output takes the toggles of the net that it drives.
    outputs = model_outputs(args.models)
    for prefix, path in levels:
        scope = args.scope + ("." + prefix.rstrip("/") if prefix else "")
        pins, unknown_here = driven_nets(path, outputs)
        unknown |= unknown_here
        for instance, pin, net in pins:
            figures = nets.get(f"{scope}.{net}")
            if figures is None:
                missing.append(f"{scope}.{net}")
                continue
            duty = min(1.0, figures["T1"] / duration)
            activity = figures["TC"] / cycles
            instance = (prefix + instance).replace("[", "\\[").replace("]", "\\]")
            lines.append(f"pin_activity {{{instance}/{pin}}} {activity:.6g} {duty:.6f}")
            found += 1

    # Inputs of the top, clocks aside
    with open(args.top_netlist) as handle:
        inputs = set(re.findall(r"^\s*input\s+(?:\[\d+:\d+\]\s+)?(\w+)\s*;", handle.read(), re.M)) - CLOCKS
    for key, figures in nets.items():
        port = key[len(args.scope) + 1:]
        if not key.startswith(args.scope + ".") or re.sub(r"\[\d+\]$", "", port) not in inputs:
            continue
        duty = min(1.0, figures["T1"] / duration)
        lines.append(f"port_activity {{{port}}} {figures['TC'] / cycles:.6g} {duty:.6f}")

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    total = found + len(missing)
    print(f"activity: {cycles:.0f} core cycles, {found} of {total} cell outputs annotated")
    for key in missing[:10]:
        print(f"activity: no SAIF net for {key}")
    for cell in sorted(unknown)[:10]:
        print(f"activity: no model of {cell}")
    if unknown or total == 0 or len(missing) > 0.001 * total:
        print(f"FAIL: {len(missing)} of {total} outputs have no activity in {args.saif}, "
              f"{len(unknown)} cells have no model")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
