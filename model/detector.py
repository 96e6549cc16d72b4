"""Frame-by-frame model of the detector's burst sequence.

The model steps once per frame_done. Between two frame_done events it
applies, in this order, the end of the equalizer's run and the offer of the
results record, which is what the RTL does when the host interface accepts
the record at once.
"""

import numpy as np

IDLE = 0
SEARCH = 1
UP_TRACK = 2
DOWN_WINDOW = 3
DECODE = 4

CHIRP_SAMPLES = 384
MASK32 = 0xFFFFFFFF


def frame_maxima(magnitudes):
    """U or D per frame from per-channel magnitudes [N, 16], or pass [N] through."""
    magnitudes = np.asarray(magnitudes, dtype=np.int64)
    if magnitudes.ndim == 2:
        return magnitudes.max(axis=1)
    return magnitudes


def detector(up, down, sample_time, ping_time, search, threshold, fall_count,
             window_half, eq_frames, cleared=None):
    """Run the detector over N frames from the datapath reset.

    up, down: U and D per frame, int arrays [N] or per-channel [N, 16].
    sample_time: T per frame, SAMPLE_COUNT as it stands at frame_done [N].
    ping_time: PING_TIME at frame_done [N].
    search: bool [N], SEARCH_ENABLE set and at least 384 samples written,
        from at least one cycle before frame_done.
    threshold, fall_count, window_half: THRESHOLD, DETECT.FALL_COUNT and
        DETECT.WINDOW.
    eq_frames: the equalizer finishes after the frame_done of frame
        s + eq_frames and before the next one, s being the frame of the
        last bearing start.
    cleared: optional bool [N], SEARCH_ENABLE was cleared at some time
        since the previous frame_done.

    Returns a dict:
        state: int array [N], DETECT_STATE right after each frame_done.
        bearing_starts: frame indices of each new down maximum.
        missed: frame indices at which a window closed without a down peak.
        records: one dict per results record, in order, with arrival,
            down_best, sequence, up_time, up_ping, down_time, peak_frame
            (frame index of the last bearing start) and offer_frame (the
            frame after whose frame_done the record is offered). The
            equalizer's frame and CRC flag and the bearing unit's angles
            complete the record outside this model.
    """
    up = frame_maxima(up)
    down = frame_maxima(down)
    sample_time = np.asarray(sample_time, dtype=np.int64) & MASK32
    ping_time = np.asarray(ping_time, dtype=np.int64) & MASK32
    search = np.asarray(search, dtype=bool)
    frames = len(up)
    if cleared is None:
        cleared = np.zeros(frames, dtype=bool)
    cleared = np.asarray(cleared, dtype=bool)

    window_low = CHIRP_SAMPLES - window_half
    window_high = CHIRP_SAMPLES + window_half

    state = IDLE
    best = 0
    fall = 0
    up_time = 0
    up_ping = 0
    down_time = 0
    found = False
    steering = False
    eq_finished = False
    start_frame = 0
    sequence = 0

    trace = np.zeros(frames, dtype=np.int64)
    bearing_starts = []
    missed = []
    records = []

    for n in range(frames):
        # search cleared or not allowed
        if cleared[n] or not search[n]:
            state = IDLE
            steering = False
            eq_finished = False
        if search[n] and state == IDLE:
            state = SEARCH

        u = int(up[n])
        d = int(down[n])
        t = int(sample_time[n])

        if state == SEARCH:
            if u > threshold:
                best = u
                up_time = t
                up_ping = int(ping_time[n])
                fall = 0
                state = UP_TRACK
        elif state == UP_TRACK:
            if u > best:
                best = u
                up_time = t
                up_ping = int(ping_time[n])
                fall = 0
            else:
                fall += 1
                if fall >= fall_count:
                    best = 0
                    found = False
                    state = DOWN_WINDOW
        elif state == DOWN_WINDOW:
            offset = (t - up_time) & MASK32
            if window_low <= offset <= window_high and d > threshold and d > best:
                best = d
                down_time = t
                found = True
                bearing_starts.append(n)
                start_frame = n
                steering = True
                eq_finished = False
            if offset >= window_high:
                if found:
                    state = DECODE
                else:
                    missed.append(n)
                    state = SEARCH

        trace[n] = state

        # equalizer finishes
        if steering and n == start_frame + eq_frames:
            steering = False
            eq_finished = True

        # record offered
        if state == DECODE and eq_finished:
            records.append({
                "arrival": (up_time + down_time - 2 * up_ping) & MASK32,
                "down_best": best,
                "sequence": sequence & 0xFF,
                "up_time": up_time,
                "up_ping": up_ping,
                "down_time": down_time,
                "peak_frame": start_frame,
                "offer_frame": n,
            })
            sequence += 1
            eq_finished = False
            state = SEARCH

    return {
        "state": trace,
        "bearing_starts": bearing_starts,
        "missed": missed,
        "records": records,
    }
