import random
from dataclasses import dataclass, field

STEPS = 512
TILES = 8
STATES = 8
BRANCHES = 16
METRIC_MODULUS = 1024
GAMMA_CLAMP = 95
LLR_MIN = -32
LLR_MAX = 31
WINDOW_MIN = 16
WINDOW_MAX = 24

# BRANCH CONSTANTS
BRANCH_BITS = [((j >> 3) & 1, (j >> 2) & 1, (j >> 1) & 1, j & 1) for j in range(BRANCHES)]
BRANCH_SYMBOLS = [tuple(1 - 2 * b for b in bits) for bits in BRANCH_BITS]
ENERGY_INDEX = [4 * (b1 ^ b0) + 2 * (b2 ^ b0) + (b3 ^ b0) for b0, b1, b2, b3 in BRANCH_BITS]


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, low=LLR_MIN, high=LLR_MAX):
    return max(low, min(high, value))


def wrapped_difference(a, b):
    return to_signed(a - b, 10)


def window_count(window):
    return -(-STEPS // window)


def window_bounds(window):
    return [(start, min(start + window, STEPS)) for start in range(0, STEPS, window)]


# TABLE
@dataclass(frozen=True)
class Table:
    taps: tuple
    energies: tuple

    def __post_init__(self):
        assert len(self.taps) == 4 and len(self.energies) == 8
        assert all(-256 <= h <= 255 for h in self.taps), self.taps
        assert all(0 <= e <= 8191 for e in self.energies), self.energies

    def pack(self):
        value = 0
        for i, h in enumerate(self.taps):
            value |= (h & 0x1FF) << (9 * i)
        for e, energy in enumerate(self.energies):
            value |= energy << (36 + 13 * e)
        return value

    @classmethod
    def unpack(cls, value):
        taps = tuple(to_signed(value >> (9 * i), 9) for i in range(4))
        energies = tuple((value >> (36 + 13 * e)) & 0x1FFF for e in range(8))
        return cls(taps, energies)

    def register_words(self, scale):
        """TABLE s words 0..4 as written over AHB, scale n in word 4 bits [14:12]."""
        assert 0 <= scale <= 7
        value = self.pack()
        words = [(value >> (32 * w)) & 0xFFFFFFFF for w in range(4)]
        words.append(((value >> 128) & 0xFFF) | (scale << 12))
        return words


# BRANCH METRICS
def branch_metrics(sample, apriori, table):
    assert -128 <= sample <= 127
    assert LLR_MIN <= apriori <= LLR_MAX
    products = [sample * h for h in table.taps]

    distances = []
    for j in range(BRANCHES):
        x0, x1, x2, x3 = BRANCH_SYMBOLS[j]
        correlation = x0 * products[0] + x1 * products[1] + x2 * products[2] + x3 * products[3]
        distance = (correlation >> 4) - table.energies[ENERGY_INDEX[j]]
        assert -(1 << 14) <= distance < (1 << 14)
        distances.append(distance)

    most = max(distances)
    term0 = max(apriori, 0)
    term1 = max(-apriori, 0)
    return [max(d - most + GAMMA_CLAMP, 0) + (term0 if j < 8 else term1)
            for j, d in enumerate(distances)]


# METRIC ARITHMETIC
class WrappedMetrics:
    def __init__(self, stats=None):
        self.stats = stats

    @staticmethod
    def add(metric, gamma):
        return (metric + gamma) % METRIC_MODULUS

    def pick(self, cand0, cand1):
        delta = wrapped_difference(cand1, cand0)
        assert -511 <= delta <= 511, f"compare difference {delta} outside -511..511"
        if self.stats is not None:
            self.stats.compare(delta)
        return cand1 if delta > 0 else cand0

    def relative(self, vector):
        return [wrapped_difference(v, vector[0]) for v in vector]

    @staticmethod
    def start(vector):
        return [v % METRIC_MODULUS for v in vector]


class WideMetrics(WrappedMetrics):
    """Unbounded metrics with the same tie rule, the reference for the 10-bit wrap."""

    @staticmethod
    def add(metric, gamma):
        return metric + gamma

    def pick(self, cand0, cand1):
        delta = cand1 - cand0
        if self.stats is not None:
            self.stats.compare(delta)
        return cand1 if delta > 0 else cand0

    def relative(self, vector):
        return [v - vector[0] for v in vector]

    @staticmethod
    def start(vector):
        return list(vector)


@dataclass
class MetricStats:
    largest_compare: int = 0
    largest_relative: int = 0
    largest_extrinsic: int = 0
    compares: int = 0

    def compare(self, delta):
        self.compares += 1
        self.largest_compare = max(self.largest_compare, abs(delta))

    def merge(self, other):
        self.largest_compare = max(self.largest_compare, other.largest_compare)
        self.largest_relative = max(self.largest_relative, other.largest_relative)
        self.largest_extrinsic = max(self.largest_extrinsic, other.largest_extrinsic)
        self.compares += other.compares


# ADD-COMPARE-SELECT
def forward_step(alpha, gammas, arith):
    nxt = []
    for state in range(STATES):
        j0 = 2 * state
        j1 = j0 + 1
        cand0 = arith.add(alpha[j0 % 8], gammas[j0])
        cand1 = arith.add(alpha[j1 % 8], gammas[j1])
        nxt.append(arith.pick(cand0, cand1))
    return nxt


def backward_step(beta_next, gammas, arith):
    out = []
    for state in range(STATES):
        cand0 = arith.add(beta_next[state >> 1], gammas[state])
        cand1 = arith.add(beta_next[(state >> 1) + 4], gammas[state + 8])
        out.append(arith.pick(cand0, cand1))
    return out


# EXTRINSIC
def scale_llr(extrinsic, scale):
    return saturate((extrinsic * scale + 4) >> 3)


def extrinsic_llr(alpha, gammas, beta_next, apriori, scale, arith):
    rel_alpha = arith.relative(alpha)
    rel_beta = arith.relative(beta_next)
    spread = max(max(abs(a) for a in rel_alpha), max(abs(b) for b in rel_beta))
    assert spread <= 381, f"relative metric {spread} outside -381..381"

    sums = [rel_alpha[j % 8] + gammas[j] + rel_beta[j >> 1] for j in range(BRANCHES)]
    extrinsic = max(sums[:8]) - max(sums[8:]) - apriori
    assert -1651 <= extrinsic <= 1651

    if arith.stats is not None:
        arith.stats.largest_relative = max(arith.stats.largest_relative, spread)
        arith.stats.largest_extrinsic = max(arith.stats.largest_extrinsic, abs(extrinsic))
    return scale_llr(extrinsic, scale)


# SUBBLOCK
@dataclass
class SubblockResult:
    llrs: list             # 512 extrinsic LLRs in step order
    alpha_final: list      # alpha after step 511 (fbd_out)
    betas: list            # beta at the first step of each window (bnd_out), window order
    alphas: list = field(default=None, repr=False)


def zero_metrics():
    return [0] * STATES


def run_subblock(samples, apriori, table, scale, window, alpha_start=None, beta_starts=None,
                 wide=False, stats=None, keep_alphas=False):
    """One pass of one tile.

    apriori is None in pass 1 (La = 0). beta_starts holds the backward start
    metrics of windows 0..N-1, or None for all zeros.
    """
    assert len(samples) == STEPS
    assert WINDOW_MIN <= window <= WINDOW_MAX
    assert 0 <= scale <= 7
    if apriori is None:
        apriori = [0] * STEPS
    assert len(apriori) == STEPS
    windows = window_bounds(window)
    if beta_starts is None:
        beta_starts = [zero_metrics() for _ in windows]
    assert len(beta_starts) == len(windows)

    arith = (WideMetrics if wide else WrappedMetrics)(stats)
    gammas = [branch_metrics(samples[k], apriori[k], table) for k in range(STEPS)]

    # forward, no restart between windows
    alphas = [arith.start(alpha_start if alpha_start is not None else zero_metrics())]
    for k in range(STEPS):
        alphas.append(forward_step(alphas[k], gammas[k], arith))

    # backward and extrinsic per window
    llrs = [None] * STEPS
    betas = []
    for (first, end), start in zip(windows, beta_starts):
        beta = arith.start(start)
        for k in range(end - 1, first - 1, -1):
            llrs[k] = extrinsic_llr(alphas[k], gammas[k], beta, apriori[k], scale, arith)
            beta = backward_step(beta, gammas[k], arith)
        betas.append(beta)

    return SubblockResult(llrs, alphas[STEPS], betas, alphas if keep_alphas else None)


# FRAME
@dataclass
class TilePass:
    alpha_start: list
    beta_starts: list
    apriori: list
    result: SubblockResult


def run_frame(samples, table, scale, window, apriori2, apriori3, wide=False, stats=None):
    """Three passes of one frame.

    samples[t][k], apriori2[t][k] and apriori3[t][k] are indexed by subblock
    and step. Returns passes[p][t] as TilePass for passes 1..3 (index 0..2).
    """
    assert len(samples) == TILES
    count = window_count(window)
    passes = []
    previous = None
    for pass_index, apriori in enumerate([None, apriori2, apriori3]):
        tiles = []
        for t in range(TILES):
            if previous is None:
                alpha_start = zero_metrics()
                beta_starts = [zero_metrics() for _ in range(count)]
            else:
                alpha_start = zero_metrics() if t == 0 else previous[t - 1].result.alpha_final
                own = previous[t].result.betas
                beta_starts = [own[j + 1] for j in range(count - 1)]
                beta_starts.append(zero_metrics() if t == TILES - 1
                                   else previous[t + 1].result.betas[0])
            tile_apriori = None if apriori is None else apriori[t]
            result = run_subblock(samples[t], tile_apriori, table, scale, window,
                                  alpha_start, beta_starts, wide=wide, stats=stats)
            tiles.append(TilePass(alpha_start, beta_starts, tile_apriori, result))
        passes.append(tiles)
        previous = tiles
    return passes


def frame_llrs(passes):
    return [[tile.result.llrs for tile in tiles] for tiles in passes]


def check_wide_agreement(samples, table, scale, window, apriori2, apriori3):
    """Run the wrapped and the wide model and raise if any LLR or metric differs."""
    wrapped_stats = MetricStats()
    wide_stats = MetricStats()
    wrapped = run_frame(samples, table, scale, window, apriori2, apriori3, stats=wrapped_stats)
    wide = run_frame(samples, table, scale, window, apriori2, apriori3, wide=True,
                     stats=wide_stats)

    for p in range(3):
        for t in range(TILES):
            a = wrapped[p][t].result
            b = wide[p][t].result
            if a.llrs != b.llrs:
                k = next(i for i in range(STEPS) if a.llrs[i] != b.llrs[i])
                raise AssertionError(f"pass {p + 1} tile {t} step {k}: wrapped {a.llrs[k]}"
                                     f" wide {b.llrs[k]}")
            if a.alpha_final != [v % METRIC_MODULUS for v in b.alpha_final]:
                raise AssertionError(f"pass {p + 1} tile {t}: final alpha differs")
            for j, (x, y) in enumerate(zip(a.betas, b.betas)):
                if x != [v % METRIC_MODULUS for v in y]:
                    raise AssertionError(f"pass {p + 1} tile {t} window {j}: beta differs")
    return wrapped, wrapped_stats, wide_stats


# METRIC VECTORS
def pack_metrics(vector):
    value = 0
    for s, metric in enumerate(vector):
        value |= (metric % METRIC_MODULUS) << (10 * s)
    return value


def unpack_metrics(value):
    return [(value >> (10 * s)) & 0x3FF for s in range(STATES)]


# BEATS
def pack_beat(values, width):
    mask = (1 << width) - 1
    word = 0
    for t, v in enumerate(values):
        word |= (v & mask) << (width * t)
    return word


def unpack_beat(word, width, count=TILES):
    return [to_signed(word >> (width * t), width) for t in range(count)]


def beats(per_tile, width):
    return [pack_beat([per_tile[t][k] for t in range(TILES)], width) for k in range(STEPS)]


# CHANNEL AND TABLE
def channel_outputs(taps):
    """Noiseless output for each energy index e, with b(k) = 0."""
    outputs = []
    for e in range(8):
        signs = (1, 1 - 2 * ((e >> 2) & 1), 1 - 2 * ((e >> 1) & 1), 1 - 2 * (e & 1))
        outputs.append(sum(s * g for s, g in zip(signs, taps)))
    return outputs


def make_table(taps, sigma, gain, llr_unit=4.0):
    """Table for channel taps g0..g3 (floats) and noise sigma, both in symbol units.

    Samples are r = gain (y + noise). The branch metric approximates llr_unit
    times (2 r y' - y'^2) / (2 sigma'^2) with y' = gain y and sigma' = gain sigma,
    so h(i) = 16 llr_unit g(i) / (gain sigma^2) and
    E(e) = llr_unit y(e)^2 / (2 sigma^2). LLR units are 1/llr_unit nats. When a
    tap or an energy would overflow, llr_unit is lowered so that it fits.
    """
    outputs = channel_outputs(taps)
    tap_scale = 16.0 / (gain * sigma * sigma)
    energy_scale = 1.0 / (2.0 * sigma * sigma)
    unit = llr_unit
    unit = min(unit, 255.0 / (tap_scale * max(abs(g) for g in taps)))
    unit = min(unit, 8191.0 / (energy_scale * max(y * y for y in outputs)))
    hs = tuple(max(-256, min(255, round(unit * tap_scale * g))) for g in taps)
    es = tuple(min(8191, round(unit * energy_scale * y * y)) for y in outputs)
    return Table(hs, es)


def random_bits(seed, count=TILES * STEPS):
    rng = random.Random(seed)
    return [rng.getrandbits(1) for _ in range(count)]


def transmit(bits, taps, sigma, gain, seed):
    """Channel samples r for one frame, symbols before the frame are +1."""
    rng = random.Random(seed)
    symbols = [1] * 3 + [1 - 2 * b for b in bits]
    samples = []
    for n in range(len(bits)):
        y = sum(taps[i] * symbols[n + 3 - i] for i in range(4))
        noise = rng.gauss(0.0, sigma) if sigma > 0 else 0.0
        samples.append(max(-128, min(127, round(gain * (y + noise)))))
    return samples


def split_subblocks(values):
    assert len(values) == TILES * STEPS
    return [values[STEPS * t:STEPS * (t + 1)] for t in range(TILES)]


# DECODER STAND-IN
def decoder_standin(bits, pass_number, seed, mean=12.0, spread=10.0, error_rate=0.08,
                    saturate_rate=0.05):
    """A priori LLRs that favour the transmitted bits, deterministic from seed.

    A fraction error_rate has the wrong sign and a fraction saturate_rate is
    forced to -32 or 31, so the whole 6-bit range is used.
    """
    rng = random.Random(seed * 4 + pass_number)
    llrs = []
    for b in bits:
        favour = 1 if b == 0 else -1
        if rng.random() < error_rate:
            favour = -favour
        if rng.random() < saturate_rate:
            value = LLR_MAX if favour > 0 else LLR_MIN
        else:
            value = favour * round(abs(rng.gauss(mean, spread)))
        llrs.append(saturate(value))
    return split_subblocks(llrs)
