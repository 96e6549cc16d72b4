"""Bit-exact model of the QPSK equalizer (qpsk_eq).

equalize() takes the steered samples from the one flagged in_first onwards
and returns what the unit reports at done. The arithmetic follows the
Equalizer section of the specification.
"""

import math

SYMBOLS = 56
TRAINING = 32
FEEDFORWARD = 8
FEEDBACK = 4
TAPS = FEEDFORWARD + FEEDBACK
CENTRE = 4

# the last symbol is decided once half-symbol sample 2 * 55 + CENTRE is in
HALF_SAMPLES = 2 * (SYMBOLS - 1) + CENTRE + 1
SAMPLES_NEEDED = 3 * HALF_SAMPLES

# clk cycles from the in_valid of sample SAMPLES_NEEDED - 1 to done
DONE_LATENCY = 1108

# steered sample j is ring sample s + 1 + j, s being the peak frame, so the
# last one needed arrives in frame s + 345; done follows it by DONE_LATENCY,
# which is before that frame's frame_done when the beamformer sends the sample
# within about 1,200 cycles of its sample_done
EQ_FRAMES = SAMPLES_NEEDED - 1

REFERENCE = 1024
FEEDBACK_REGRESSOR = 256
LUT_AMPLITUDE = 4096

QUARTER_SINE = [int(math.floor(LUT_AMPLITUDE * math.sin(math.pi * i / 128) + 0.5)) for i in range(65)]


def prbs7(count):
    state = 0x7F
    bits = []
    for _ in range(count):
        bit = ((state >> 6) ^ (state >> 5)) & 1
        state = ((state << 1) | bit) & 0x7F
        bits.append(bit)
    return bits


def training_symbols():
    bits = prbs7(2 * TRAINING)
    return [(1 - 2 * bits[2 * n], 1 - 2 * bits[2 * n + 1]) for n in range(TRAINING)]


def crc16(bits, crc=0xFFFF):
    for bit in bits:
        feedback = ((crc >> 15) & 1) ^ bit
        crc = (crc << 1) & 0xFFFF
        if feedback:
            crc ^= 0x1021
    return crc


def sine(phase):
    """LUT sine for an 8-bit phase index (256 steps a turn)."""
    quadrant = (phase >> 6) & 3
    index = phase & 63
    value = QUARTER_SINE[index] if quadrant in (0, 2) else QUARTER_SINE[64 - index]
    return -value if quadrant >= 2 else value


def cosine(phase):
    return sine((phase + 64) & 255)


def saturate(value, width):
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    return min(max(value, low), high)


def round_shift(value, shift):
    """floor((value + 2^(shift-1)) / 2^shift), and value itself for shift 0."""
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def magnitude(value):
    return value if value >= 0 else -value - 1


def fields(config):
    config = int(config) & 0xFFFF
    return {
        "train_step": 13 + (config & 3),
        "track_step": 14 + ((config >> 2) & 3),
        "feedback_step": 11 + ((config >> 4) & 3),
        "phase_gain": 1 + ((config >> 6) & 3),
        "frequency_gain": 6 + ((config >> 8) & 3),
    }


def gain_shift(u_i, u_q):
    """Normalization shift g from the first half-symbol sample."""
    length = (magnitude(u_i) | magnitude(u_q)).bit_length()
    return 20 - max(length, 6)


def equalize(y_i, y_q, config=0):
    """Decode one burst.

    y_i, y_q: steered samples (16-bit signed) from the in_first sample on.
    Returns a dict:
        done: the unit reaches done (enough samples were given)
        crc_ok, frame: the outputs at done
        symbols: decided bit pairs (b0, b1) of symbols 0 .. 55, from the slicer
        done_symbol: the symbol after whose decision done is raised
        done_sample: index of the sample whose in_valid starts that symbol
        trace: per symbol (y_i, y_q, e_i, e_q, theta, nu)
    """
    step = fields(config)
    y_i = [int(v) for v in y_i]
    y_q = [int(v) for v in y_q]
    train = training_symbols()

    x = [(0, 0)] * FEEDFORWARD
    taps = [[0, 0] for _ in range(TAPS)]
    history = [(0, 0)] * FEEDBACK
    theta = 0
    nu = 0
    shift = 0
    decided = []
    bits = []
    trace = []
    result = {"done": False, "crc_ok": False, "frame": 0, "symbols": decided,
              "done_symbol": SYMBOLS - 1, "done_sample": SAMPLES_NEEDED - 1, "trace": trace}

    for k in range(min(len(y_i), len(y_q)) // 3):
        u_i = y_i[3 * k] + y_i[3 * k + 1] + y_i[3 * k + 2]
        u_q = y_q[3 * k] + y_q[3 * k + 1] + y_q[3 * k + 2]

        # normalize and rotate
        if k == 0:
            shift = gain_shift(u_i, u_q)
        n_i = saturate(round_shift(u_i << shift, 10), 14)
        n_q = saturate(round_shift(u_q << shift, 10), 14)
        phase = theta >> 8
        c = cosine(phase)
        s = sine(phase)
        r_i = saturate(round_shift(n_i * c + n_q * s, 12), 14)
        r_q = saturate(round_shift(n_q * c - n_i * s, 12), 14)
        x = [(r_i, r_q)] + x[:-1]

        # centre taps from the first symbol
        if k == 1:
            v_i = x[0][0] + x[1][0]
            v_q = x[0][1] + x[1][1]
            seed = [saturate(v_i + v_q, 16), saturate(v_i - v_q, 16)]
            taps[CENTRE - 1] = list(seed)
            taps[CENTRE] = list(seed)

        if k < CENTRE or (k - CENTRE) % 2:
            continue
        n = (k - CENTRE) // 2

        # filter
        regressor = list(x) + [(FEEDBACK_REGRESSOR * d_i, FEEDBACK_REGRESSOR * d_q) for d_i, d_q in history]
        sum_i = 0
        sum_q = 0
        for (t_i, t_q), (a_i, a_q) in zip(taps, regressor):
            sum_i += t_i * a_i - t_q * a_q
            sum_q += t_i * a_q + t_q * a_i
        out_i = saturate(round_shift(sum_i, 12), 14)
        out_q = saturate(round_shift(sum_q, 12), 14)

        # decide
        b0 = 1 if out_i < 0 else 0
        b1 = 1 if out_q < 0 else 0
        decided.append((b0, b1))
        if n < TRAINING:
            d_i, d_q = train[n]
        else:
            d_i, d_q = 1 - 2 * b0, 1 - 2 * b1
            bits += [b0, b1]
        if n == SYMBOLS - 1:
            frame = 0
            for bit in bits[:32]:
                frame = (frame << 1) | bit
            result.update(done=True, crc_ok=crc16(bits) == 0, frame=frame)
            trace.append((out_i, out_q, None, None, theta, nu))
            break

        # error and carrier loop
        e_i = saturate(REFERENCE * d_i - out_i, 13)
        e_q = saturate(REFERENCE * d_q - out_q, 13)
        detector = out_q * d_i - out_i * d_q
        nu = saturate(nu + round_shift(detector, step["frequency_gain"]), 16)
        theta = (theta + nu + round_shift(detector, step["phase_gain"])) & 0xFFFF

        # tap update
        for m in range(TAPS):
            if m < FEEDFORWARD:
                size = step["train_step"] if n < TRAINING else step["track_step"]
            else:
                size = step["feedback_step"]
            a_i, a_q = regressor[m]
            taps[m][0] = saturate(taps[m][0] + round_shift(e_i * a_i + e_q * a_q, size), 16)
            taps[m][1] = saturate(taps[m][1] + round_shift(e_q * a_i - e_i * a_q, size), 16)
        history = [(d_i, d_q)] + history[:-1]
        trace.append((out_i, out_q, e_i, e_q, theta, nu))

    return result
