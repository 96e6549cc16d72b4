"""Chip-level model: TDM frames in, results records out, through the unit models.

Time runs in baseband samples. Step n is the detector's step at the
frame_done of the nth reported sample, which comes before the next sample is
written, so SAMPLE_COUNT then reads n + 1. A sample that the capture writes
but does not report (see capture.reported) has no step, so the ring row of a
step runs ahead of it once a TDM reset has cut an odd frame. Streamed frames are numbered as the testbench
sends them, and captured frames as the capture counts them, which differ
once a TDM reset has lost frames.
"""

import numpy as np

from model import bearing as bearing_unit
from model import beamformer as beamformer_unit
from model import capture as capture_unit
from model import correlator
from model import detector as detector_unit
from model import equalizer as equalizer_unit

CONTROL = 0x01
THRESHOLD = 0x03
DETECT = 0x04
REPLICA_ADDR = 0x05
REPLICA_DATA = 0x06
BEARING_SCALE = 0x0A
EQ_CONFIG = 0x0B

SEARCH_ENABLE = 0x1
TDM_RESET = 0x4

DEFAULT_THRESHOLD = 0x0400
DEFAULT_DETECT = 0x2008
DEFAULT_EQ_CONFIG = 0x0000

FILL_SAMPLES = 384
TAPS = 384
RING = 512
MASK32 = 0xFFFFFFFF

# a write made while streaming is applied this many samples after its frame
WRITE_MARGIN = 20

# a one-word SPI write started with its frame lands about 50 bit clocks in, after slots 0 and 1
SLOTS_BEFORE_WRITE = 2


def bearing_scale(sound_speed):
    return bearing_unit.scale_for_sound_speed(sound_speed)


def ping_time(pings, rows):
    """PING_TIME at each step, rows being the ring row of each step.

    A ping at odd captured frame p reads the count of samples reported before
    row (p - 1) / 2 and is current from the step of row (p - 3) / 2 on.
    """
    value = np.zeros(len(rows), dtype=np.int64)
    for frame in sorted(pings):
        if frame % 2 != 1:
            raise ValueError("ping frames must be odd in the capture's count")
        first = np.searchsorted(rows, max((frame - 3) // 2, 0))
        value[first:] = np.searchsorted(rows, (frame - 1) // 2)
    return value


def tdm_resets(setup, stream_writes):
    """(set, clear) streamed frames of each TDM reset made while streaming."""
    control = 0
    for address, data in setup:
        if address == CONTROL:
            control = data
    if control & TDM_RESET:
        raise ValueError("TDM_RESET must be clear when streaming starts")
    resets = []
    start = None
    for frame, address, data in stream_writes:
        if address != CONTROL:
            continue
        if data & TDM_RESET and start is None:
            start = frame
        elif not data & TDM_RESET and start is not None:
            resets.append((start, frame))
            start = None
    if start is not None:
        raise ValueError("a TDM reset must end within the stream")
    return resets


def captured_frames(frames, resets, slots_kept=SLOTS_BEFORE_WRITE):
    """TDM frames as the capture receives them, and the captured frame of each streamed frame.

    A reset set in frame F and cleared in frame G keeps the first slots_kept
    slots of frame F, completes it with zeros, and loses frames F + 1 to G.
    A lost frame maps to the next captured one.
    """
    frames = np.array(frames, dtype=np.int64)
    kept = np.ones(len(frames), dtype=bool)
    for start, end in resets:
        for line in range(4):
            frames[start, 4 * line + slots_kept:4 * line + 4] = 0
        kept[start + 1:end + 1] = False
    index = np.cumsum(kept) - kept
    return frames[kept], index


class Result:
    def __init__(self):
        self.records = []
        self.solutions = []
        self.trace = {}
        self.bearing_starts = []
        self.missed = []
        self.ping_time = 0
        self.counters = 0
        self.sample_count = 0


def register_timeline(setup, stream_writes, rows, index):
    """Register values per step, and the step from which the replica holds all 384 taps."""
    registers = {
        CONTROL: 0,
        THRESHOLD: DEFAULT_THRESHOLD,
        DETECT: DEFAULT_DETECT,
        BEARING_SCALE: bearing_unit.SCALE_RESET,
        EQ_CONFIG: DEFAULT_EQ_CONFIG,
    }
    for address, data in setup:
        registers[address] = data
    control = np.full(len(rows), registers[CONTROL], dtype=np.int64)
    for frame, address, data in stream_writes:
        if address == CONTROL:
            control[np.searchsorted(rows, index[frame] // 2) + WRITE_MARGIN:] = data
        elif address not in (REPLICA_ADDR, REPLICA_DATA):
            raise ValueError("only CONTROL and replica writes may be made while streaming")
    return registers, control


def replica_complete_step(replica_loaded, stream_writes, rows, index):
    written = set(range(min(replica_loaded, RING)))
    address = replica_loaded % RING
    if len(written) >= TAPS and all(word in written for word in range(TAPS)):
        return 0
    for frame, register, data in stream_writes:
        if register == REPLICA_ADDR:
            address = data % RING
        elif register == REPLICA_DATA:
            written.add(address)
            address = (address + 1) % RING
            if all(word in written for word in range(TAPS)):
                return np.searchsorted(rows, index[frame] // 2) + WRITE_MARGIN
    return len(rows)


def run(frames, replica, setup, pings, stream_writes=(), replica_loaded=RING, slots_kept=SLOTS_BEFORE_WRITE):
    """Expected results of a case.

    frames: TDM samples [T, 16], streamed frame 0 being the first after the chip reset.
    replica: the 512 replica words as finally loaded.
    setup: (address, data) writes before streaming.
    pings: streamed frames at which ping_sync rises.
    stream_writes: (frame, address, data) writes while streaming.
    replica_loaded: words 0 .. replica_loaded - 1 are loaded before streaming.
    slots_kept: slots of its frame that a TDM reset write lets through.
    """
    result = Result()
    resets = tdm_resets(setup, stream_writes)
    received, index = captured_frames(frames, resets, slots_kept)
    i, q = capture_unit.capture(received)
    rows = np.flatnonzero(capture_unit.reported(len(i), [index[start] for start, _ in resets]))
    samples = len(rows)
    step = np.arange(samples)

    registers, control = register_timeline(setup, stream_writes, rows, index)
    complete = replica_complete_step(replica_loaded, stream_writes, rows, index)
    search = ((control & SEARCH_ENABLE) != 0) & (step >= FILL_SAMPLES - 1)
    if np.any(search & (step < complete)):
        raise ValueError("the case searches before its replica is complete")

    sums = correlator.correlate_stream(i, q, replica)[rows]
    up_mag, dn_mag, down_values = correlator.frame_results(sums)
    up = up_mag.max(axis=1)
    down = dn_mag.max(axis=1)
    captured_pings = [int(index[frame]) for frame in pings]
    pings_now = ping_time(captured_pings, rows)

    threshold = registers[THRESHOLD] & 0xFFFF
    fall_count = registers[DETECT] & 0xFF
    window_half = (registers[DETECT] >> 8) & 0xFF
    scale = registers[BEARING_SCALE] & 0xFFFF
    config = registers[EQ_CONFIG] & 0xFFFF

    detected = detector_unit.detector(
        up, down, step + 1, pings_now, search, threshold, fall_count, window_half,
        equalizer_unit.EQ_FRAMES)

    for record in detected["records"]:
        peak = record["peak_frame"]
        solution = bearing_unit.bearing(down_values[peak], scale)
        stream = slice(rows[peak] + 1, rows[peak] + 1 + equalizer_unit.SAMPLES_NEEDED)
        steered_i, steered_q = beamformer_unit.steer_samples(i[stream], q[stream], solution["weights"])
        decoded = equalizer_unit.equalize(steered_i, steered_q, config)
        if not decoded["done"]:
            raise ValueError("the stream ends before the equalizer is done")
        words = [
            record["arrival"] & MASK32,
            (solution["azimuth"] << 16) | solution["elevation"],
            (int(decoded["crc_ok"]) << 31) | (record["sequence"] << 16) | record["down_best"],
            decoded["frame"] & MASK32,
        ]
        result.records.append(words)
        result.solutions.append({"record": record, "bearing": solution, "equalizer": decoded})

    valid = step >= complete
    result.trace = {
        "up": np.where(valid, up, -1),
        "down": np.where(valid, down, -1),
        "state": detected["state"],
        "sample_time": step + 1,
        "ping_time": pings_now,
        "search": search,
    }
    result.bearing_starts = detected["bearing_starts"]
    result.missed = detected["missed"]
    result.sample_count = samples
    result.ping_time = int(np.searchsorted(rows, (max(captured_pings) - 1) // 2)) if pings else 0
    result.counters = min(len(detected["missed"]), 255) << 16
    return result
