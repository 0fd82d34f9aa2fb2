"""Bit-accurate reference of the lane datapath: Farrow interpolators and Godard detector.

The Farrow branch filters are a least-squares fit over the signal band (0 to 0.3125 of the
sample rate), because a Lagrange interpolator with 6 taps needs order 5 and at orders 2 to 4
the least-squares fit has the lower error where the signal lies.
"""

import numpy as np

# interpolator
MU_BITS = 12
COEF_FRAC = 8
BRANCH_FRAC = 6
BRANCH_BITS = 16
PASS_EDGE = 0.3125
ORDERS = (2, 3, 4)

# window, positions counted from the oldest sample
WINDOW = 16
NOMINAL = 6
BASE_MIN = -4
BASE_MAX = 5

# detector
EDGE_TAPS = 8
# window of the band-edge filters; its shape puts the S-curve's zero on the symbol instant
EDGE_WINDOW = (1, 6, 12, 15, 15, 12, 6, 1)
TED_BASE_SHIFT = 11
ACC_BITS = 36
ERROR_BITS = 24
DUMP_SYMBOLS = 64

# test signal
ROLL_OFF = 0.25
FULL_SCALE = 127


def saturate(value, bits):
    limit = (1 << (bits - 1)) - 1
    return int(min(max(value, -limit - 1), limit))


def farrow_float(order, points=65, freqs=200):
    """Symmetric least-squares Farrow design; row m holds taps 0..2 of branch m."""
    t = (np.arange(points) + 0.5) / points - 0.5
    w = 2 * np.pi * np.linspace(0.0, PASS_EDGE, freqs)
    position = np.arange(3) - 2.5
    coef = np.zeros((order + 1, 3))
    for parity in (0, 1):
        branches = [m for m in range(order + 1) if m % 2 == parity]
        rows = []
        target = []
        for tt in t:
            for ww in w:
                basis = 2 * (np.cos(ww * position) if parity == 0 else np.sin(ww * position))
                rows.append(np.concatenate([basis * tt ** m for m in branches]))
                target.append(np.cos(ww * tt) if parity == 0 else np.sin(ww * tt))
        solution = np.linalg.lstsq(np.array(rows), np.array(target), rcond=None)[0]
        for i, m in enumerate(branches):
            coef[m] = solution[3 * i:3 * i + 3]
    return coef


def farrow_coefficients(order):
    """Quantized branch coefficients, integers with COEF_FRAC fraction bits, shape (order+1, 3).

    Tap k of branch m multiplies x[k] + x[5-k] for even m and x[k] - x[5-k] for odd m.
    """
    return np.rint(farrow_float(order) * (1 << COEF_FRAC)).astype(np.int64)


def edge_taps():
    """Real window g of the band-edge filters: upper g[k] j^k, lower g[k] (-j)^k."""
    return np.array(EDGE_WINDOW, dtype=np.int64)


def band_edge_taps():
    """Complex taps of the upper and lower band-edge filters, at plus and minus half the symbol rate."""
    g = edge_taps()
    rotation = 1j ** np.arange(EDGE_TAPS)
    return g * rotation, g * np.conj(rotation)


def edge_split():
    """Signed real taps of the even and odd halves used by the hardware."""
    g = edge_taps()
    sign = np.array([1, -1, 1, -1])
    return g[0::2] * sign, g[1::2] * sign


def interpolate(taps, mu, order, coef):
    """One output from 6 samples (oldest first) at fraction mu of the centre interval."""
    x = [int(v) for v in taps]
    t = int(mu) - (1 << (MU_BITS - 1))
    shift = COEF_FRAC - BRANCH_FRAC
    branch = []
    for m in range(order + 1):
        total = 0
        for k in range(3):
            pair = x[k] + x[5 - k] if m % 2 == 0 else x[k] - x[5 - k]
            total += int(coef[m][k]) * pair
        if m == 0:
            total += 1 << (COEF_FRAC - 1)
        value = total >> shift
        assert saturate(value, BRANCH_BITS) == value
        branch.append(value)
    acc = branch[order]
    for m in range(order - 1, -1, -1):
        acc = ((acc * t) >> MU_BITS) + branch[m]
        assert saturate(acc, BRANCH_BITS) == acc
    return min(max(acc >> BRANCH_FRAC, -127), 127)


def clamp_base(basepoint):
    return min(max(int(basepoint), BASE_MIN), BASE_MAX)


def lane_symbol(window, mu, basepoint, order=3, coef=None):
    """Eight outputs of one symbol.

    window: (4, 16) integers, rails X I, X Q, Y I, Y Q, positions oldest first. The RTL
    interpolates the phase left by valid beat b in the window left by valid beat b + 1.
    Returns (4, 2) integers: samples X even, X odd, Y even, Y odd, each (I, Q).
    """
    if coef is None:
        coef = farrow_coefficients(order)
    start = NOMINAL + clamp_base(basepoint) - 2
    out = np.zeros((4, 2), dtype=np.int64)
    for rail in range(4):
        span = window[rail][start:start + 7]
        polarization, part = divmod(rail, 2)
        out[2 * polarization][part] = interpolate(span[0:6], mu, order, coef)
        out[2 * polarization + 1][part] = interpolate(span[1:7], mu, order, coef)
    return out


def pack_symbol(out):
    word = 0
    for j in range(4):
        word |= (int(out[j][0]) & 0xFF) << (16 * j)
        word |= (int(out[j][1]) & 0xFF) << (16 * j + 8)
    return word


def ted_product(history):
    """Im(U conj(L)) summed over both polarizations, exact.

    history: (2, 8) complex integers per polarization, newest first. The newest is the even
    output of the current symbol, then the odd output of the symbol before, and so on.
    """
    upper, lower = band_edge_taps()
    total = 0
    for pol in range(2):
        u = np.sum(upper * history[pol])
        l = np.sum(lower * history[pol])
        total += int(round((u * np.conj(l)).imag))
    return total


def ted_product_split(history):
    """The same product as the hardware forms it: 2 Re(O' conj(E))."""
    even, odd = edge_split()
    total = 0
    for pol in range(2):
        x = history[pol]
        e = np.sum(even * x[0::2])
        o = np.sum(odd * x[1::2])
        total += 2 * int(round(o.real * e.real + o.imag * e.imag))
    return total


def ted_error(total, ted_shift=0):
    assert saturate(total >> 1, ACC_BITS) == total >> 1
    return saturate(total >> (TED_BASE_SHIFT + ted_shift), ERROR_BITS)


class LaneDatapath:
    """Per-symbol state of the detector after the interpolators (reset state: zeros)."""

    def __init__(self, order=3):
        self.order = order
        self.coef = farrow_coefficients(order)
        self.history = np.zeros((2, 8), dtype=complex)
        self.total = 0

    def push(self, pol, sample):
        self.history[pol] = np.concatenate(([sample], self.history[pol][:7]))

    def symbol(self, window, mu, basepoint, make=True):
        out = lane_symbol(window, mu, basepoint, self.order, self.coef)
        if make:
            for pol in range(2):
                self.push(pol, complex(out[2 * pol][0], out[2 * pol][1]))
            self.total += ted_product(self.history)
            for pol in range(2):
                self.push(pol, complex(out[2 * pol + 1][0], out[2 * pol + 1][1]))
        return out

    def dump(self, ted_shift=0):
        value = ted_error(self.total, ted_shift)
        self.total = 0
        return value


def raised_cosine(t, roll_off=ROLL_OFF):
    t = np.asarray(t, dtype=float)
    den = 1 - (2 * roll_off * t) ** 2
    edge = np.abs(den) < 1e-9
    value = np.sinc(t) * np.cos(np.pi * roll_off * t) / np.where(edge, 1, den)
    return np.where(edge, np.pi / 4 * np.sinc(1 / (2 * roll_off)), value)


def qpsk_samples(symbols, offset=0.0, seed=1, span=24, level=None):
    """QPSK with a raised-cosine pulse at 2 samples per symbol, full scale on both polarizations.

    Returns (4, 2 * symbols) integers on the rails X I, X Q, Y I, Y Q; symbol instants on even
    samples, moved later by offset samples. The amplitude puts the largest sample of the
    unshifted signal at FULL_SCALE, or else sets the symbol level to level.
    """
    rng = np.random.default_rng(seed)
    data = rng.choice([-1.0, 1.0], size=(4, symbols))
    n = np.arange(2 * symbols)

    def shape(delay):
        time = (n - delay) / 2.0
        wave = np.zeros((4, 2 * symbols))
        for lag in range(-span, span + 1):
            k = np.floor(time).astype(int) + lag
            valid = (k >= 0) & (k < symbols)
            wave[:, valid] += data[:, k[valid]] * raised_cosine(time[valid] - k[valid])
        return wave

    scale = FULL_SCALE / np.max(np.abs(shape(0.0)[:, 4 * span:-4 * span])) if level is None else level
    return np.clip(np.rint(scale * shape(offset)), -127, 127).astype(np.int64)


def run_lane(samples, delay, order=3, dumps=None):
    """Runs the datapath at a fixed phase d (samples) and returns the ted_error of each 64-symbol dump."""
    symbols = samples.shape[1] // 2 - WINDOW // 2
    lane = LaneDatapath(order)
    basepoint = int(np.floor(delay))
    mu = int(round((delay - basepoint) * (1 << MU_BITS)))
    if mu == 1 << MU_BITS:
        basepoint += 1
        mu = 0
    errors = []
    for k in range(symbols):
        lane.symbol(samples[:, 2 * k:2 * k + WINDOW], mu, basepoint)
        if (k + 1) % DUMP_SYMBOLS == 0:
            errors.append(lane.dump())
            if dumps is not None and len(errors) == dumps:
                break
    return np.array(errors[1:])


def ted_slope(order=3, symbols=64 * 40, offset=0.05, level=None):
    """Mean ted_error per sample of timing offset; positive when the lane samples late."""
    samples = qpsk_samples(symbols, level=level)
    late = run_lane(samples, offset, order).mean()
    early = run_lane(samples, -offset, order).mean()
    return (late - early) / (2 * offset)


def s_curve(delays, order=3, symbols=64 * 20):
    samples = qpsk_samples(symbols)
    return np.array([run_lane(samples, d, order).mean() for d in delays])


if __name__ == "__main__":
    for order in ORDERS:
        print("order", order, "coefficients", farrow_coefficients(order).tolist())
    print("band-edge window", edge_taps().tolist())
    print("s-curve slope, ted_error per sample:", round(ted_slope(), 1))
    print("ted_error at +1/4 sample:", s_curve([0.25])[0])
