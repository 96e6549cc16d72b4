import numpy as np

ITERATIONS = 16
ANGLE_BITS = 19
QUARTER_TURN = 1 << 17
ATAN_TABLE = (65536, 38688, 20442, 10377, 5208, 2607, 1304, 652, 326, 163, 81, 41, 20, 10, 5, 3)
CORDIC_WIDTH = 24
NORM_BITS = 22
WEIGHT_START = 1272879
WEIGHT_SHIFT = 10
SCALE_RESET = 44416


def _signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def _check_width(value):
    limit = 1 << (CORDIC_WIDTH - 1)
    assert -limit <= value < limit, "cordic register overflow"


def cordic(x, y, angle, rotate):
    """Run the shared CORDIC once.

    x, y: signed ints within the 24-bit datapath; angle: 16-bit binary angle
    (65536 = one turn). rotate: False for vectoring (drive y to zero), True
    for rotation (drive the angle to zero). Returns (x, y, angle) after a
    quarter-turn step and 16 iterations, the angle as an unsigned 16-bit
    binary angle. The angle register carries three guard bits, and
    vectoring starts it at half an output step so that the truncated result
    is rounded.
    """
    guard = ANGLE_BITS - 16
    mask = (1 << ANGLE_BITS) - 1
    top = ANGLE_BITS - 1
    z = (int(angle) & 0xFFFF) << guard
    if not rotate:
        z |= 1 << (guard - 1)
    _check_width(x)
    _check_width(y)
    for i in range(-1, ITERATIONS):
        if rotate:
            ccw = (z >> top) == 0
        else:
            ccw = y < 0
        if i < 0:
            x_add, y_add, x_base, y_base, step = y, x, 0, 0, QUARTER_TURN
        else:
            x_add, y_add, x_base, y_base, step = y >> i, x >> i, x, y, ATAN_TABLE[i]
        if ccw:
            x, y, z = x_base - x_add, y_base + y_add, (z - step) & mask
        else:
            x, y, z = x_base + x_add, y_base - y_add, (z + step) & mask
        _check_width(x)
        _check_width(y)
    return x, y, z >> guard


def normalize(real, imag):
    """Smallest arithmetic right shift s that brings both components into
    the 22-bit signed range. Returns (real >> s, imag >> s, s)."""
    limit = 1 << (NORM_BITS - 1)
    shift = 0
    while not (-limit <= (real >> shift) < limit and -limit <= (imag >> shift) < limit):
        shift += 1
    return real >> shift, imag >> shift, shift


def neighbour_sums(dn_values):
    """Sums of the neighbour products z(a) conj z(b) over the 12 row pairs
    (a one column after b) and the 12 column pairs (a one row after b).
    Returns ((Sx_I, Sx_Q), (Sy_I, Sy_Q)) at full precision."""
    z = [(int(dn_values[c][0]), int(dn_values[c][1])) for c in range(16)]

    def accumulate(pairs):
        real = 0
        imag = 0
        for a, b in pairs:
            a_i, a_q = z[a]
            b_i, b_q = z[b]
            real += a_i * b_i + a_q * b_q
            imag += a_q * b_i - a_i * b_q
        return real, imag

    rows = [(4 * r + c + 1, 4 * r + c) for r in range(4) for c in range(3)]
    columns = [(4 * (r + 1) + c, 4 * r + c) for c in range(4) for r in range(3)]
    return accumulate(rows), accumulate(columns)


def weight(theta):
    """Steering weight exp(j theta) as (wI, wQ), Q1.11, for a binary angle."""
    x, y, _ = cordic(WEIGHT_START, 0, theta, rotate=True)
    half = 1 << (WEIGHT_SHIFT - 1)
    return (x + half) >> WEIGHT_SHIFT, (y + half) >> WEIGHT_SHIFT


def isqrt(value):
    """Floor square root of a non-negative int below 2^32, digit by digit."""
    remainder = 0
    root = 0
    for i in range(15, -1, -1):
        remainder = (remainder << 2) | ((value >> (2 * i)) & 3)
        trial = (root << 2) | 1
        if remainder >= trial:
            remainder -= trial
            root = (root << 1) | 1
        else:
            root <<= 1
    return root


def steering_angles(phi_x, phi_y):
    """theta_c = -(col phi_x + row phi_y) mod 2^16 for the 16 channels."""
    return [(-((c % 4) * phi_x + (c // 4) * phi_y)) & 0xFFFF for c in range(16)]


def bearing(dn_values, scale=SCALE_RESET):
    """Bearing solution from one frame's down values.

    dn_values: [16, 2] ints, (dI, dQ) of channels 0 to 15, 16-bit signed.
    scale: BEARING_SCALE, 16-bit unsigned.
    All angles are binary angles of 16 bits (65536 = one turn).
    Returns a dict:
      weights   numpy int array [16, 2], (wI, wQ) per channel, Q1.11
      phi_x     binary angle of the row sum (pi ux scaled), 0..65535
      phi_y     binary angle of the column sum (pi uy scaled), 0..65535
      azimuth   binary angle, 0 along +x (columns), toward +y (rows)
      elevation binary angle below the horizontal, 0..16384
    and the intermediate values shift_x, shift_y, magnitude, rho (Q15) and
    uz (Q15).
    """
    sum_x, sum_y = neighbour_sums(dn_values)
    x_real, x_imag, shift_x = normalize(*sum_x)
    y_real, y_imag, shift_y = normalize(*sum_y)
    phi_x = cordic(x_real, x_imag, 0, rotate=False)[2]
    phi_y = cordic(y_real, y_imag, 0, rotate=False)[2]

    weights = np.array([weight(theta) for theta in steering_angles(phi_x, phi_y)], dtype=np.int64)

    magnitude, _, azimuth = cordic(_signed16(phi_x) << 6, _signed16(phi_y) << 6, 0, rotate=False)
    rho = min(((magnitude >> 7) * (int(scale) & 0xFFFF) + (1 << 14)) >> 15, 32767)
    uz = isqrt((1 << 30) - rho * rho)
    elevation = cordic(rho << 6, uz << 6, 0, rotate=False)[2]

    return {
        "weights": weights,
        "phi_x": phi_x,
        "phi_y": phi_y,
        "azimuth": azimuth,
        "elevation": elevation,
        "shift_x": shift_x,
        "shift_y": shift_y,
        "magnitude": magnitude,
        "rho": rho,
        "uz": uz,
    }


def scale_for_sound_speed(speed):
    """BEARING_SCALE for a sound speed in m/s."""
    return int(round(SCALE_RESET * speed / 1500.0))
