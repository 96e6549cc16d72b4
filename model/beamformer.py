import numpy as np

ROUND = 1 << 14
SHIFT = 15


def _saturate16(value):
    return max(-32768, min(32767, value))


def steer(bank_i, bank_q, weights):
    """Steered sum of one baseband sample.

    bank_i, bank_q: 16 ints each, I and Q of channels 0 to 15 (16-bit signed).
    weights: [16, 2] ints, (wI, wQ) per channel as the bearing unit gives them.
    Returns (yI, yQ), 16-bit signed, with
      yI = sat16((sum_c wI zI - wQ zQ + 2^14) >> 15)
      yQ = sat16((sum_c wI zQ + wQ zI + 2^14) >> 15).
    """
    sum_i = ROUND
    sum_q = ROUND
    for c in range(16):
        z_i = int(bank_i[c])
        z_q = int(bank_q[c])
        w_i = int(weights[c][0])
        w_q = int(weights[c][1])
        sum_i += w_i * z_i - w_q * z_q
        sum_q += w_i * z_q + w_q * z_i
    return _saturate16(sum_i >> SHIFT), _saturate16(sum_q >> SHIFT)


def steer_samples(samples_i, samples_q, weights):
    """steer() over consecutive samples.

    samples_i, samples_q: [n, 16] ints (sample, channel).
    Returns two int arrays of n outputs (yI, yQ).
    """
    count = len(samples_i)
    out_i = np.zeros(count, dtype=np.int64)
    out_q = np.zeros(count, dtype=np.int64)
    for n in range(count):
        out_i[n], out_q[n] = steer(samples_i[n], samples_q[n], weights)
    return out_i, out_q


def steer_ring(ring_i, ring_q, weights, peak_addr, count):
    """What the beamformer sends after a weights_ready for peak_addr.

    ring_i, ring_q: [512, 16] ints, the ring contents by word address and
    channel. Steers count samples from ring address peak_addr + 1 onwards,
    modulo 512. Returns two int arrays of count outputs (yI, yQ); the first
    is the one flagged out_first.
    """
    addresses = [(peak_addr + 1 + n) % 512 for n in range(count)]
    rows_i = [ring_i[a] for a in addresses]
    rows_q = [ring_q[a] for a in addresses]
    return steer_samples(rows_i, rows_q, weights)
