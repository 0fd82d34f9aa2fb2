#!/usr/bin/env python3
import argparse
import math
import os
import sys

# the model runs on one thread
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

import numpy as np

# formats
PHASE_FRAC = 20
PHI_FRAC = 28
OMEGA_FRAC = 28
MU_BITS = 12
HYSTERESIS_FRAC = 12
GAIN_BITS = 16
GAIN_SHIFT = 12
ERROR_BITS = 24
SUM_BITS = 27
STATE_BITS = 24
PHI_BITS = 32
LOCK_BITS = 16

# structure
LANES = 8
DUMP = 64
WINDOW = 16
TAPS = 6
RING = 128
MAX_SKEW = 60

# loop timing in cycles after the dump (cycle 0)
LOOP_LIMIT = 14
LOAD_CYCLE = 9
EFFECT_CYCLE = 10

# mu register to the detector sum at order 3: 6 interpolator and 4 detector stages
DETECTOR_LATENCY = 10

# rate switch, restart and lock; the runs count relock from the change of sb_rate_ack, and the first
# sample beat after it is taken at the edge after s_axis_tready rises, 32 cycles later. The limit
# counts from the last change of sb_rate_sel, up to SWITCH_SPAN cycles before sb_rate_ack changes
# (a withdrawn request, 2 x 27 + 32).
SWITCH_CYCLES = 33
SWITCH_SPAN = 86
RESTART_BEATS = 256
LOCK_DELAY = 3
LOCK_DUMPS = 8
LOCK_DUMPS_LEAST = 4
RELOCK_LIMIT = 4000

# After the core reset and a rate change every sigma_i holds for this many updates with a lane in the
# reduction, and no lane counts towards lock, so that theta and omega settle first and each lane then
# takes the symbol nearest to theta. omega also holds through the probe.
ACQUIRE_UPDATES = 18

# The hold opens with a probe: theta holds for its eight updates but for one step. The lanes are sent
# theta + 0.5 sample after the first three, so that the sums of the third and fourth read the common
# detector's cosine part at theta and those of the sixth and seventh, at theta again, its sine part.
# In the seventh update theta steps to the lanes' common timing, to the nearest quarter sample by
# comparing the two against tan(pi/8) and tan(3 pi/8), and a whole sample towards 0. A lane that joins
# or leaves the reduction during the probe starts the hold again.
PROBE_UPDATES = 8
PROBE_SENT = 3
PROBE_COSINE = (3, 4)
PROBE_SINE = (6, 7)

# symbol level of the testbenches' QPSK
BENCH_LEVEL = 56.0

# acquisition range
MAX_PPM = 200.0
MAX_OFFSET = 2.0

# register defaults that are not derived
HYSTERESIS = 0x100

# design noise: rms per lane and dump, and random walks per dump, in samples
MEASUREMENT_NOISE = 0.025
PHASE_WALK = 0.0
FREQUENCY_WALK = 0.001
SKEW_WALK = 0.0175
LOCK_SIGMAS = 4

# lane alignment sweep, in samples and cycles; lane 3's drift per beat gives it one lane slip
ALIGN_STEP = 1.0 / 64
ALIGN_SPREAD = 0.45
ALIGN_RANDOM = 2
ALIGN_SEEDS = 3
ALIGN_SWITCH_SEEDS = 2
ALIGN_CYCLES = 4800
ALIGN_LISTED = 40
SLIP_DRIFT = 3e-4

# runs within this distance of +-1 sample start theta near an unstable point of the common detector
EDGE_BAND = 0.125

# The detector's noise grows with the lane's offset from its symbol, as the data pattern's share of the
# sum does. The runs add that part, measured on the lane model at half a sample, to their noise at lock.
PATTERN_NOISE = 0.0

# frequency estimate during acquisition, sample per cycle
OMEGA_BOUND = 0.002

# ring
READ_MARGIN = 2
FREE_SLOTS = 1

# common skip: lead of the dropped common symbol K over the common write index, and the SLIP limit
SKIP_LEAD = 72
MAX_HYSTERESIS = 0xCB0

# Until the read index meets a common slip's symbol, the write-to-read distance is one slot short
# after a repeat and, on each lane from its own skip on, one slot long after a skip. That bounds
# the c_i - s_i that the ring holds.
REPEAT_SPREAD = 1
SKIP_SPREAD = 1
SPREAD_HIGH = RING // 2 - READ_MARGIN - REPEAT_SPREAD
SPREAD_LOW = RING // 2 + SKIP_SPREAD - (RING - FREE_SLOTS)

NOMINAL_SLOPE = float(1 << 18)


def lane_model():
    sys.dont_write_bytecode = True
    here = os.path.dirname(os.path.abspath(__file__))
    if here not in sys.path:
        sys.path.insert(0, here)
    import lane_model as model
    return model


def detector(level=None):
    """Slope K_d (ted_error per sample of offset per dump), the detector's own noise per dump at lock and
    its mean there, and the part of its noise that grows as sin(pi x) with the offset x, read at half a
    sample off, where it peaks."""
    model = lane_model()
    slope = float(model.ted_slope(level=level))
    samples = model.qpsk_samples(DUMP * 40, seed=3, level=level)
    errors = model.run_lane(samples, 0.0)
    off = model.run_lane(samples, 0.5)
    pattern = math.sqrt(max(float(np.var(off)) - float(np.var(errors)), 0.0))
    return slope, float(np.std(errors)), float(np.mean(errors)), pattern


def saturate(value, bits):
    limit = (1 << (bits - 1)) - 1
    return np.clip(value, -limit - 1, limit)


def fits(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def kalman_gain(q_theta, q_omega, q_sigma, r, iterations=100000):
    """Steady-state predictor gain of the 10-state filter, per dump, in samples."""
    states = 2 + LANES
    transition = np.eye(states)
    transition[0, 1] = 1.0
    measurement = np.zeros((LANES, states))
    measurement[:, 0] = 1.0
    measurement[:, 2:] = np.eye(LANES)
    process = np.zeros((states, states))
    process[0, 0] = q_theta
    process[1, 1] = q_omega
    process[2:, 2:] = q_sigma * (np.eye(LANES) - np.ones((LANES, LANES)) / LANES)
    noise = r * np.eye(LANES)

    covariance = process + np.diag([1.0, 1e-3] + [0.0] * LANES)
    for _ in range(iterations):
        innovation = measurement @ covariance @ measurement.T + noise
        gain = transition @ covariance @ measurement.T @ np.linalg.inv(innovation)
        updated = transition @ covariance @ transition.T - gain @ innovation @ gain.T + process
        done = np.max(np.abs(updated - covariance)) < 1e-20
        covariance = updated
        if done:
            break
    innovation = measurement @ covariance @ measurement.T + noise
    return transition @ covariance @ measurement.T @ np.linalg.inv(innovation)


def gain_structure(gain):
    """a, b, c, d of G = [a 1'; b 1'; c I + d J] and the largest departure from that form."""
    a = gain[0, 0]
    b = gain[1, 0]
    d = gain[2, 1]
    c = gain[2, 0] - d
    ideal = np.zeros_like(gain)
    ideal[0, :] = a
    ideal[1, :] = b
    ideal[2:, :] = c * np.eye(LANES) + d
    return a, b, c, d, float(np.max(np.abs(gain - ideal)))


def register_gains(a, b, c, slope, shift=GAIN_SHIFT):
    k_theta = int(round(a * 2.0 ** (shift + PHASE_FRAC) / slope))
    k_omega = int(round(b * 2.0 ** (shift + OMEGA_FRAC) / (DUMP * slope)))
    k_sigma = int(round(c * 2.0 ** (shift + PHASE_FRAC) / slope / LANES)) * LANES
    return {"k_theta": k_theta, "k_omega": k_omega, "k_sigma": k_sigma,
            "k_c": k_sigma // LANES, "shift": shift}


def clamp_gains(gains):
    limit = (1 << (GAIN_BITS - 1)) - 1
    clamped = dict(gains)
    for name in ("k_theta", "k_omega", "k_sigma"):
        clamped[name] = min(gains[name], limit - limit % LANES if name == "k_sigma" else limit)
    clamped["k_c"] = clamped["k_sigma"] // LANES
    return clamped


def loop_gains(gains, slope, lanes=LANES):
    """Per-dump gains in samples when `lanes` lanes with equal error are in the reduction."""
    theta_unit = slope * 2.0 ** -(gains["shift"] + PHASE_FRAC)
    omega_unit = slope * DUMP * 2.0 ** -(gains["shift"] + OMEGA_FRAC)
    common = lanes * gains["k_theta"] * theta_unit
    common += (gains["k_sigma"] - lanes * gains["k_c"]) * theta_unit
    frequency = lanes * gains["k_omega"] * omega_unit
    differential = gains["k_sigma"] * theta_unit
    return common, frequency, differential


def window_weights(delay):
    """Share of a window measured on the old and on the new phase, with their ramp moments."""
    cycles = np.arange(DUMP)
    old = cycles < delay
    new = ~old
    return (old.mean(), ((cycles + DUMP - delay) / DUMP * old).mean(),
            new.mean(), ((cycles - delay) / DUMP * new).mean())


def loop_matrix(common, frequency, delay):
    """Per-dump map of [theta_n, omega_n, theta_n-1, omega_n-1] with a linear detector."""
    w_old, m_old, w_new, m_new = window_weights(delay)
    error = np.array([w_new, m_new, w_old, m_old])
    shift = np.array([[1.0, 1.0, 0.0, 0.0],
                      [0.0, 1.0, 0.0, 0.0],
                      [1.0, 0.0, 0.0, 0.0],
                      [0.0, 1.0, 0.0, 0.0]])
    correction = np.array([common, frequency, 0.0, 0.0])
    return shift - np.outer(correction, error)


def spectral_radius(common, frequency, delay):
    return float(np.max(np.abs(np.linalg.eigvals(loop_matrix(common, frequency, delay)))))


def open_loop(common, frequency, delay, points=20000):
    w_old, m_old, w_new, m_new = window_weights(delay)
    omega = np.linspace(1e-4, np.pi, points)
    inverse = np.exp(-1j * omega)
    frequency_path = -frequency / (1 - inverse)
    theta_path = (-common + inverse * frequency_path) / (1 - inverse)
    measured = inverse * ((w_new + w_old * inverse) * theta_path + (m_new + m_old * inverse) * frequency_path)
    return omega, -measured


def margins(common, frequency, delay):
    """Phase margin, gain margin and the longest effect delay (cycles) that stays stable."""
    omega, response = open_loop(common, frequency, delay)
    magnitude = np.abs(response)
    phase = np.unwrap(np.angle(response))
    crossing = np.nonzero((magnitude[:-1] >= 1) & (magnitude[1:] < 1))[0]
    phase_margin = math.degrees(math.pi + phase[crossing[0]]) if len(crossing) else 180.0
    scale = 1.0
    while spectral_radius(common * scale, frequency * scale, delay) < 1 and scale < 64:
        scale *= 1.01
    longest = delay
    while longest < DUMP - 1 and spectral_radius(common, frequency, longest + 1) < 1:
        longest += 1
    return phase_margin, scale, longest


def differential_radius(differential, delay):
    w_old = delay / DUMP
    matrix = np.array([[1 - differential * (1 - w_old), -differential * w_old], [1.0, 0.0]])
    return float(np.max(np.abs(np.linalg.eigvals(matrix))))


def differential_margin(differential, delay):
    scale = 1.0
    while differential_radius(differential * scale, delay) < 1 and scale < 64:
        scale *= 1.01
    return scale


class Loop:
    """Fixed-point loop, cycle by cycle, for many independent runs at once.

    offsets: (runs, lanes) true timing of each lane in samples at the start.
    drift: (runs, lanes) true drift in samples per sample beat.
    """

    def __init__(self, gains, slope, noise, offsets, drift, hysteresis=HYSTERESIS,
                 lock_threshold=0, lock_dumps=LOCK_DUMPS, latency=DETECTOR_LATENCY, seed=1,
                 valid_rate=1.0, restart=True, watch_from=0, skew=None, acquire=ACQUIRE_UPDATES):
        self.rng = np.random.default_rng(seed)
        self.gains = gains
        self.slope = slope
        self.noise = noise
        self.pattern = PATTERN_NOISE
        self.offsets = np.array(offsets, dtype=float)
        self.drift = np.array(drift, dtype=float)
        self.runs = self.offsets.shape[0]
        self.hysteresis = hysteresis
        self.lock_threshold = lock_threshold
        self.lock_dumps = lock_dumps
        self.watch_from = watch_from
        self.valid_rate = valid_rate
        shape = (self.runs, LANES)
        never = np.iinfo(np.int64).max

        self.theta = np.zeros(self.runs, dtype=np.int64)
        self.omega = np.zeros(self.runs, dtype=np.int64)
        self.sigma = np.zeros(shape, dtype=np.int64)
        self.phi = np.zeros(shape, dtype=np.int64)
        self.freq = np.zeros(shape, dtype=np.int64)
        self.held_phase = np.zeros(shape, dtype=np.int64)
        self.held_freq = np.zeros(shape, dtype=np.int64)
        self.held_slip = np.zeros(shape, dtype=np.int64)
        self.due = np.full(self.runs, never)
        self.never = never
        self.total = np.zeros(shape)
        self.pipe = np.zeros((latency + 1,) + shape)
        self.beats = self.rng.integers(0, DUMP, self.runs)
        self.signal_time = np.zeros(self.runs)

        self.acquire = acquire
        self.probe = PROBE_UPDATES if acquire >= PROBE_UPDATES else 0
        self.acquire_left = np.full(self.runs, acquire, dtype=np.int64)
        self.cosine = np.zeros(self.runs, dtype=np.int64)
        self.sine = np.zeros(self.runs, dtype=np.int64)
        self.probe_lanes = np.zeros(shape, dtype=bool)
        self.in_reduction = np.full(shape, not restart)
        self.restart_left = np.full(shape, RESTART_BEATS if restart else 0)
        self.below = np.zeros(shape, dtype=np.int64)
        self.above = np.zeros(shape, dtype=np.int64)
        self.locked = np.zeros(shape, dtype=bool)
        self.lock_cycle = np.full(shape, -1, dtype=np.int64)
        self.first_lock = np.full(shape, -1, dtype=np.int64)
        self.unlocks = np.zeros(shape, dtype=np.int64)
        self.lock_lost = np.zeros(shape, dtype=bool)
        self.locked_error = 0.0
        self.late_unlocks = 0
        self.unlocked_late = np.zeros(shape, dtype=bool)

        self.repeats = np.zeros(self.runs, dtype=np.int64)
        self.skips = np.zeros(self.runs, dtype=np.int64)
        self.lane_slips = np.zeros(shape, dtype=np.int64)
        self.skew = np.zeros(shape, dtype=np.int64) if skew is None else np.array(skew, dtype=np.int64)
        self.waiting = np.zeros(shape, dtype=bool)
        self.skip_left = np.zeros(shape, dtype=np.int64)
        self.wait_beats = np.zeros(shape, dtype=np.int64)
        self.common_left = np.zeros(self.runs, dtype=np.int64)
        self.longest_wait = 0
        self.scheduled = 0
        self.held = 0
        self.spread_low = 0
        self.spread_high = 0
        self.lane_moves = 0
        self.waits = 0
        self.cancels = 0
        self.cycle = 0
        self.phase_low = 0.0
        self.phase_high = 0.0
        self.extremes = {"theta": 0, "sigma": 0, "omega": 0, "sum": 0, "phi": 0}

    def note(self, name, value):
        self.extremes[name] = max(self.extremes[name], int(np.max(np.abs(value))))

    def timing_error(self):
        phase = (self.phi >> (PHI_FRAC - MU_BITS)) / float(1 << MU_BITS)
        offset = phase - (self.offsets + self.drift * self.signal_time[:, None])
        return (offset + 1.0) % 2.0 - 1.0

    def update(self, dumping, errors):
        gains = self.gains
        shift = gains["shift"]
        errors = np.where(self.in_reduction, errors, 0)
        total = errors.sum(axis=1)
        self.note("sum", total)
        assert np.all(np.abs(total) < (1 << (SUM_BITS - 1)))

        theta = self.theta + (self.omega >> 2) - ((gains["k_theta"] * total) >> shift)
        omega = self.omega - ((gains["k_omega"] * total) >> shift)
        coupling = (gains["k_c"] * total) >> shift
        sigma = self.sigma - ((gains["k_sigma"] * errors) >> shift) + coupling[:, None]
        acquiring = self.acquire_left > 0
        sigma = np.where(self.in_reduction & ~acquiring[:, None], sigma, self.sigma)
        probing = acquiring & (self.acquire_left > self.acquire - self.probe)
        omega = np.where(probing, self.omega, omega)
        counted = dumping & self.in_reduction.any(axis=1)
        count = self.acquire - self.acquire_left + 1
        reading = probing & counted
        restart = reading & (count != 1) & np.any(self.in_reduction != self.probe_lanes, axis=1)
        self.probe_lanes = np.where(reading[:, None], self.in_reduction, self.probe_lanes)
        self.cosine = np.where(reading & (count == PROBE_COSINE[0]), total,
                               np.where(reading & (count == PROBE_COSINE[1]), self.cosine + total, self.cosine))
        self.sine = np.where(reading & (count == PROBE_SINE[0]), total, self.sine)
        step = reading & (count == PROBE_SINE[1]) & ~restart
        theta = np.where(probing, np.where(step, self.theta + self.probe_step(self.sine + total), self.theta), theta)
        for value in (theta, omega, sigma):
            assert np.all(np.abs(value) < (1 << (STATE_BITS - 1)))

        # slips with hysteresis
        # no common slip while a scheduled skip is on its way, and no lane skip while the lane waits
        limit = (1 << PHASE_FRAC) + (self.hysteresis << (PHASE_FRAC - HYSTERESIS_FRAC))
        two = 2 << PHASE_FRAC
        hold = self.waiting.any(axis=1) | (self.common_left > 0)
        wish = np.where(theta > limit, 1, np.where(theta < -limit, -1, 0)) * dumping
        self.held += int(np.count_nonzero((wish != 0) & hold))
        common = np.where(hold, 0, wish)
        theta = theta - two * common
        lane = np.where(sigma > limit, 1, np.where((sigma < -limit) & ~self.waiting, -1, 0)) * dumping[:, None]
        same = (lane != 0) & (lane == common[:, None])
        opposite = (lane != 0) & (lane == -common[:, None])
        moved = np.where((lane != 0) & ~same, lane, 0)
        sigma = sigma - two * moved
        sent = np.where(opposite, 0, np.where(moved != 0, moved, common[:, None]))
        sent = np.where((sent == -1) & (common[:, None] == -1) & (moved == 0), 2, sent)

        self.theta = np.where(dumping, theta, self.theta)
        self.omega = np.where(dumping, omega, self.omega)
        self.sigma = np.where(dumping[:, None], sigma, self.sigma)
        self.repeats += common > 0
        self.skips += common < 0
        self.lane_slips += (moved < 0).astype(np.int64) - (moved > 0)
        self.lane_moves += int(np.count_nonzero(moved))
        self.waits += int(same.sum())
        self.cancels += int(opposite.sum())
        self.note("theta", self.theta)
        self.note("sigma", self.sigma)
        self.note("omega", self.omega)
        self.acquire_left = np.where(restart, self.acquire,
                                     np.where(counted & acquiring, self.acquire_left - 1, self.acquire_left))
        done = self.acquire - self.acquire_left
        probe_sent = (self.probe > 0) & (done >= 1) & (done <= PROBE_SENT)
        probe = np.where(probe_sent, 1 << (PHASE_FRAC - 1), 0)
        return saturate(self.theta[:, None] + self.sigma + probe[:, None], STATE_BITS), sent

    def probe_step(self, sine):
        """theta's step from the sine sum and the kept cosine sum, in register units."""
        one = 1 << PHASE_FRAC
        quarter = one >> 2
        cosine = np.abs(self.cosine)
        low = (cosine >> 2) + (cosine >> 3) + (cosine >> 5) + (cosine >> 7)
        high = 2 * cosine + low
        up = np.where(sine < 0, 1, -1)
        whole = np.where(self.cosine < 0, np.where(self.theta < 0, one, -one), 0)
        return np.where(np.abs(sine) <= low, whole,
                        np.where(np.abs(sine) >= high, 2 * quarter * up,
                                 np.where(self.cosine < 0, 3 * quarter, quarter) * up))

    def lock(self, dumping, errors):
        small = np.abs(errors) < self.lock_threshold
        counted = dumping[:, None] & self.in_reduction & (self.acquire_left == 0)[:, None]
        self.below = np.where(counted, np.where(small, self.below + 1, 0), self.below)
        self.above = np.where(counted, np.where(small, 0, self.above + 1), self.above)
        rise = counted & ~self.locked & (self.below >= self.lock_dumps)
        fall = counted & self.locked & (self.above >= self.lock_dumps)
        self.lock_cycle = np.where(rise, self.cycle + LOCK_DELAY, self.lock_cycle)
        self.first_lock = np.where(rise & (self.first_lock < 0), self.cycle + LOCK_DELAY, self.first_lock)
        self.unlocks += fall
        self.lock_lost |= fall
        self.locked = (self.locked | rise) & ~fall
        if self.cycle >= self.watch_from:
            self.late_unlocks += int(fall.sum())
            self.unlocked_late |= counted & ~self.locked
        if self.cycle >= self.watch_from and np.any(self.locked & counted):
            error = np.abs(self.timing_error())[self.locked & counted]
            self.locked_error = max(self.locked_error, float(error.max()))

    def step(self):
        if self.valid_rate < 1.0:
            valid = self.rng.random(self.runs) < self.valid_rate
        else:
            valid = np.ones(self.runs, dtype=bool)
        lanes_valid = valid[:, None]

        # phase in force for this symbol
        phase = (self.phi >> (PHI_FRAC - MU_BITS)) / float(1 << MU_BITS)
        self.phase_low = min(self.phase_low, float(phase.min()))
        self.phase_high = max(self.phase_high, float(phase.max()))
        offset = phase - (self.offsets + self.drift * self.signal_time[:, None])
        product = self.slope / DUMP * np.sin(np.pi * offset) / np.pi

        # an update waits for a valid beat; a repeat makes no symbol
        take = (self.cycle >= self.due) & valid
        take_lanes = take[:, None]
        making = ~(take_lanes & (self.held_slip == 1))

        # A scheduled skip lands on the lane's symbol K + c_i, SKIP_LEAD - 1 + c_i - s_i symbols after
        # the beat that applies it. Until then the lane runs 2.0 below the phase it is sent.
        beat = self.waiting & lanes_valid & making
        skip_now = beat & (self.skip_left == 0)
        self.skip_left = np.where(beat & ~skip_now, self.skip_left - 1, self.skip_left)
        self.wait_beats = np.where(self.waiting & lanes_valid, self.wait_beats + 1, self.wait_beats)
        if np.any(skip_now):
            self.longest_wait = max(self.longest_wait, int(self.wait_beats[skip_now].max()))
        schedule = take_lanes & (self.held_slip == 2)
        spread = self.skew - self.lane_slips
        self.spread_low = min(self.spread_low, int(spread.min()))
        self.spread_high = max(self.spread_high, int(spread.max()))
        self.skip_left = np.where(schedule, SKIP_LEAD - 2 + spread, self.skip_left)
        self.wait_beats = np.where(schedule, 0, self.wait_beats)
        self.scheduled += int(np.count_nonzero(schedule))
        self.waiting = schedule | (self.waiting & ~skip_now)
        self.common_left = np.where(schedule.any(axis=1), SKIP_LEAD - 2,
                                    np.where(valid & (self.common_left > 0), self.common_left - 1, self.common_left))
        two = 2 << PHI_FRAC
        loaded = (self.held_phase << (PHI_FRAC - PHASE_FRAC)) - np.where(self.waiting, two, 0)
        self.phi = np.where(take_lanes, loaded,
                            np.where(lanes_valid, self.phi + self.freq + np.where(skip_now, two, 0), self.phi))
        self.freq = np.where(take_lanes, self.held_freq, self.freq)
        self.due = np.where(take, self.never, self.due)
        self.note("phi", self.phi)
        assert self.extremes["phi"] < (1 << (PHI_BITS - 1))

        # detector pipeline, paused with the sample path
        arriving = self.pipe[-1]
        shifted = np.concatenate([np.where(making, product, 0.0)[None], self.pipe[:-1]])
        self.pipe = np.where(lanes_valid[None], shifted, self.pipe)
        self.signal_time += valid
        self.restart_left = np.where(lanes_valid, self.restart_left - 1, self.restart_left)

        # dump every 64 sample beats
        self.beats += valid
        dumping = valid & (self.beats >= DUMP)
        self.beats = np.where(dumping, 0, self.beats)
        lanes_dumping = dumping[:, None]
        if self.noise > 0:
            spread = np.hypot(self.noise, self.pattern * np.sin(np.pi * self.timing_error()))
            noise = self.rng.normal(0.0, 1.0, self.total.shape) * spread
        else:
            noise = 0.0
        errors = saturate(np.floor(self.total + noise), ERROR_BITS).astype(np.int64)
        self.total = np.where(lanes_dumping, 0.0, self.total) + np.where(lanes_valid, arriving, 0.0)
        if np.any(dumping):
            self.in_reduction |= lanes_dumping & (self.restart_left <= 0)
            errors = np.where(lanes_dumping, errors, 0)
            self.lock(dumping, errors)
            phase_sent, slip_sent = self.update(dumping, errors)
            self.held_phase = np.where(lanes_dumping, phase_sent, self.held_phase)
            self.held_freq = np.where(lanes_dumping, self.omega[:, None], self.held_freq)
            self.held_slip = np.where(lanes_dumping, slip_sent, self.held_slip)
            self.due = np.where(dumping, self.cycle + LOAD_CYCLE, self.due)
        self.cycle += 1

    def run(self, cycles):
        for _ in range(cycles):
            self.step()
        return self

    def rate_switch(self):
        """sb_rate_ack changes: each lane in lock sets LOCK_LOST and every lane restarts.

        theta runs on, while omega, every sigma_i and every net lane slip s_i start again from 0.
        """
        self.lock_lost |= self.locked
        for state in (self.locked, self.below, self.above, self.in_reduction, self.omega, self.sigma,
                      self.lane_slips):
            state[...] = 0
        self.restart_left[...] = RESTART_BEATS
        self.acquire_left[...] = self.acquire

    def symbol_offsets(self):
        """Whole symbols from the symbol that each lane's index names to the one it samples."""
        phase = (self.theta[:, None] + self.sigma) / float(1 << PHASE_FRAC)
        unwrapped = phase + 2.0 * (self.repeats - self.skips)[:, None] - 2.0 * self.lane_slips
        timing = self.offsets + self.drift * self.signal_time[:, None]
        return np.round((unwrapped - timing) / 2.0).astype(np.int64)


def relock_runs(gains, slope, noise, threshold, runs, seed, offsets=None, ppm=None, cycles=6400,
                lock_dumps=LOCK_DUMPS, acquire=ACQUIRE_UPDATES):
    """Rate switch at cycle 0: every lane restarts from omega = sigma = 0.

    theta keeps its value at a switch, but the lanes' offsets are drawn over a whole symbol, so theta = 0
    stands for any value it may keep.
    """
    rng = np.random.default_rng(seed)
    if offsets is None:
        offsets = rng.uniform(-MAX_OFFSET, MAX_OFFSET, (runs, LANES))
    if ppm is None:
        ppm = rng.uniform(-MAX_PPM, MAX_PPM, runs)
    drift = np.repeat((2.0 * np.asarray(ppm) * 1e-6)[:, None], LANES, axis=1)
    loop = Loop(gains, slope, noise, offsets, drift, lock_threshold=threshold, lock_dumps=lock_dumps,
                seed=seed, acquire=acquire)
    loop.run(cycles)
    final = np.where(loop.locked, loop.lock_cycle, cycles).max(axis=1) + SWITCH_CYCLES
    return final, loop


def slip_runs(gains, slope, noise, threshold, runs, seed, cycles, valid_rate=1.0, acquire=ACQUIRE_UPDATES):
    """Long runs at the frequency limits with each lane's skew drifting on its own."""
    rng = np.random.default_rng(seed)
    offsets = rng.uniform(-MAX_OFFSET, MAX_OFFSET, (runs, LANES))
    common = rng.choice([-1.0, 1.0], runs) * 2.0 * MAX_PPM * 1e-6
    skew = rng.uniform(-1.0e-4, 1.0e-4, (runs, LANES))
    # configured skews leave 6 slots at each end of the ring's range for the lanes' net slips
    configured = rng.integers(SPREAD_LOW + 6, SPREAD_HIGH - 5, (runs, LANES))
    configured[:, 0] = SPREAD_LOW + 6
    configured[:, 1] = SPREAD_HIGH - 6
    loop = Loop(gains, slope, noise, offsets, common[:, None] + skew, lock_threshold=threshold,
                seed=seed, valid_rate=valid_rate, restart=False, watch_from=RELOCK_LIMIT * 2,
                skew=configured, acquire=acquire)
    return loop.run(cycles)


def alignment_cases(rng, hysteresis=HYSTERESIS):
    """Common timings over -(1 + h) to 1 + h, each with lanes split evenly at +-ALIGN_SPREAD around it, with
    one to three lanes at one side and the rest at the other, and with random spreads."""
    count = int(round((1.0 + hysteresis / float(1 << HYSTERESIS_FRAC)) / ALIGN_STEP))
    timings = np.arange(-count, count + 1) * ALIGN_STEP
    split = np.where(np.arange(LANES) < LANES // 2, ALIGN_SPREAD, -ALIGN_SPREAD)
    spreads = [np.tile(split, (len(timings), 1))]
    index = np.arange(len(timings))
    apart = ((np.arange(LANES)[None, :] - index[:, None]) % LANES) < (1 + index % 3)[:, None]
    side = np.where((index // 3) % 2 == 0, 1.0, -1.0)[:, None]
    spreads += [np.where(apart, side, -side) * ALIGN_SPREAD]
    spreads += [rng.uniform(-ALIGN_SPREAD, ALIGN_SPREAD, (len(timings), LANES)) for _ in range(ALIGN_RANDOM)]
    kinds = ["split"] * len(timings) + ["uneven"] * len(timings) + ["random"] * (len(timings) * ALIGN_RANDOM)
    common = np.tile(timings, len(spreads))
    return common, common[:, None] + np.concatenate(spreads), kinds


def several_symbols(offsets):
    return np.any(offsets != offsets[:, :1], axis=1)


def alignment_runs(gains, slope, noise, threshold, seed, acquire):
    """Power-up at the swept timing and a frequency offset of +-200 ppm: lock and each lane's symbol offset at the end."""
    rng = np.random.default_rng(seed)
    common, offsets, kinds = alignment_cases(rng)
    ppm = rng.choice([-MAX_PPM, MAX_PPM], len(common))
    drift = np.repeat((2.0 * ppm * 1e-6)[:, None], LANES, axis=1)
    loop = Loop(gains, slope, noise, offsets, drift, lock_threshold=threshold, seed=seed, acquire=acquire)
    loop.run(ALIGN_CYCLES)
    return common, kinds, loop.locked.all(axis=1), loop.symbol_offsets()


def switch_alignment_runs(gains, slope, noise, threshold, seed, acquire):
    """Steady lock, then a rate switch that meets the swept timing, the signal running on unchanged.

    Each run powers up at a common timing within half a sample of 0, and a common drift within 200 ppm
    brings it to the swept timing, plus whole symbols, at the switch.
    """
    rng = np.random.default_rng(seed)
    common, offsets, kinds = alignment_cases(rng)
    before = ALIGN_CYCLES + int(rng.integers(0, 4 * DUMP))
    start = rng.uniform(-0.5, 0.5, len(common))
    reach = 2.0 * MAX_PPM * 1e-6 * before
    turns = rng.integers(np.ceil((start - common - reach) / 2.0), np.floor((start - common + reach) / 2.0) + 1)
    drift = np.repeat(((common - start + 2.0 * turns) / before)[:, None], LANES, axis=1)
    offsets = offsets - common[:, None] + start[:, None]
    loop = Loop(gains, slope, noise, offsets, drift, lock_threshold=threshold, seed=seed, acquire=acquire)
    loop.run(before)
    locked_before = loop.locked.all(axis=1)
    offsets_before = loop.symbol_offsets()
    loop.rate_switch()
    loop.run(ALIGN_CYCLES)
    return (common, kinds, locked_before, offsets_before, loop.locked.all(axis=1), loop.symbol_offsets())


def new_signal_runs(gains, slope, noise, threshold, seed, acquire):
    """Steady lock, then a rate switch to a new signal whose common timing lies at the swept distance from theta.

    The new line rate's signal has no relation to the old one's, so the sweep counts from the theta that
    the switch keeps, and the new signal brings its own frequency within 200 ppm.
    """
    rng = np.random.default_rng(seed)
    distance, offsets, kinds = alignment_cases(rng)
    spread = offsets - distance[:, None]
    before = ALIGN_CYCLES + int(rng.integers(0, 4 * DUMP))
    start = rng.uniform(-0.5, 0.5, len(distance))
    ppm = rng.uniform(-MAX_PPM, MAX_PPM, len(distance))
    offsets = start[:, None] + rng.uniform(-0.2, 0.2, (len(distance), LANES))
    drift = np.repeat((2.0 * ppm * 1e-6)[:, None], LANES, axis=1)
    loop = Loop(gains, slope, noise, offsets, drift, lock_threshold=threshold, seed=seed, acquire=acquire)
    loop.run(before)
    locked_before = loop.locked.all(axis=1)
    offsets_before = loop.symbol_offsets()
    loop.rate_switch()
    kept = loop.theta / float(1 << PHASE_FRAC)
    ppm = rng.uniform(-MAX_PPM, MAX_PPM, len(distance))
    loop.drift = np.repeat((2.0 * ppm * 1e-6)[:, None], LANES, axis=1)
    loop.offsets = (kept + distance)[:, None] + spread - loop.drift * loop.signal_time[:, None]
    loop.run(ALIGN_CYCLES)
    return (distance, kinds, locked_before, offsets_before, loop.locked.all(axis=1), loop.symbol_offsets())


def slipped_lane_runs(gains, slope, noise, threshold, seed, acquire):
    """Lane 3 drifts to one lane slip and stops, and after a rate switch arrives with the other lanes again."""
    count = int(round(0.5 / ALIGN_STEP))
    timings = np.tile(np.arange(-count, count + 1) * ALIGN_STEP, 2)
    offsets = np.repeat(timings[:, None], LANES, axis=1)
    drift = np.zeros_like(offsets)
    drift[:, 3] = np.where(np.arange(len(timings)) < len(timings) // 2, SLIP_DRIFT, -SLIP_DRIFT)
    loop = Loop(gains, slope, noise, offsets, drift, lock_threshold=threshold, seed=seed, acquire=acquire)
    loop.run(ALIGN_CYCLES)

    # hold lane 3 where it is
    loop.offsets = loop.offsets + loop.drift * loop.signal_time[:, None]
    loop.drift = np.zeros_like(drift)
    loop.run(16 * DUMP)
    slipped = loop.lane_slips[:, 3] != 0
    offsets_before = loop.symbol_offsets()
    loop.rate_switch()
    loop.offsets = np.repeat(timings[:, None], LANES, axis=1)
    loop.run(ALIGN_CYCLES)
    return timings, slipped, offsets_before, loop.locked.all(axis=1), loop.symbol_offsets()


def window_reach(hysteresis, drift):
    """Sample positions, relative to the nominal point, that the interpolators can need."""
    reach = 2.0 * (1.0 + hysteresis / float(1 << HYSTERESIS_FRAC)) + drift
    low = math.floor(-reach) - (TAPS // 2 - 1)
    high = math.floor(1.0 + reach) + TAPS // 2
    return reach, low, high


def deskew_alignment(add_slips):
    """Symbol-level run of the index rule and the read rule through lane and common slips.

    Returns the misaligned reads, the reads of a slot not yet written or already reused, the range
    of write-to-read distances, the lanes whose lost symbols differ from the common skips' K plus
    their own skips, and the void reads that no lane skip explains.
    """
    skew = [60, -60, 0, 10, -10, 30, -30, 5]
    lane_events = {300: [(3, -1)], 500: [(4, 1)], 800: [(0, -1)], 1000: [(1, 1)], 1300: [(5, 1)],
                   1550: [(6, -1)], 1700: [(6, -1)], 1900: [(2, -1)], 2400: [(1, -1)]}
    common_events = {700: 1, 1000: -1, 1300: 1, 1500: -1, 1900: -1, 2300: -1}
    distance = RING // 2
    beats = 2800

    write_index = 0
    slips = [0] * LANES
    lane_index = [0] * LANES
    lane_label = [-value for value in skew]
    memory = [[None] * RING for _ in range(LANES)]
    written_at = [[-1] * RING for _ in range(LANES)]
    void = [set() for _ in range(LANES)]
    own_lost = [set() for _ in range(LANES)]
    waiting = [False] * LANES
    target = [0] * LANES
    common_wait = None
    dropped = set()
    events = []
    delivered = [set() for _ in range(LANES)]
    read_labels = set()
    misaligned = 0
    unsafe = 0
    stray_voids = 0
    ages = []
    read_index = 1 - distance

    for beat in range(1, beats):
        common = common_events.get(beat, 0)
        assert not (common and (common_wait is not None or any(waiting))), \
            "common slip at beat %d while a skip is on its way" % beat

        # lane slips: +1 a skip, -1 a repeat; one the common way waits, one against it cancels
        moves = [0] * LANES
        cancelled = [False] * LANES
        for lane, change in lane_events.get(beat, []):
            if (change == 1 and (waiting[lane] or common == -1)) or (change == -1 and common == 1):
                lane_events.setdefault(beat + DUMP, []).append((lane, change))
                continue
            slips[lane] += change
            if change == common:
                cancelled[lane] = True
            else:
                moves[lane] = change

        # a common skip drops K on every lane that takes it, at the lane's own index K + c_i
        if common == -1:
            skip_symbol = write_index + SKIP_LEAD
            events.append((skip_symbol, -1))
            dropped.add(skip_symbol)
            common_wait = skip_symbol
            for i in range(LANES):
                if not cancelled[i]:
                    waiting[i] = True
                    target[i] = skip_symbol + skew[i]
        elif common == 1:
            events.append((write_index + 1, 1))

        for i in range(LANES):
            if cancelled[i]:
                step = 1
            elif common == 1 or moves[i] == -1:
                step = 0
            elif moves[i] == 1:
                step = 2
                void[i].add(lane_index[i] + 1)
                own_lost[i].add(lane_label[i] + 1)
            else:
                step = 1
            if waiting[i] and step == 1 and lane_index[i] + 1 == target[i]:
                step = 2
                waiting[i] = False
            if step == 0:
                continue
            lane_index[i] += step
            lane_label[i] += step
            slot = lane_index[i] % RING
            memory[i][slot] = lane_label[i]
            written_at[i][slot] = beat
        write_index += 1 + (1 if common == -1 else 0) - (1 if common == 1 else 0)
        if common_wait is not None and write_index >= common_wait:
            common_wait = None
        assert all(lane_index[i] == write_index + slips[i] - waiting[i] for i in range(LANES))

        # the read index holds over a common repeat and steps over K
        if events and events[0][0] == read_index:
            _, kind = events.pop(0)
            if kind == 1:
                continue
            read_index += 1
        for i in range(LANES):
            address = read_index + skew[i] + (slips[i] if add_slips else 0)
            ages.append(lane_index[i] - address)
            if beat <= RING:
                continue
            read_labels.add(read_index)
            if address in void[i]:
                if read_index not in own_lost[i]:
                    stray_voids += 1
                continue
            slot = address % RING
            if memory[i][slot] is None or written_at[i][slot] >= beat - READ_MARGIN + 1:
                unsafe += 1
            elif memory[i][slot] != read_index:
                misaligned += 1
            else:
                delivered[i].add(read_index)
        read_index += 1

    # every lane loses exactly the common skips' K and the symbols of its own skips
    first = min(read_labels)
    last = max(read_labels)
    span = set(range(first, last + 1))
    lossy = 0
    for i in range(LANES):
        lost = span - delivered[i]
        expected = (dropped | own_lost[i]) & span
        if lost != expected:
            lossy += 1
    return misaligned, unsafe, min(ages), max(ages), lossy, stray_voids, len(dropped & span)


def latency_table():
    return [
        (0, "lane", "detector sum registered on ted_dump, drives ted_error"),
        (1, "top", "input register of the eight ted_error"),
        (2, "top", "sum E, each e_i passed on"),
        (3, "top", "products, first stage"),
        (4, "top", "products, second stage"),
        (5, "top", "state update"),
        (6, "top", "slip decisions, theta + sigma_i"),
        (7, "top", "output register to the lanes"),
        (8, "lane", "ph_* input register"),
        (9, "lane", "phase accumulator takes the new phase"),
        (10, "lane", "mu and basepoint registered at the interpolators"),
    ]


def percentile(values, share):
    return int(np.percentile(values, share))


def main():
    global PROBE_UPDATES, PATTERN_NOISE
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", action="store_true", help="exit 1 when a derived property fails")
    parser.add_argument("--runs", type=int, default=2000, help="runs per rate-switch set")
    parser.add_argument("--gain-shift", type=int, default=GAIN_SHIFT)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--acquire-updates", type=int, default=ACQUIRE_UPDATES,
                        help="updates for which the skew loops hold after a start or a rate switch")
    parser.add_argument("--probe-updates", type=int, default=PROBE_UPDATES, choices=(0, PROBE_UPDATES),
                        help="updates at the start of the hold that probe the common detector")
    args = parser.parse_args()
    PROBE_UPDATES = args.probe_updates
    failures = []
    passes = []

    def check(condition, text):
        if condition:
            passes.append(text)
        else:
            failures.append(text)
            print("FAIL", text)

    # detector
    slope, self_noise, bias, pattern = detector()
    PATTERN_NOISE = pattern
    design_noise = MEASUREMENT_NOISE * slope
    print("detector")
    print("  slope K_d                 %.0f per sample per dump (lane model, full-scale QPSK)" % slope)
    print("  own noise at lock         %.0f rms (%.4f sample), mean %.0f (%.4f sample)"
          % (self_noise, self_noise / slope, bias, bias / slope))
    print("  design noise              %.0f rms (%.4f sample)" % (design_noise, MEASUREMENT_NOISE))
    print("  pattern noise off lock    %.0f rms x sin(pi x) at offset x (%.4f sample), added to either"
          % (pattern, pattern / slope))
    bench_slope, bench_noise, _, _ = detector(BENCH_LEVEL)
    print("  QPSK at level %.0f          K_d %.0f, own noise %.0f rms (%.4f sample), %.2f of the design gain"
          % (BENCH_LEVEL, bench_slope, bench_noise, bench_noise / bench_slope, bench_slope / slope))

    # steady-state gain
    r = MEASUREMENT_NOISE ** 2
    gain = kalman_gain(PHASE_WALK ** 2, FREQUENCY_WALK ** 2, SKEW_WALK ** 2, r)
    a, b, c, d, departure = gain_structure(gain)
    print("steady-state gain per lane and dump")
    print("  process noise             theta %.4f, omega %.4f, sigma_i %.4f sample per dump"
          % (PHASE_WALK, FREQUENCY_WALK, SKEW_WALK))
    print("  measurement noise         %.4f sample per lane" % MEASUREMENT_NOISE)
    print("  theta row a               %.6f" % a)
    print("  omega row b               %.6f sample per dump" % b)
    print("  sigma rows c I + d J      c %.6f, d %.6f, d/c %.6f" % (c, d, d / c))
    print("  departure from that form  %.1e" % departure)
    check(departure < 1e-9, "gain has the 11-coefficient form")
    check(abs(d / c + 1.0 / LANES) < 1e-6, "k_c is k_sigma / 8")

    gains = register_gains(a, b, c, slope, args.gain_shift)
    for name in ("k_theta", "k_omega", "k_sigma", "k_c"):
        in_range = fits(gains[name], GAIN_BITS)
        check(in_range, "%s = %d fits %d bits at a shift of %d" % (name, gains[name], GAIN_BITS, args.gain_shift))
    if not all(fits(gains[name], GAIN_BITS) for name in ("k_theta", "k_omega", "k_sigma")):
        gains = clamp_gains(gains)
        print("  gains clamped to 16 bits: %s" % gains)
    common, frequency, differential = loop_gains(gains, slope)
    limit = (1 << (GAIN_BITS - 1)) - 1
    headroom = limit / max(gains["k_theta"], gains["k_omega"], gains["k_sigma"])
    print("registers (>>> %d)" % gains["shift"])
    for name in ("k_theta", "k_omega", "k_sigma", "k_c"):
        print("  %-8s %6d  0x%04X" % (name, gains[name], gains[name] & 0xFFFF))
    print("  loop gains per dump       common %.4f, frequency %.5f, skew %.4f" % (common, frequency, differential))
    print("  headroom                  %.2f (gains can rise that much for a weaker signal)" % headroom)

    # stability at the implemented delay
    delay = EFFECT_CYCLE + DETECTOR_LATENCY
    phase_margin, gain_margin, longest = margins(common, frequency, delay)
    skew_margin = differential_margin(differential, delay)
    print("stability, new phase in the detector sum %d cycles after the dump" % delay)
    print("  common loop               phase margin %.1f deg, gain margin %.2f, stable to %d cycles"
          % (phase_margin, gain_margin, longest))
    print("  skew loop                 gain margin %.2f" % skew_margin)
    check(phase_margin >= 40.0, "common phase margin %.1f deg at least 40" % phase_margin)
    check(gain_margin >= 3.0, "common gain margin %.2f at least 3" % gain_margin)
    check(skew_margin >= 3.0, "skew gain margin %.2f at least 3" % skew_margin)
    check(longest >= DUMP - 1, "stable for any delay within the window")
    for lanes in range(1, LANES + 1):
        part_common, part_frequency, _ = loop_gains(gains, slope, lanes)
        part_phase, part_gain, _ = margins(part_common, part_frequency, delay)
        check(part_phase >= 30.0 and part_gain >= 2.0,
              "stable with %d lanes in the reduction (%.1f deg, %.2f)" % (lanes, part_phase, part_gain))

    # lock threshold
    threshold = int(math.ceil(LOCK_SIGMAS * design_noise / 256.0)) * 256
    eighth = slope * math.sin(math.pi / 8) / math.pi
    print("lock threshold")
    print("  %d = 0x%04X, %.3f sample of offset; %d design sigmas; 1/8 sample gives %.0f"
          % (threshold, threshold, threshold / slope, LOCK_SIGMAS, eighth))
    check(threshold < (1 << LOCK_BITS), "lock threshold fits 16 bits")
    check(threshold <= eighth, "lock threshold within 1/8 sample of offset")

    # relock after a rate switch
    print("relock after a rate switch, %d runs per set, offsets within +-%.0f samples, +-%.0f ppm"
          % (args.runs, MAX_OFFSET, MAX_PPM))
    omega_max = 0
    for lock_dumps in (LOCK_DUMPS_LEAST, LOCK_DUMPS):
        for label, noise in (("own noise", self_noise), ("design noise", design_noise)):
            final, loop = relock_runs(gains, slope, noise, threshold, args.runs, args.seed,
                                      lock_dumps=lock_dumps, acquire=args.acquire_updates)
            omega_max = max(omega_max, loop.extremes["omega"])
            glitches = np.count_nonzero(loop.unlocks.sum(axis=1))
            print("  %d dumps, %-12s worst %d, 99.9%% %d, median %d cycles; sb_lock fell in %.1f%% of runs"
                  % (lock_dumps, label, final.max(), percentile(final, 99.9), percentile(final, 50),
                     100.0 * glitches / args.runs))
            check(final.max() + SWITCH_SPAN <= RELOCK_LIMIT,
                  "relock %d + %d within %d cycles (%d dumps, %s)"
                  % (final.max(), SWITCH_SPAN, RELOCK_LIMIT, lock_dumps, label))
            if lock_dumps == LOCK_DUMPS:
                check(glitches <= 0.05 * args.runs, "sb_lock falls after a rise in at most 5% of switches")
    hard = np.zeros((4 * 64, LANES))
    hard[:, 0] = 1.0
    hard[64:128] += 1.0
    hard[128:192, 1::2] = -1.0
    hard[192:] = np.random.default_rng(args.seed).uniform(0.95, 1.05, (64, LANES))
    ppm = np.tile([MAX_PPM, -MAX_PPM], 128)
    final, loop = relock_runs(gains, slope, self_noise, threshold, len(hard), args.seed + 1, hard, ppm,
                              acquire=args.acquire_updates)
    omega_max = max(omega_max, loop.extremes["omega"])
    print("  lanes at half a symbol    worst %d cycles" % final.max())
    check(final.max() + SWITCH_SPAN <= RELOCK_LIMIT,
          "relock %d + %d within %d cycles from half a symbol" % (final.max(), SWITCH_SPAN, RELOCK_LIMIT))

    # LOCK_LOST over a switch that meets some lanes still acquiring, and the restart after it; the
    # second switch comes near the median relock
    second = SWITCH_CYCLES + RESTART_BEATS + DUMP * (args.acquire_updates + LOCK_DUMPS + 4)
    final, loop = relock_runs(gains, slope, self_noise, threshold, 256, args.seed + 3, cycles=second,
                              acquire=args.acquire_updates)
    check(np.array_equal(loop.lock_lost, loop.unlocks > 0), "no restart sets LOCK_LOST")
    in_lock = loop.locked.copy()
    check(0.1 < in_lock.mean() < 0.9, "the second switch meets lanes in lock and lanes still acquiring")
    loop.rate_switch()
    check(np.array_equal(loop.lock_lost, in_lock | (loop.unlocks > 0)),
          "a rate switch sets LOCK_LOST for every lane in lock and no other")
    loop.run(6400)
    print("  LOCK_LOST                 %.1f%% of lanes in lock at a second switch, %.1f%% in lock 6400 cycles later"
          % (100.0 * in_lock.mean(), 100.0 * loop.locked.mean()))
    check(np.array_equal(loop.lock_lost, in_lock | (loop.unlocks > 0)), "the restart after a rate switch sets no LOCK_LOST bit")

    # lane alignment after power-up and after a rate switch
    reach = 1.0 + HYSTERESIS / float(1 << HYSTERESIS_FRAC)
    print("lane alignment, common timing -%.4f to %.4f sample in steps of 1/%d, lanes within +-%.2f of it,"
          " frequency and skew loops held for %d updates" % (reach, reach, round(1.0 / ALIGN_STEP), ALIGN_SPREAD, args.acquire_updates))
    listed = []

    def note_case(text):
        if len(listed) < ALIGN_LISTED:
            print("    %s" % text)
        listed.append(text)

    def symbols(offsets):
        return " ".join("%+d" % value for value in offsets)

    runs = apart = near = near_apart = unlocked = 0
    for seed in range(args.seed + 10, args.seed + 10 + ALIGN_SEEDS):
        common, kinds, locked, offsets = alignment_runs(gains, slope, design_noise, threshold, seed,
                                                        args.acquire_updates)
        failed = several_symbols(offsets) | ~locked
        edge = np.abs(np.abs(common) - 1.0) <= EDGE_BAND
        runs += len(common)
        apart += int(np.count_nonzero(failed))
        near += int(np.count_nonzero(edge))
        near_apart += int(np.count_nonzero(failed & edge))
        unlocked += int(np.count_nonzero(~locked))
        for i in np.nonzero(failed)[0]:
            note_case("power-up %+.4f %-6s seed %d: %s%s"
                      % (common[i], kinds[i], seed, symbols(offsets[i]), "" if locked[i] else ", not in lock"))
    print("  power-up          %d runs, not in lock %d, a symbol apart or out of lock %d, %d of them among the"
          " %d within %.3f sample of +-1" % (runs, unlocked, apart, near_apart, near, EDGE_BAND))
    check(apart == 0, "every lane in lock and on one symbol after power-up")

    runs = apart = moved = 0
    for seed in range(args.seed + 20, args.seed + 20 + ALIGN_SWITCH_SEEDS):
        common, kinds, locked_before, before, locked_after, after = switch_alignment_runs(
            gains, slope, design_noise, threshold, seed, args.acquire_updates)
        failed = several_symbols(before) | several_symbols(after) | ~locked_before | ~locked_after
        changed = ~failed & (before[:, 0] != after[:, 0])
        runs += len(common)
        apart += int(np.count_nonzero(failed))
        moved += int(np.count_nonzero(changed))
        for i in np.nonzero(failed | changed)[0]:
            note_case("switch   %+.4f %-6s seed %d: %s before, %s after"
                      % (common[i], kinds[i], seed, symbols(before[i]), symbols(after[i])))
    print("  rate switch       %d runs, a symbol apart or out of lock %d, common symbol changed %d"
          % (runs, apart, moved))
    check(apart == 0 and moved == 0, "every lane on the same common symbol before and after a rate switch")

    runs = apart = near = near_apart = 0
    for seed in range(args.seed + 40, args.seed + 40 + ALIGN_SWITCH_SEEDS):
        distance, kinds, locked_before, before, locked_after, after = new_signal_runs(
            gains, slope, design_noise, threshold, seed, args.acquire_updates)
        failed = several_symbols(before) | several_symbols(after) | ~locked_before | ~locked_after
        edge = np.abs(np.abs(distance) - 1.0) <= EDGE_BAND
        runs += len(distance)
        apart += int(np.count_nonzero(failed))
        near += int(np.count_nonzero(edge))
        near_apart += int(np.count_nonzero(failed & edge))
        for i in np.nonzero(failed)[0]:
            note_case("new signal %+.4f %-6s seed %d: %s before, %s after"
                      % (distance[i], kinds[i], seed, symbols(before[i]), symbols(after[i])))
    print("  new signal        %d runs, a symbol apart or out of lock %d, %d of them among the %d within %.3f"
          " sample of +-1 from theta" % (runs, apart, near_apart, near, EDGE_BAND))
    check(apart == 0, "every lane in lock and on one symbol after a rate switch to a new signal")

    timings, slipped, before, locked, after = slipped_lane_runs(gains, slope, design_noise, threshold,
                                                                args.seed + 30, args.acquire_updates)
    failed = several_symbols(before) | several_symbols(after) | ~locked
    for i in np.nonzero(failed)[0]:
        note_case("slipped  %+.4f        seed %d: %s before, %s after"
                  % (timings[i], args.seed + 30, symbols(before[i]), symbols(after[i])))
    print("  lane 3 slipped    %d of %d runs took a lane slip before the switch, %d a symbol apart after it"
          % (int(np.count_nonzero(slipped)), len(timings), int(np.count_nonzero(failed))))
    check(slipped.all() and not failed.any(), "a lane that slipped before a rate switch joins the others after it")
    if len(listed) > ALIGN_LISTED:
        print("    %d more cases a symbol apart" % (len(listed) - ALIGN_LISTED))

    # long runs through slips
    print("slips, 200 ppm and skews drifting 1e-4 sample per beat")
    phase_seen = 0.0
    longest_wait = 0
    for valid_rate in (1.0, 0.9):
        loop = slip_runs(gains, slope, design_noise, threshold, 32, args.seed + 2, 60000, valid_rate,
                         args.acquire_updates)
        omega_max = max(omega_max, loop.extremes["omega"])
        late = loop.late_unlocks + int(np.count_nonzero(loop.unlocked_late))
        print("  beats %.0f%%: common %d, lane %d, waited %d, cancelled %d; out of lock after %d cycles %d;"
              " locked error %.3f sample"
              % (100 * valid_rate, int(loop.repeats.sum() + loop.skips.sum()), loop.lane_moves,
                 loop.waits, loop.cancels, loop.watch_from, late, loop.locked_error))
        print("    phase %.3f to %.3f sample, theta %.4f, sigma %.4f sample"
              % (loop.phase_low, loop.phase_high, loop.extremes["theta"] / 2.0 ** PHASE_FRAC,
                 loop.extremes["sigma"] / 2.0 ** PHASE_FRAC))
        print("    scheduled skips %d, longest wait %d beats, c_i - s_i %d to %d, common slips held %d"
              % (loop.scheduled, loop.longest_wait, loop.spread_low, loop.spread_high, loop.held))
        check(SPREAD_LOW <= loop.spread_low and loop.spread_high <= SPREAD_HIGH,
              "c_i - s_i within the ring's range in the long runs")
        check(loop.longest_wait <= SKIP_LEAD - 1 + loop.spread_high,
              "every scheduled skip within SKIP_LEAD - 1 + (c_i - s_i) beats")
        longest_wait = max(longest_wait, loop.longest_wait)
        check(late == 0, "no lane leaves lock through slips")
        check(loop.locked_error * slope < threshold, "locked error within the lock threshold")
        phase_seen = max(phase_seen, -loop.phase_low, loop.phase_high)

    # window
    omega_seen = omega_max * 2.0 ** -OMEGA_FRAC
    wait_bound = SKIP_LEAD - 1 + SPREAD_HIGH
    drift = (DUMP + LOAD_CYCLE + 1 + wait_bound) * OMEGA_BOUND
    print("window")
    print("  largest omega seen        %.5f sample per cycle (%.1f times 200 ppm), bound %.4f"
          % (omega_seen, omega_seen / (2 * MAX_PPM * 1e-6), OMEGA_BOUND))
    check(omega_seen <= OMEGA_BOUND, "omega within its bound")
    print("  drift between updates     %d beats, and %d while a scheduled skip waits (%d seen), %.3f sample"
          % (DUMP + LOAD_CYCLE + 1, wait_bound, longest_wait, drift))
    check(longest_wait <= wait_bound, "longest wait %d within %d beats" % (longest_wait, wait_bound))
    for label, hysteresis in (("default h", HYSTERESIS), ("largest h", MAX_HYSTERESIS)):
        reach, low, high = window_reach(hysteresis, drift)
        nominal_low = -low
        nominal_high = WINDOW - 1 - high
        print("  %-10s |d| <= %.3f, samples %+d to %+d of the nominal point, %d of %d, nominal %d to %d"
              % (label, reach, low, high, high - low + 1, WINDOW, nominal_low, nominal_high))
        check(high - low + 1 <= WINDOW, "window holds the reach at %s" % label)
    reach, _, _ = window_reach(HYSTERESIS, drift)
    check(phase_seen <= reach, "phase seen %.3f within the derived %.3f" % (phase_seen, reach))
    model = lane_model()
    if hasattr(model, "BASE_MIN"):
        most = (-model.BASE_MIN - drift) / 2.0 - 1.0
        print("  lane basepoint from %d holds h up to %.4f (0x%03X); SLIP limit 0x%03X"
              % (model.BASE_MIN, most, int(most * (1 << HYSTERESIS_FRAC)), MAX_HYSTERESIS))
        check(MAX_HYSTERESIS <= most * (1 << HYSTERESIS_FRAC), "SLIP limit within the basepoint range")

    # ring
    spread = 2 * MAX_SKEW
    used = spread + REPEAT_SPREAD + SKIP_SPREAD + READ_MARGIN + FREE_SLOTS
    print("deskew ring")
    print("  spread of c_i - s_i %d + repeat %d + skip %d + write-to-read %d + free %d = %d of %d"
          % (spread, REPEAT_SPREAD, SKIP_SPREAD, READ_MARGIN, FREE_SLOTS, used, RING))
    spare = RING - used
    print("  read index trails the write index by %d; c_i - s_i may run from %d to %d, %d slots for net lane slips"
          % (RING // 2, SPREAD_LOW, SPREAD_HIGH, spare))
    check(spare >= 0, "ring budget within %d" % RING)
    check(SPREAD_HIGH - SPREAD_LOW - spread == spare, "range of c_i - s_i matches the budget")
    check(2 - SPREAD_LOW <= SKIP_LEAD and SKIP_LEAD - 1 + SPREAD_HIGH < 1 << 8,
          "SKIP_LEAD puts every target after the applying beat and within 256 symbols")
    misaligned, unsafe, shortest, longest_age, lossy, stray, skips = deskew_alignment(False)
    print("  read at R + c_i           misaligned %d, unsafe %d, distance %d to %d" % (misaligned, unsafe, shortest, longest_age))
    print("  %d common skips: lanes losing other than K and their own skips %d, voids without a lane skip %d"
          % (skips, lossy, stray))
    check(misaligned == 0 and unsafe == 0, "deskew reads aligned and safe")
    check(shortest >= READ_MARGIN and longest_age <= RING - FREE_SLOTS, "write-to-read distance within the ring")
    check(skips >= 3 and lossy == 0 and stray == 0, "every lane loses exactly K at each common skip, none void")
    misaligned = deskew_alignment(True)[0]
    print("  read at R + c_i + s_i     misaligned %d (the lane index already counts its slips)" % misaligned)

    # latency
    table = latency_table()
    print("loop latency")
    for cycle, level, step in table:
        print("  %2d  %-4s  %s" % (cycle, level, step))
    print("  %d cycles of %d" % (len(table), LOOP_LIMIT))
    check(len(table) <= LOOP_LIMIT, "loop latency within %d cycles" % LOOP_LIMIT)

    # register defaults
    print("register defaults")
    print("  localparam int GAIN_SHIFT = %d;" % gains["shift"])
    print("  localparam logic [11:0] HYSTERESIS_DEFAULT = 12'h%03X;" % HYSTERESIS)
    print("  localparam logic [15:0] LOCK_THRESHOLD_DEFAULT = 16'h%04X;" % threshold)
    print("  localparam logic [3:0] LOCK_COUNT_DEFAULT = 4'd%d;" % LOCK_DUMPS)
    print("  localparam logic [15:0] GAIN_THETA_DEFAULT = 16'h%04X;" % gains["k_theta"])
    print("  localparam logic [15:0] GAIN_OMEGA_DEFAULT = 16'h%04X;" % gains["k_omega"])
    print("  localparam logic [15:0] GAIN_COUPLING_DEFAULT = 16'h%04X;" % gains["k_c"])
    print("  localparam logic [15:0] GAIN_SIGMA_DEFAULT = 16'h%04X;" % gains["k_sigma"])

    print("%d passed, %d failed" % (len(passes), len(failures)))
    if args.check and failures:
        sys.exit(1)


if __name__ == "__main__":
    main()
