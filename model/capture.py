"""Bit-exact model of the capture: fs/4 mix, 7-tap half-band filter, decimation by 2.

A sample that the capture never received (a slot lost to a TDM reset, or a
slot before the first one received after the datapath reset within that
frame) counts as zero, so the caller passes zeros in its place. Every row is
written to the banks, but a row whose odd frame a TDM reset cut short is not
reported with sample_done (see reported).
"""

import numpy as np

CHANNELS = 16


def mix(x):
    """Mixed values (v_I, v_Q) of TDM frames x [T, 16], frame t = row t."""
    x = np.asarray(x, dtype=np.int64)
    phase = (np.arange(x.shape[0]) % 4)[:, None]
    v_i = np.where(phase == 0, x, np.where(phase == 2, -x, 0))
    v_q = np.where(phase == 1, -x, np.where(phase == 3, x, 0))
    return v_i, v_q


def sat16(value):
    return np.clip(value, -32768, 32767)


def capture(x):
    """Baseband samples of TDM frames.

    x: int array [T, 16] of 16-bit two's complement samples, x[t, c] being
    channel c of frame t, counted from t = 0 after the capture leaves reset.
    Returns (I, Q), int64 arrays [T // 2, 16]; row m is produced when frame
    t = 2m + 1 has arrived.
    """
    x = np.asarray(x, dtype=np.int64)
    if x.ndim != 2 or x.shape[1] != CHANNELS:
        raise ValueError("x must have shape [T, 16]")
    if x.min(initial=0) < -32768 or x.max(initial=0) > 32767:
        raise ValueError("x must hold 16-bit two's complement values")

    # zeros before t = 0
    lead = 8
    v_i, v_q = mix(x)
    v_i = np.vstack([np.zeros((lead, CHANNELS), np.int64), v_i])
    v_q = np.vstack([np.zeros((lead, CHANNELS), np.int64), v_q])

    samples = x.shape[0] // 2
    t = lead + 2 * np.arange(samples)
    s_i = 16 * v_i[t - 2]
    s_q = -v_q[t + 1] + 9 * v_q[t - 1] + 9 * v_q[t - 3] - v_q[t - 5]
    return sat16(s_i >> 4), sat16(s_q >> 4)


def reported(samples, cut=()):
    """Bool array [samples], true for each row that the capture reports with sample_done.

    cut: captured frames t that a TDM reset cut short. The first slot after
    the reset completes such a frame with zeros, 1.75 frames before the next
    row is due, so the row of an odd one is written but not reported.
    """
    done = np.ones(samples, dtype=bool)
    for frame in cut:
        if frame % 2 == 1 and frame // 2 < samples:
            done[frame // 2] = False
    return done


def bank_words(i, q):
    """Ring words [M, 8] (uint64) as the capture writes them: bank b holds
    channel 2b in bits 31:0 and 2b + 1 in bits 63:32, I high, Q low."""
    i = np.asarray(i, dtype=np.int64) & 0xFFFF
    q = np.asarray(q, dtype=np.int64) & 0xFFFF
    half = ((i << 16) | q).astype(np.uint64)
    return half[:, 0::2] | (half[:, 1::2] << np.uint64(32))
