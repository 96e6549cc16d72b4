"""Acoustic scene: reply bursts from a source below the 4 x 4 array, as TDM samples.

A burst reaches the array as a plane wave. Its arrival is given as the
baseband sample index at which the capture reproduces burst sample 0 at the
centre of the array, so that the up peak of the correlation falls on sample
arrival + 383 and the down peak on arrival + 767 (for an arrival that is an
integer and a source straight below).
"""

import numpy as np

CHANNELS = 16
PITCH = 0.028
CARRIER = 24000.0
FRAME_RATE = 96000.0
SAMPLE_RATE = 48000.0
SOUND_SPEED = 1500.0

CHIRP_SAMPLES = 384
SWEEP = 8000.0
SYMBOL_RATE = 8000.0
SYMBOL_SAMPLES = 6
TRAINING_SYMBOLS = 32
PAYLOAD_SYMBOLS = 56
BURST_SAMPLES = 2 * CHIRP_SAMPLES + PAYLOAD_SYMBOLS * SYMBOL_SAMPLES
REPLICA_WORDS = 512
REPLICA_LEVEL = 7

CHIRP_TIME = CHIRP_SAMPLES / SAMPLE_RATE
CHIRP_RATE = 2.0 * SWEEP / CHIRP_TIME
FULL_SCALE = 32768.0


def hydrophone_positions():
    """Positions [16, 2] in metres (x along the columns, y along the rows), centred on the array."""
    channel = np.arange(CHANNELS)
    column = channel % 4
    row = channel // 4
    return np.stack([(column - 1.5) * PITCH, (row - 1.5) * PITCH], axis=1)


def direction(azimuth, elevation):
    """Unit vector (x, y, z) from the array toward a source at azimuth and depression angle (radians)."""
    return np.array([
        np.cos(elevation) * np.cos(azimuth),
        np.cos(elevation) * np.sin(azimuth),
        -np.sin(elevation),
    ])


def phase_step(sound_speed=SOUND_SPEED):
    """Carrier phase across one pitch for a direction cosine of 1, in units of pi."""
    return 2.0 * PITCH * CARRIER / sound_speed


# training and frame bits

def prbs7(count):
    """First bits of PRBS7 (x^7 + x^6 + 1, start state all ones), each output being the new feedback bit."""
    state = 0x7F
    bits = []
    for _ in range(count):
        bit = ((state >> 6) ^ (state >> 5)) & 1
        state = ((state << 1) | bit) & 0x7F
        bits.append(bit)
    return bits


def word_bits(value, width):
    return [(value >> (width - 1 - i)) & 1 for i in range(width)]


def crc16(bits):
    """CRC-16, polynomial 0x1021, start 0xFFFF, MSB first, no reflection or final inversion."""
    crc = 0xFFFF
    for bit in bits:
        feedback = ((crc >> 15) & 1) ^ bit
        crc = (crc << 1) & 0xFFFF
        if feedback:
            crc ^= 0x1021
    return crc


def payload_bits(frame):
    frame_bits = word_bits(frame, 32)
    return prbs7(2 * TRAINING_SYMBOLS) + frame_bits + word_bits(crc16(frame_bits), 16)


def payload_symbols(frame):
    """The 56 payload symbols as complex values of I = 1 - 2 b0, Q = 1 - 2 b1."""
    bits = np.array(payload_bits(frame))
    return (1 - 2 * bits[0::2]) + 1j * (1 - 2 * bits[1::2])


# baseband waveform

def up_phase(tau):
    return 2.0 * np.pi * (-SWEEP * tau + 0.5 * CHIRP_RATE * tau * tau)


def down_phase(tau):
    return 2.0 * np.pi * (SWEEP * tau - 0.5 * CHIRP_RATE * tau * tau)


def baseband(tau, frame):
    """Complex envelope of a burst at times tau (seconds from its start), unit magnitude, zero outside."""
    tau = np.asarray(tau, dtype=float)
    symbols = payload_symbols(frame) / np.sqrt(2.0)
    out = np.zeros(tau.shape, dtype=complex)

    up = (tau >= 0.0) & (tau < CHIRP_TIME)
    out[up] = np.exp(1j * up_phase(tau[up]))

    down = (tau >= CHIRP_TIME) & (tau < 2.0 * CHIRP_TIME)
    out[down] = np.exp(1j * down_phase(tau[down] - CHIRP_TIME))

    payload_time = tau - 2.0 * CHIRP_TIME
    index = np.floor(payload_time * SYMBOL_RATE).astype(np.int64)
    inside = (payload_time >= 0.0) & (index < PAYLOAD_SYMBOLS)
    out[inside] = symbols[index[inside]]
    return out


def replica_words():
    """The 512 replica words as the host loads them: word k holds sample k of both chirps."""
    tau = np.arange(CHIRP_SAMPLES) / SAMPLE_RATE
    values = []
    for phase in (up_phase(tau), down_phase(tau)):
        values.append(np.clip(np.rint(REPLICA_LEVEL * np.cos(phase)), -REPLICA_LEVEL, REPLICA_LEVEL).astype(np.int64))
        values.append(np.clip(np.rint(REPLICA_LEVEL * np.sin(phase)), -REPLICA_LEVEL, REPLICA_LEVEL).astype(np.int64))
    words = np.zeros(REPLICA_WORDS, dtype=np.int64)
    for field, shift in zip(values, (12, 8, 4, 0)):
        words[:CHIRP_SAMPLES] |= (field & 0xF) << shift
    return words


# scene

class Path:
    """One arrival path of a burst: direction, relative amplitude, extra delay (samples) and carrier phase."""

    def __init__(self, azimuth, elevation, amplitude=1.0, delay=0.0, phase=0.0):
        self.azimuth = azimuth
        self.elevation = elevation
        self.amplitude = amplitude
        self.delay = delay
        self.phase = phase


class Burst:
    """A reply burst arriving at baseband sample `arrival` over one or more paths."""

    def __init__(self, arrival, frame, paths, doppler=0.0, sound_speed=SOUND_SPEED):
        self.arrival = arrival
        self.frame = frame
        self.paths = paths
        self.doppler = doppler
        self.sound_speed = sound_speed

    def end(self):
        """First baseband sample after the burst's last payload sample, over all paths."""
        last = max(path.delay for path in self.paths)
        return int(np.ceil(self.arrival + last + BURST_SAMPLES / (1.0 + self.doppler))) + 2


def frame_time(arrival):
    """Frame time (in TDM frames) at which the capture's sample `arrival` is centred."""
    return 2.0 * arrival - 2.0


def passband(frames, bursts):
    """Noise-free received signal [frames, 16] in units of the burst amplitude."""
    t = np.arange(frames) / FRAME_RATE
    positions = hydrophone_positions()
    signal = np.zeros((frames, CHANNELS))
    for burst in bursts:
        for path in burst.paths:
            unit = direction(path.azimuth, path.elevation)
            lead = positions @ unit[:2] / burst.sound_speed
            start = (frame_time(burst.arrival + path.delay)) / FRAME_RATE
            for channel in range(CHANNELS):
                local = (1.0 + burst.doppler) * (t - start) + lead[channel]
                envelope = baseband(local, burst.frame)
                carrier = np.exp(1j * (2.0 * np.pi * CARRIER * local + path.phase))
                signal[:, channel] += path.amplitude * np.real(envelope * carrier)
    return signal


def render(frames, bursts, snr_db, seed, peak_dbfs=-12.0):
    """TDM samples int16 [frames, 16] of the bursts in white noise.

    A path of amplitude 1 peaks at peak_dbfs, and snr_db is the ratio of its
    power to the noise power in the burst's 16 kHz band.
    """
    rng = np.random.default_rng(seed)
    clean = passband(frames, bursts)
    scale = FULL_SCALE * 10.0 ** (peak_dbfs / 20.0)
    in_band = 2.0 * SWEEP / (0.5 * FRAME_RATE)
    sigma = np.sqrt(0.5 / in_band / 10.0 ** (snr_db / 10.0))
    noisy = scale * (clean + sigma * rng.standard_normal(clean.shape))
    return np.clip(np.rint(noisy), -32768, 32767).astype(np.int64)
