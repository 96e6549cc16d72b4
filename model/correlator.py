import numpy as np

CHANNELS = 16
TAPS = 384
RING = 512
ACC_BITS = 30
MAG_MAX = 65535


def wrap_signed(values, bits):
    values = np.asarray(values, dtype=np.int64)
    half = np.int64(1) << (bits - 1)
    return ((values + half) & ((half << 1) - 1)) - half


def sat16(values):
    return np.clip(np.asarray(values, dtype=np.int64), -32768, 32767)


def replica_fields(replica):
    """Split replica words into up I, up Q, down I and down Q (4-bit signed each)."""
    words = np.asarray(replica, dtype=np.int64) & 0xFFFF
    fields = [wrap_signed(words >> shift, 4) for shift in (12, 8, 4, 0)]
    return tuple(fields)


def pack_replica(up_i, up_q, dn_i, dn_q):
    parts = [np.asarray(x, dtype=np.int64) & 0xF for x in (up_i, up_q, dn_i, dn_q)]
    return (parts[0] << 12) | (parts[1] << 8) | (parts[2] << 4) | parts[3]


def pack_ring_word(i_even, q_even, i_odd, q_odd):
    """Bank word for channels 2b (bits 31:0) and 2b+1 (bits 63:32), I high and Q low."""
    parts = [np.asarray(x, dtype=np.int64) & 0xFFFF for x in (i_even, q_even, i_odd, q_odd)]
    low = (parts[0] << 16) | parts[1]
    high = (parts[2] << 16) | parts[3]
    return [int(h) << 32 | int(lo) for h, lo in zip(np.ravel(high), np.ravel(low))]


def _complex_sums(x_i, x_q, r_i, r_q):
    # (a + jb) conj(p + jq) = (ap + bq) + j(bp - aq), summed over the tap axis 0
    sum_i = np.einsum("k...,k->...", x_i, r_i) + np.einsum("k...,k->...", x_q, r_q)
    sum_q = np.einsum("k...,k->...", x_q, r_i) - np.einsum("k...,k->...", x_i, r_q)
    return sum_i, sum_q


def correlate_frame(ring_i, ring_q, replica, n):
    """Sums of frame n for every channel: int64 [16, 4] of up I, up Q, down I, down Q.

    ring_i and ring_q are [512, 16] (ring address, channel), replica holds the
    512 replica words. Tap k pairs ring word (n - k) mod 512 with replica word 383 - k.
    """
    ring_i = np.asarray(ring_i, dtype=np.int64)
    ring_q = np.asarray(ring_q, dtype=np.int64)
    taps = np.arange(TAPS)
    addresses = (int(n) - taps) % RING
    x_i = ring_i[addresses]
    x_q = ring_q[addresses]
    up_i, up_q, dn_i, dn_q = (f[TAPS - 1 - taps] for f in replica_fields(replica))
    result = np.empty((ring_i.shape[1], 4), dtype=np.int64)
    result[:, 0], result[:, 1] = _complex_sums(x_i, x_q, up_i, up_q)
    result[:, 2], result[:, 3] = _complex_sums(x_i, x_q, dn_i, dn_q)
    return wrap_signed(result, ACC_BITS)


def correlate_stream(samples_i, samples_q, replica, history_i=None, history_q=None):
    """Sums for a frame at every sample of a stream: int64 [M, 16, 4].

    samples are [M, 16] in sample order; frame m uses samples m - 383 .. m. The
    383 samples before the stream come from history ([383, 16], oldest first),
    else they are zero, as in a ring cleared by BIST.
    """
    samples_i = np.asarray(samples_i, dtype=np.int64)
    samples_q = np.asarray(samples_q, dtype=np.int64)
    count, channels = samples_i.shape
    if history_i is None:
        history_i = np.zeros((TAPS - 1, channels), dtype=np.int64)
        history_q = np.zeros((TAPS - 1, channels), dtype=np.int64)
    x_i = np.concatenate([np.asarray(history_i, dtype=np.int64), samples_i])
    x_q = np.concatenate([np.asarray(history_q, dtype=np.int64), samples_q])
    fields = replica_fields(replica)
    result = np.zeros((count, channels, 4), dtype=np.int64)
    for k in range(TAPS):
        window_i = x_i[TAPS - 1 - k:TAPS - 1 - k + count]
        window_q = x_q[TAPS - 1 - k:TAPS - 1 - k + count]
        word = TAPS - 1 - k
        for pair, (r_i, r_q) in enumerate(((fields[0], fields[1]), (fields[2], fields[3]))):
            p = r_i[word]
            q = r_q[word]
            result[:, :, 2 * pair] += window_i * p + window_q * q
            result[:, :, 2 * pair + 1] += window_q * p - window_i * q
    return wrap_signed(result, ACC_BITS)


def magnitude(i, q):
    """max(|I|, |Q|) + (min(|I|, |Q|) >> 1), shifted right by 12 and held at 65535."""
    abs_i = np.abs(np.asarray(i, dtype=np.int64))
    abs_q = np.abs(np.asarray(q, dtype=np.int64))
    estimate = np.maximum(abs_i, abs_q) + (np.minimum(abs_i, abs_q) >> 1)
    return np.minimum(estimate >> 12, MAG_MAX)


def down_value(i, q):
    """(dI, dQ) = sat16(I >> 12), sat16(Q >> 12), arithmetic shifts."""
    return sat16(np.asarray(i, dtype=np.int64) >> 12), sat16(np.asarray(q, dtype=np.int64) >> 12)


def frame_results(sums):
    """Up and down magnitudes [16] and down values [16, 2] of one frame's sums."""
    sums = np.asarray(sums, dtype=np.int64)
    up_mag = magnitude(sums[..., 0], sums[..., 1])
    dn_mag = magnitude(sums[..., 2], sums[..., 3])
    d_i, d_q = down_value(sums[..., 2], sums[..., 3])
    return up_mag, dn_mag, np.stack([d_i, d_q], axis=-1)


def pack_down_value(d_i, d_q):
    """dv_data word {dI[15:0], dQ[15:0]}."""
    return ((int(d_i) & 0xFFFF) << 16) | (int(d_q) & 0xFFFF)


class PeakTracker:
    """Running peak magnitude and its ring address per channel and replica (0 up, 1 down)."""

    def __init__(self, channels=CHANNELS):
        self.mag = np.zeros((channels, 2), dtype=np.int64)
        self.addr = np.zeros((channels, 2), dtype=np.int64)

    def clear(self):
        self.mag[:] = 0
        self.addr[:] = 0

    def update(self, sums, n):
        """Take one frame's sums [16, 4] for ring address n; a peak moves only on a strictly larger value."""
        up_mag, dn_mag, _ = frame_results(sums)
        new = np.stack([up_mag, dn_mag], axis=-1)
        larger = new > self.mag
        self.mag = np.where(larger, new, self.mag)
        self.addr = np.where(larger, int(n) % RING, self.addr)
        return larger

    def update_channel(self, channel, up_mag, dn_mag, n):
        """Take one channel's magnitudes, as its lane does at the channel's last tap."""
        for replica, mag in enumerate((up_mag, dn_mag)):
            if mag > self.mag[channel, replica]:
                self.mag[channel, replica] = mag
                self.addr[channel, replica] = int(n) % RING

    def read(self, channel, replica):
        return int(self.addr[channel, replica]), int(self.mag[channel, replica])

    def pk_value(self, channel, replica):
        """PEAK_DATA word: ring address in 24:16, magnitude in 15:0."""
        addr, mag = self.read(channel, replica)
        return (addr << 16) | mag


def lane_of(channel, lanes):
    """Lane and local channel index of a global channel."""
    if lanes == 3:
        lane = min(channel // 6, 2)
        return lane, channel - 6 * lane
    return channel // 4, channel % 4


def slots(lanes):
    return 6 if lanes == 3 else 4


def frame_cycles(lanes, stall_cycles=0):
    """Cycles from sample_done to last_acc, given the cycles of the frame's reads lost to writes and beamformer reads."""
    return slots(lanes) * TAPS + stall_cycles + 6
