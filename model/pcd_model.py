"""Bit-exact reference model of the INUYAMA-PCD precoder.

We precode one symbol vector from the 64 channel columns it names and the
parameter set it latched, with the integer arithmetic of the specification, and
return the 128-bit sign vector as it leaves on the sign stream. Every sum is
an exact Python integer, so the order of accumulation and the number of lanes
do not matter. Each intermediate is checked against the width that the
specification gives it, and the saturation, clip and rounding-tie events are
counted so that test cases can show which paths they reach.
"""

from collections import Counter

USERS = 8
ANTENNAS = 64
SLICES = 4
SLICE_ANTENNAS = 16
ITERATIONS = 8
BANKS = 2
SETS = 16

CHANNEL_BITS = 8
SYMBOL_BITS = 7
PSUM_BITS = 20
SUM_BITS = 22
RESIDUAL_BITS = 12
GRADIENT_BITS = 24
STEP_BITS = 14
DIFFERENCE_BITS = 15
TAU_BITS = 8
BETA_BITS = 8
RHO_BITS = 12

STATE_ONE = 64
RESIDUAL_MIN = -2048
RESIDUAL_MAX = 2047

EVENTS = (
    "residual_high",
    "residual_low",
    "residual_tie",
    "step_tie",
    "state_tie",
    "clip_high",
    "clip_low",
    "hq_min_backward",
)


class WidthError(ArithmeticError):
    pass


# Bit fields

def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def unsigned(value, bits):
    if value < -(1 << (bits - 1)) or value >= (1 << bits):
        raise ValueError(f"{value} does not fit in {bits} bits")
    return value & ((1 << bits) - 1)


def check_width(value, bits, name, events=None):
    if not -(1 << (bits - 1)) <= value < (1 << (bits - 1)):
        raise WidthError(f"{name} = {value} exceeds {bits} bits")
    if events is not None:
        events[f"peak {name}"] = max(events[f"peak {name}"], abs(value))
    return value


def check_parameters(tau, beta, rho):
    for value, bits, name in ((tau, TAU_BITS, "tau"), (beta, BETA_BITS, "beta"), (rho, RHO_BITS, "rho")):
        if not 0 <= value < (1 << bits):
            raise ValueError(f"{name} = {value} is not {bits}-bit unsigned")


# Stream beats

def pack_pairs(pairs, field_bits, part_bits):
    word = 0
    for index, (real, imaginary) in enumerate(pairs):
        base = index * field_bits
        word |= unsigned(real, part_bits) << base
        word |= unsigned(imaginary, part_bits) << (base + field_bits // 2)
    return word


def unpack_pairs(word, count, field_bits, part_bits):
    pairs = []
    for index in range(count):
        base = index * field_bits
        real = signed(word >> base, part_bits)
        imaginary = signed(word >> (base + field_bits // 2), part_bits)
        pairs.append((real, imaginary))
    return pairs


def pack_column(column):
    return pack_pairs(column, 16, CHANNEL_BITS)


def unpack_column(word):
    return unpack_pairs(word, USERS, 16, CHANNEL_BITS)


def pack_symbols(symbols):
    for real, imaginary in symbols:
        check_width(real, SYMBOL_BITS, "symbol I")
        check_width(imaginary, SYMBOL_BITS, "symbol Q")
    return pack_pairs(symbols, 16, 8)


def unpack_symbols(word):
    # Bit 7 of each byte is ignored, so only the low 7 bits are sign-extended.
    return unpack_pairs(word, USERS, 16, SYMBOL_BITS)


def pack_signs(state):
    word = 0
    for antenna, (real, imaginary) in enumerate(state):
        word |= int(real < 0) << (2 * antenna)
        word |= int(imaginary < 0) << (2 * antenna + 1)
    return word


def unpack_signs(word):
    return [((word >> (2 * antenna)) & 1, (word >> (2 * antenna + 1)) & 1) for antenna in range(ANTENNAS)]


def slice_signs(word, slice_index):
    return (word >> (32 * slice_index)) & 0xFFFF_FFFF


def pack_psum(sums):
    return pack_pairs(sums, 2 * PSUM_BITS, PSUM_BITS)


def unpack_psum(word):
    return unpack_pairs(word, USERS, 2 * PSUM_BITS, PSUM_BITS)


def pack_residual(residual):
    return pack_pairs(residual, 2 * RESIDUAL_BITS, RESIDUAL_BITS)


def unpack_residual(word):
    return unpack_pairs(word, USERS, 2 * RESIDUAL_BITS, RESIDUAL_BITS)


def pack_sym_tuser(bank, channel_set):
    return (bank << 4) | channel_set


def unpack_sym_tuser(tuser):
    return (tuser >> 4) & 1, tuser & 0xF


def pack_chl_tuser(bank, channel_set, antenna):
    return (bank << 10) | (channel_set << 6) | antenna


def unpack_chl_tuser(tuser):
    return (tuser >> 10) & 1, (tuser >> 6) & 0xF, tuser & 0x3F


def channel_line(bank, channel_set, antenna):
    return bank * 1024 + channel_set * 64 + antenna


# Rounding and limits

def round_shift(value, shift, rounding=True):
    offset = 1 << (shift - 1) if rounding else 0
    return (value + offset) >> shift


def is_tie(value, shift):
    return value & ((1 << shift) - 1) == 1 << (shift - 1)


def sat12(value, events=None):
    if value > RESIDUAL_MAX:
        if events is not None:
            events["residual_high"] += 1
        return RESIDUAL_MAX
    if value < RESIDUAL_MIN:
        if events is not None:
            events["residual_low"] += 1
        return RESIDUAL_MIN
    return value


def clip64(value, events=None):
    if value > STATE_ONE:
        if events is not None:
            events["clip_high"] += 1
        return STATE_ONE
    if value < -STATE_ONE:
        if events is not None:
            events["clip_low"] += 1
        return -STATE_ONE
    return value


# Datapath steps

def forward_pass(channel, state, slice_index, events=None):
    sums = []
    antennas = range(slice_index * SLICE_ANTENNAS, (slice_index + 1) * SLICE_ANTENNAS)
    for user in range(USERS):
        real = 0
        imaginary = 0
        for antenna in antennas:
            h_real, h_imaginary = channel[antenna][user]
            x_real, x_imaginary = state[antenna]
            real += h_real * x_real - h_imaginary * x_imaginary
            imaginary += h_real * x_imaginary + h_imaginary * x_real
        sums.append((check_width(real, PSUM_BITS, "pI", events), check_width(imaginary, PSUM_BITS, "pQ", events)))
    return sums


def reduce_sums(partial_sums, events=None):
    total = []
    for user in range(USERS):
        real = sum(partial[user][0] for partial in partial_sums)
        imaginary = sum(partial[user][1] for partial in partial_sums)
        total.append((check_width(real, SUM_BITS, "yI", events), check_width(imaginary, SUM_BITS, "yQ", events)))
    return total


def residual_component(total, symbol, rho, events=None, rounding=True):
    difference = check_width(total - rho * symbol, SUM_BITS, "y - rho s", events)
    if events is not None and is_tie(difference, 6):
        events["residual_tie"] += 1
    return sat12(round_shift(difference, 6, rounding), events)


def residual(total, symbols, rho, events=None, rounding=True):
    return [
        (
            residual_component(y_real, s_real, rho, events, rounding),
            residual_component(y_imaginary, s_imaginary, rho, events, rounding),
        )
        for (y_real, y_imaginary), (s_real, s_imaginary) in zip(total, symbols)
    ]


def backward_pass(column, residual_vector, events=None):
    # The conjugate is a swap of add and subtract, so HQ = -128 is never negated.
    real = 0
    imaginary = 0
    for (h_real, h_imaginary), (r_real, r_imaginary) in zip(column, residual_vector):
        real += h_real * r_real + h_imaginary * r_imaginary
        imaginary += h_real * r_imaginary - h_imaginary * r_real
        if events is not None and h_imaginary == -128 and r_real != 0:
            events["hq_min_backward"] += 1
    return check_width(real, GRADIENT_BITS, "gI", events), check_width(imaginary, GRADIENT_BITS, "gQ", events)


def step_component(state, gradient, tau, beta, events=None, rounding=True):
    product = tau * gradient
    if events is not None and is_tie(product, 18):
        events["step_tie"] += 1
    step = check_width(round_shift(product, 18, rounding), STEP_BITS, "d", events)
    difference = check_width(state - step, DIFFERENCE_BITS, "v", events)
    scaled = beta * difference
    if events is not None and is_tie(scaled, 6):
        events["state_tie"] += 1
    return clip64(round_shift(scaled, 6, rounding), events)


# Whole vector

def precode_values(channel, symbols, tau, beta, rho, events=None, trace=None, rounding=True):
    """Precode one vector from unpacked values.

    channel is 64 columns of 8 (HI, HQ) pairs, symbols 8 (sI, sQ) pairs.
    Returns the final antenna state as 64 (xI, xQ) pairs. When trace is a
    list, one dict per iteration is appended with p (per slice), y, r, g and x.
    rounding=False drops every rounding offset, which only the self-test of
    the float check uses.
    """
    check_parameters(tau, beta, rho)
    state = [(0, 0)] * ANTENNAS

    for _ in range(ITERATIONS):
        partial_sums = [forward_pass(channel, state, slice_index, events) for slice_index in range(SLICES)]
        total = reduce_sums(partial_sums, events)
        residual_vector = residual(total, symbols, rho, events, rounding)
        gradient = [backward_pass(channel[antenna], residual_vector, events) for antenna in range(ANTENNAS)]

        state = [
            (
                step_component(x_real, g_real, tau, beta, events, rounding),
                step_component(x_imaginary, g_imaginary, tau, beta, events, rounding),
            )
            for (x_real, x_imaginary), (g_real, g_imaginary) in zip(state, gradient)
        ]

        if trace is not None:
            trace.append({"p": partial_sums, "y": total, "r": residual_vector, "g": gradient, "x": state})

    return state


def precode(columns, symbol_beat, tau, beta, rho, events=None, trace=None, rounding=True):
    """Precode one vector from its 64 column words and symbol beat.

    Returns the 128-bit sign vector as sgn_tdata carries it.
    """
    if len(columns) != ANTENNAS:
        raise ValueError(f"expected {ANTENNAS} channel columns, got {len(columns)}")
    channel = [unpack_column(word) for word in columns]
    symbols = unpack_symbols(symbol_beat)
    state = precode_values(channel, symbols, tau, beta, rho, events, trace, rounding)
    return pack_signs(state)


def precode_from_memory(memory, tuser, symbol_beat, tau, beta, rho, events=None, trace=None):
    """Precode a vector whose columns come from a 2048-line channel image."""
    bank, channel_set = unpack_sym_tuser(tuser)
    columns = [memory[channel_line(bank, channel_set, antenna)] for antenna in range(ANTENNAS)]
    return precode(columns, symbol_beat, tau, beta, rho, events, trace)


def new_events():
    return Counter({name: 0 for name in EVENTS})


# Memory images

def read_memh(path):
    words = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//", 1)[0].strip()
            if text:
                words.append(int(text, 16))
    return words

