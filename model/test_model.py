#!/usr/bin/env python3
"""Hand-computed edge values for the reference model."""

import argparse
import importlib.util
import sys
from pathlib import Path

failures = []


def check(label, got, expected):
    if got != expected:
        failures.append(f"{label}: got {got}, expected {expected}")


def load_model(path):
    spec = importlib.util.spec_from_file_location("pcd_model", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def test_residual(model):
    # Rounding of exact halves goes up
    for total, expected in ((32, 1), (31, 0), (-32, 0), (-33, -1), (96, 2), (-96, -1), (-97, -2)):
        check(f"r of y = {total}", model.residual_component(total, 0, 0), expected)

    # sat12 at both edges
    events = model.new_events()
    check("r at 2047 unsaturated", model.residual_component(131039, 0, 0, events), 2047)
    check("r at 2047 saturated", model.residual_component(131040, 0, 0, events), 2047)
    check("r at -2048 unsaturated", model.residual_component(-131104, 0, 0, events), -2048)
    check("r at -2048 saturated", model.residual_component(-131105, 0, 0, events), -2048)
    check("saturations high", events["residual_high"], 1)
    check("saturations low", events["residual_low"], 1)

    # rho s alone
    check("r of rho 4095, s -64", model.residual_component(0, -64, 4095), 2047)
    check("r of rho 4095, s +63", model.residual_component(0, 63, 4095), -2048)
    check("r of rho 256, s 10", model.residual_component(0, 10, 256), -40)


def test_symbols(model):
    # Bit 7 of each byte is ignored
    beat = 0x807F_C0BF
    check("symbols with bit 7 set", model.unpack_symbols(beat)[:2], [(63, -64), (-1, 0)])
    check("symbol packing", model.pack_symbols([(-64, 63)] + [(0, 0)] * 7), 0x3FC0)


def test_column(model):
    column = [(-128, 127)] + [(0, 0)] * 6 + [(1, -1)]
    word = 0x7F80 | (0xFF01 << 112)
    check("column packing", model.pack_column(column), word)
    check("column unpacking", model.unpack_column(word), column)


def test_backward(model):
    # HQ = -128 must enter with both signs without being negated
    column = [(0, -128)] + [(0, 0)] * 7
    zero = [(0, 0)] * 7
    check("g of HQ -128, rI -2048", model.backward_pass(column, [(-2048, 0)] + zero), (0, -262144))
    check("g of HQ -128, rQ 2047", model.backward_pass(column, [(0, 2047)] + zero), (-262016, 0))

    column = [(-128, -128)] + [(0, 0)] * 7
    check("g of H -128-128j, r 2047-2048j", model.backward_pass(column, [(2047, -2048)] + zero), (128, 524160))

    column = [(-128, -128)] * 8
    check("g at its largest", model.backward_pass(column, [(-2048, -2048)] * 8), (4194304, 0))


def test_step(model):
    # d rounds half up
    for gradient, expected in ((131072, 1), (131071, 0), (-131072, 0), (-131073, -1), (393216, 2), (-393216, -1)):
        check(f"x after g = {gradient}", model.step_component(0, gradient, 1, 64), -expected)

    # beta v rounds half up
    check("x of v +0.5", model.step_component(1, 0, 0, 32), 1)
    check("x of v -0.5", model.step_component(-1, 0, 0, 32), 0)

    # clip64 at both edges
    events = model.new_events()
    check("x at +64 unclipped", model.step_component(64, 0, 0, 64, events), 64)
    check("x at +64 clipped", model.step_component(64, 0, 0, 65, events), 64)
    check("x at -64 unclipped", model.step_component(-64, 0, 0, 64, events), -64)
    check("x at -64 clipped", model.step_component(-64, 0, 0, 65, events), -64)
    check("x of largest step", model.step_component(64, -4194304, 255, 255, events), 64)
    check("clips high", events["clip_high"], 2)
    check("clips low", events["clip_low"], 1)
    check("d at its largest", events["peak d"], 4080)
    check("v at its largest", events["peak v"], 4144)


def test_signs(model):
    state = [(-1, 0)] + [(0, 0)] * 62 + [(0, -64)]
    check("sign packing", model.pack_signs(state), 1 | (1 << 127))


def test_vector(model):
    # One channel entry (127 on user 0, antenna 0) and one symbol (-64 on user 0)
    channel = [[(127, 0)] + [(0, 0)] * 7] + [[(0, 0)] * 8 for _ in range(63)]
    symbols = [(-64, 0)] + [(0, 0)] * 7
    trace = []
    state = model.precode_values(channel, symbols, 255, 64, 64, trace=trace)

    check("first p", trace[0]["p"][0][0], (0, 0))
    check("first r", trace[0]["r"][0], (64, 0))
    check("first g", trace[0]["g"][0], (8128, 0))
    check("first x", trace[0]["x"][0], (-8, 0))
    check("second p of slice 0", trace[1]["p"][0][0], (-1016, 0))
    check("second p of slice 1", trace[1]["p"][1][0], (0, 0))
    check("second y", trace[1]["y"][0], (-1016, 0))
    check("second r", trace[1]["r"][0], (48, 0))
    check("second x", trace[1]["x"][0], (-14, 0))
    check("other antennas", state[1:], [(0, 0)] * 63)
    check("sign vector", model.pack_signs(state), 1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument(
        "--model",
        type=Path,
        default=Path(__file__).resolve().parent / "pcd_model.py",
        help="model file to test, for example a modified copy that must fail",
    )
    arguments = parser.parse_args()
    model = load_model(arguments.model)

    tests = (test_residual, test_symbols, test_column, test_backward, test_step, test_signs, test_vector)
    for test in tests:
        try:
            test(model)
        except Exception as error:
            failures.append(f"{test.__name__}: {type(error).__name__}: {error}")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"FAIL {len(failures)} failed checks in {arguments.model}")
        return 1
    print(f"PASS {len(tests)} groups of hand-computed values for {arguments.model}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
