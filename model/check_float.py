#!/usr/bin/env python3
"""Compare the bit-exact model with the floating-point algorithm."""

import argparse
import random
import sys

import numpy as np

import make_cases
import pcd_model as model

# Bars from 200 channels at the workload parameters, where the exact model
# agrees on about 99.5% of the signs with a median relative difference of
# 0.030. Dropping the rounding offsets raises that difference to about 0.045.
AGREEMENT_BAR = 0.98
DIFFERENCE_BAR = 0.038

SWEEP_TAU = (32, 64, 96, 112, 128)
SWEEP_BETA = (64, 80, 88, 96)
SWEEP_RHO = (256, 512, 1024, 1536)


def real_parameters(tau, beta, rho):
    # x is 64 to one and g carries 2^14, so d = tau g / 2^18 gives a step of
    # tau / 1024 in the units of the algorithm.
    return tau / 1024, beta / 64, rho / 128


def float_precode(channel, symbols, tau, beta, rho):
    h = np.array([[complex(*channel[antenna][user]) for antenna in range(model.ANTENNAS)] for user in range(model.USERS)]) / 128
    s = np.array([complex(*pair) for pair in symbols]) / 64
    step, scale, target = real_parameters(tau, beta, rho)
    x = np.zeros(model.ANTENNAS, dtype=complex)
    for _ in range(model.ITERATIONS):
        z = scale * (x - step * (h.conj().T @ (h @ x - target * s)))
        x = np.clip(z.real, -1, 1) + 1j * np.clip(z.imag, -1, 1)
    return x, h, s


def sign_error(h, s, negative):
    # Normalized error of the received signal after the best real gain
    x = (1 - 2 * negative[: model.ANTENNAS]) + 1j * (1 - 2 * negative[model.ANTENNAS :])
    received = h @ x
    gain = np.real(np.vdot(received, s)) / np.real(np.vdot(received, received))
    return np.linalg.norm(s - gain * received) ** 2 / np.linalg.norm(s) ** 2


def compare(trials, seed, tau, beta, rho, rounding):
    rng = random.Random(seed)
    events = model.new_events()
    agreement = 0
    zeros = 0
    differences = []
    fixed_errors = []
    float_errors = []
    forcing_errors = []

    for _ in range(trials):
        channel = make_cases.draw_channel(rng)
        symbols = make_cases.draw_symbols(rng)

        state = model.precode_values(channel, symbols, tau, beta, rho, events, rounding=rounding)
        fixed = np.array([complex(*pair) for pair in state]) / model.STATE_ONE
        reference, h, s = float_precode(channel, symbols, tau, beta, rho)

        fixed_negative = np.concatenate([fixed.real < 0, fixed.imag < 0]).astype(int)
        float_negative = np.concatenate([reference.real < 0, reference.imag < 0]).astype(int)
        agreement += int(np.sum(fixed_negative == float_negative))
        zeros += int(np.sum(fixed.real == 0) + np.sum(fixed.imag == 0))
        differences.append(np.linalg.norm(fixed - reference) / np.linalg.norm(reference))
        fixed_errors.append(sign_error(h, s, fixed_negative))
        float_errors.append(sign_error(h, s, float_negative))

        # Quantized zero forcing as a yardstick
        forcing = np.linalg.pinv(h) @ s
        forcing_errors.append(sign_error(h, s, np.concatenate([forcing.real < 0, forcing.imag < 0]).astype(int)))

    components = 2 * model.ANTENNAS * trials
    return {
        "agreement": agreement / components,
        "zeros": zeros / components,
        "difference": float(np.median(differences)),
        "worst difference": float(np.max(differences)),
        "fixed error": float(np.mean(fixed_errors)),
        "float error": float(np.mean(float_errors)),
        "forcing error": float(np.mean(forcing_errors)),
        "saturations": events["residual_high"] + events["residual_low"],
        "clips": (events["clip_high"] + events["clip_low"]) / (components * model.ITERATIONS),
    }


def sweep(trials, seed):
    print(" tau beta  rho  agree  zeros   diff  fixed error  float error  clipped")
    for tau in SWEEP_TAU:
        for beta in SWEEP_BETA:
            for rho in SWEEP_RHO:
                result = compare(trials, seed, tau, beta, rho, True)
                print(
                    f"{tau:4d} {beta:4d} {rho:4d}  {result['agreement']:.4f} {result['zeros']:.4f}  {result['difference']:.3f}"
                    f"  {result['fixed error']:11.3f}  {result['float error']:11.3f}  {result['clips']:7.3f}"
                )


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--trials", type=int, default=200, help="random channels (default 200)")
    parser.add_argument("--seed", type=int, default=2)
    parser.add_argument("--tau", type=int, default=make_cases.WORKLOAD_PARAMETERS[0])
    parser.add_argument("--beta", type=int, default=make_cases.WORKLOAD_PARAMETERS[1])
    parser.add_argument("--rho", type=int, default=make_cases.WORKLOAD_PARAMETERS[2])
    parser.add_argument(
        "--drop-rounding",
        action="store_true",
        help="self-test: drop every rounding offset from the model, which must make the check fail",
    )
    parser.add_argument("--sweep", action="store_true", help="print the agreement and error over a grid of parameters")
    arguments = parser.parse_args()

    if arguments.sweep:
        sweep(arguments.trials, arguments.seed)
        return 0

    result = compare(arguments.trials, arguments.seed, arguments.tau, arguments.beta, arguments.rho, not arguments.drop_rounding)
    step, scale, target = real_parameters(arguments.tau, arguments.beta, arguments.rho)

    print(f"tau {arguments.tau}, beta {arguments.beta}, rho {arguments.rho} (step {step:.4f}, scale {scale:.3f}, symbol scale {target:.2f})")
    print(f"model {'without rounding offsets' if arguments.drop_rounding else 'exact'}, {arguments.trials} channels, seed {arguments.seed}")
    lines = (
        ("sign agreement", f"{result['agreement']:.4f} (bar {AGREEMENT_BAR})"),
        ("x relative difference", f"{result['difference']:.4f} median (bar {DIFFERENCE_BAR}), {result['worst difference']:.4f} worst"),
        ("x components at zero", f"{result['zeros']:.4f}"),
        ("sign error, fixed point", f"{result['fixed error']:.4f}"),
        ("sign error, float", f"{result['float error']:.4f}"),
        ("sign error, zero forcing", f"{result['forcing error']:.4f}"),
        ("residual saturations", f"{result['saturations']}"),
        ("x clipped per update", f"{result['clips']:.3f}"),
    )
    for label, value in lines:
        print(f"{label:<26}{value}")

    passed = result["agreement"] >= AGREEMENT_BAR and result["difference"] <= DIFFERENCE_BAR
    print("PASS" if passed else "FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
