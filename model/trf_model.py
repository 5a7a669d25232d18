import math
import random

ONE = 16384
PASSES = 4
MAX_HITS = 8
GEOMETRY_WORDS = 512
WEIGHT_WORDS = 256
STEPS = 64
PIVOT_MIN = 256

MASK40 = (1 << 40) - 1
MASK64 = (1 << 64) - 1
MASK128 = (1 << 128) - 1

# A upper triangle in port order
A_TERMS = ((0, 0), (0, 1), (0, 2), (0, 3), (1, 1), (1, 2), (1, 3), (2, 2), (2, 3), (3, 3))


# INTEGER HELPERS

def sat(x, width):
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    return max(low, min(high, x))


def bitlen(x):
    return x.bit_length()


def to_unsigned(x, width):
    return x & ((1 << width) - 1)


def to_signed(x, width):
    x &= (1 << width) - 1
    if x >> (width - 1):
        x -= 1 << width
    return x


def wrap40(x):
    return to_signed(x, 40)


def field(word, high, low):
    return (word >> low) & ((1 << (high - low + 1)) - 1)


def bits_mask(high, low):
    return ((1 << (high - low + 1)) - 1) << low


# RESIDUAL

def row_phi(r, q):
    return [ONE, r, q, 0]


def row_z(r):
    return [0, 0, ONE, r]


def residual(m, h, s, p):
    """One measurement: returns (res, u, g[4], k)."""
    pred = (h[0] * p[0] + h[1] * p[1] + h[2] * p[2] + h[3] * p[3]) >> 22
    res = sat(m - pred, 18)
    u = sat((res * s) >> 2, 18)
    g = [sat((h[i] * s) >> 10, 18) for i in range(4)]
    k = step_of(abs(u))
    return res, u, g, k


def step_of(a):
    """Weight step of a normalized residual of magnitude a = |u| (0 to 2^17,
    1/64 sigma a unit): 1/8 sigma below 2 sigma, 1/4 sigma below 4, 1/2
    sigma below 8, then four steps an octave up to 2^17 (2048 sigma)."""
    if a < 128:
        return a >> 3
    if a < 256:
        return 16 + ((a - 128) >> 4)
    if a < 512:
        return 24 + ((a - 256) >> 5)
    e = bitlen(a) - 1
    return min(32 + 4 * (e - 9) + ((a >> (e - 2)) & 3), STEPS - 1)


def step_bounds(k):
    """The magnitudes of step k: (low, high), low <= a < high; the last step
    also holds a = high = 2^17."""
    if k < 16:
        return 8 * k, 8 * k + 8
    if k < 24:
        return 128 + 16 * (k - 16), 144 + 16 * (k - 16)
    if k < 32:
        return 256 + 32 * (k - 24), 288 + 32 * (k - 24)
    e = 9 + (k - 32) // 4
    quarter = (k - 32) % 4
    return (4 + quarter) << (e - 2), (5 + quarter) << (e - 2)


def step_centre(k):
    """The centre of step k in sigma."""
    low, high = step_bounds(k)
    return (low + high) / 128.0


def measurements(hits):
    """Each hit (m_phi, m_z, r, q, s_phi, s_z) gives its r-phi then its z measurement."""
    rows = []
    for m_phi, m_z, r, q, s_phi, s_z in hits:
        rows.append((m_phi, row_phi(r, q), s_phi))
        rows.append((m_z, row_z(r), s_z))
    return rows


# ACCUMULATION

class Sums:
    """The sixteen 40-bit accumulators of one pass."""

    def __init__(self):
        self.A = [0] * 10
        self.b = [0] * 4
        self.chi2 = 0
        self.wsum = 0

    def add(self, w, g, u):
        wg = [sat((w * g[i]) >> 15, 18) for i in range(4)]
        wu = sat((w * u) >> 15, 18)
        for index, (i, j) in enumerate(A_TERMS):
            self.A[index] = wrap40(self.A[index] + wg[i] * g[j])
        for i in range(4):
            self.b[i] = wrap40(self.b[i] + wg[i] * u)
        self.chi2 = wrap40(self.chi2 + wu * u)
        self.wsum = wrap40(self.wsum + w)


def accumulate(rows, p, weight_of_step):
    """One pass over the measurements. weight_of_step(k) gives the weight.

    Returns the sums and the list of steps k read, in order.
    """
    sums = Sums()
    steps = []
    for m, h, s in rows:
        _, u, g, k = residual(m, h, s, p)
        steps.append(k)
        sums.add(weight_of_step(k), g, u)
    return sums, steps


# SOLVE

def normalize(A, b):
    """Returns (a, c, n): the upper triangle as {(i, j): value} and b, both
    shifted by n and saturated to 24 bits."""
    upper = {}
    for index, (i, j) in enumerate(A_TERMS):
        upper[i, j] = A[index]
    dmax = max(upper[i, i] for i in range(4))
    n = max(0, bitlen(dmax) - 22) if dmax > 0 else 0
    a = {key: sat(value >> n, 24) for key, value in upper.items()}
    c = [sat(value >> n, 24) for value in b]
    return a, c, n


def factor(a, minimum=PIVOT_MIN):
    """LDL^T of the normalized matrix. Returns (E, L, R, e, failed), where
    failed is the index of the first pivot below minimum (PIVOT_MIN unless
    given), or None."""
    E = {}
    L = {}
    R = [0] * 4
    e = [0] * 4
    for j in range(4):
        for i in range(j, 4):
            acc = a[j, i]
            for k in range(j):
                acc -= (L[i, k] * E[j, k]) >> 16
            E[i, j] = sat(acc, 24)
        pivot = E[j, j]
        if pivot < minimum:
            return E, L, R, e, j
        e[j] = bitlen(pivot) - 1
        R[j] = (1 << 44) // (pivot << (22 - e[j]))
        for i in range(j + 1, 4):
            L[i, j] = sat((E[i, j] * R[j]) >> (6 + e[j]), 24)
    return E, L, R, e, None


def substitute(c, L, R, e):
    """The step x from the normalized right-hand side."""
    y = [0] * 4
    for i in range(4):
        acc = c[i]
        for k in range(i):
            acc -= (L[i, k] * y[k]) >> 16
        y[i] = sat(acc, 24)
    z = [sat((y[i] * R[i]) >> (8 + e[i]), 24) for i in range(4)]
    x = [0] * 4
    x[3] = z[3]
    for i in (2, 1, 0):
        acc = z[i]
        for k in range(i + 1, 4):
            acc -= (L[k, i] * x[k]) >> 16
        x[i] = sat(acc, 24)
    return x


def solve(A, b, p):
    """Solve of one pass.

    A is the upper triangle as 10 signed 40-bit terms in A_TERMS order, b four
    signed 40-bit terms, p the four 24-bit parameters. Returns (new p, singular).
    """
    a, c, _ = normalize(A, b)
    _, L, R, e, failed = factor(a)
    if failed is not None:
        return list(p), True
    x = substitute(c, L, R, e)
    return [sat(p[i] + x[i], 24) for i in range(4)], False


# FIT

def chi2_out(chi2):
    if chi2 < 0:
        return 0
    return min(chi2 >> 8, (1 << 24) - 1)


def wsum_out(wsum):
    return min(wsum >> 5, 65535)


def fit(hdr_p, hits, weights, weight_written=None):
    """Four passes on one candidate.

    hdr_p: four signed 16-bit first-fit parameters. hits: list of
    (m_phi, m_z, r, q, s_phi, s_z). weights: 256 table words (bits 15:0 used).
    weight_written, when given, is a list of flags; the result then tells
    whether an unwritten entry was read.
    """
    p = [value << 8 for value in hdr_p]
    rows = measurements(hits)
    singular = False
    unwritten_read = False
    history = []
    sums = Sums()
    for t in range(PASSES):
        def weight_of_step(k, t=t):
            return weights[(t << 6) | k] & 0xFFFF
        sums, steps = accumulate(rows, p, weight_of_step)
        if weight_written is not None:
            for k in steps:
                if not weight_written[(t << 6) | k]:
                    unwritten_read = True
        p, pass_singular = solve(sums.A, sums.b, p)
        singular = singular or pass_singular
        history.append({"sums": sums, "steps": steps, "p": list(p), "singular": pass_singular})
    return {
        "p": p,
        "p_out": [sat((value + 128) >> 8, 16) for value in p],
        "chi2": sums.chi2,
        "wsum": sums.wsum,
        "chi2_out": chi2_out(sums.chi2),
        "wsum_out": wsum_out(sums.wsum),
        "singular": singular,
        "unwritten_read": unwritten_read,
        "passes": history,
    }


# TABLE BUILDERS

def tukey(u, constant):
    if u >= constant:
        return 0.0
    return (1.0 - (u / constant) ** 2) ** 2


def huber(u, constant):
    if u <= constant:
        return 1.0
    return constant / u


def q15(weight):
    return max(0, min(65535, int(math.floor(weight * 32768 + 0.5))))


def weight_table(kind, constants):
    """256 weights, one pass after the other. A constant of None gives plain
    least squares (32767) in that pass. kind is "tukey" or "huber"."""
    shape = {"tukey": tukey, "huber": huber}[kind]
    table = []
    for constant in constants:
        for k in range(STEPS):
            if constant is None:
                table.append(32767)
            else:
                table.append(q15(shape(step_centre(k), constant)))
    return table


STANDARD_TUKEY = (None, 8.0, 6.0, 4.685)
STANDARD_HUBER = (None, 2.5, 1.8, 1.345)

LAYERS = 8
MODULES_PER_LAYER = 16


def layer_radius(layer):
    return 2000 + 1800 * layer


def geometry_table(modules=range(128), seed=7):
    """Module terms as {module: (r, q, s_phi, s_z)}.

    Modules are 8 layers of 16. Even layers are axial (q = 0), odd layers
    have a stereo term, and resolutions vary a little per module.
    """
    generator = random.Random(seed)
    table = {}
    for module in modules:
        layer = (module // MODULES_PER_LAYER) % LAYERS
        r = layer_radius(layer) + generator.randint(-40, 40)
        q = 0 if layer % 2 == 0 else generator.choice((-1, 1)) * generator.randint(1500, 3000)
        s_phi = generator.randint(224, 288)
        s_z = generator.randint(96, 160)
        table[module] = (r, q, s_phi, s_z)
    return table


# PACKET ENCODING

def geometry_word(r, q, s_phi, s_z):
    return (to_unsigned(r, 16) | to_unsigned(q, 16) << 16
            | to_unsigned(s_phi, 16) << 32 | to_unsigned(s_z, 16) << 48)


def config_packet(target, start, data, packet_id, junk=0):
    """target 0 geometry, 1 weight. data: 64-bit words. junk is ORed into
    the header's ignored bits."""
    header = (1 << 63) | (target & 1) << 56 | (start & 0x1FF) << 16 | (packet_id & 0xFFFF)
    header |= junk & ~(bits_mask(63, 63) | bits_mask(56, 56) | bits_mask(24, 16) | bits_mask(15, 0)) & MASK64
    words = [header] + [value & MASK64 for value in data]
    return [(word, int(index == len(words) - 1)) for index, word in enumerate(words)]


def geometry_packet(geometry, start, count, packet_id):
    data = [geometry_word(*geometry[(start + i) % GEOMETRY_WORDS]) for i in range(count)]
    return config_packet(0, start, data, packet_id)


def weight_packet(table, start, count, packet_id, junk=None):
    """junk, a random.Random, fills the unused bits 63:16 of each data word."""
    data = []
    for i in range(count):
        word = table[(start + i) % WEIGHT_WORDS] & 0xFFFF
        if junk is not None:
            word |= junk.getrandbits(48) << 16
        data.append(word)
    return config_packet(1, start, data, packet_id)


def candidate_header(cid, count, flags=0, junk=0):
    word = (to_unsigned(count, 4) << 52) | (flags & 0xF) << 48 | (cid & 0xFFFF)
    listed = bits_mask(63, 63) | bits_mask(55, 52) | bits_mask(51, 48) | bits_mask(15, 0)
    return word | (junk & ~listed & MASK64)


def params_word(hdr_p):
    return sum(to_unsigned(value, 16) << (16 * i) for i, value in enumerate(hdr_p))


def hit_word(module, m_phi, m_z, junk=0):
    word = (module & 0x1FF) | to_unsigned(m_phi, 16) << 16 | to_unsigned(m_z, 16) << 32
    listed = bits_mask(8, 0) | bits_mask(47, 16)
    return word | (junk & ~listed & MASK64)


def candidate_packet(cid, hdr_p, hits, count=None, flags=0, last_on_header=False, junk=None):
    """hits: list of (module, m_phi, m_z). count defaults to len(hits).
    last_on_header ends the packet on word 0. junk, a random.Random, fills
    ignored bits."""
    if count is None:
        count = len(hits)
    header = candidate_header(cid, count, flags, junk.getrandbits(64) if junk else 0)
    if last_on_header:
        return [(header, 1)]
    words = [header, params_word(hdr_p)]
    for module, m_phi, m_z in hits:
        words.append(hit_word(module, m_phi, m_z, junk.getrandbits(64) if junk else 0))
    return [(word, int(index == len(words) - 1)) for index, word in enumerate(words)]


def split_packets(words):
    """Cut a word stream at cand_last. A trailing unfinished packet is dropped."""
    packets = []
    current = []
    for word, last in words:
        current.append((word, last))
        if last:
            packets.append(current)
            current = []
    return packets


# RESULT WORDS

def result_word(hdr_id, flags, framing, above, p_out, chi2, wsum, singular):
    value = 0
    for i in range(4):
        value |= to_unsigned(p_out[i], 16) << (16 * i)
    value |= (hdr_id & 0xFFFF) << 64
    value |= (chi2 & 0xFFFFFF) << 80
    value |= (wsum & 0xFFFF) << 104
    value |= (flags & 0xF) << 120
    value |= int(framing) << 124
    value |= int(above) << 125
    value |= int(singular) << 126
    return value


UNCONFIGURED_MASK = MASK128 & ~(bits_mask(63, 0) | bits_mask(119, 80) | bits_mask(126, 126))


def decode_result(value):
    return {
        "p": [to_signed(field(value, 16 * i + 15, 16 * i), 16) for i in range(4)],
        "id": field(value, 79, 64),
        "chi2": field(value, 103, 80),
        "wsum": field(value, 119, 104),
        "flags": field(value, 123, 120),
        "framing": field(value, 124, 124),
        "above": field(value, 125, 125),
        "singular": field(value, 126, 126),
        "echo": field(value, 127, 127),
    }


def decode_echo(value):
    return {
        "start": field(value, 8, 0),
        "target": field(value, 16, 16),
        "count": field(value, 41, 32),
        "id": field(value, 79, 64),
        "echo": field(value, 127, 127),
    }


# TOP

class TrfModel:
    """trf_top at packet level. Tables survive reset() but for the one that an
    open configuration packet loads; nothing else is kept between packets."""

    def __init__(self):
        self.geometry = [0] * GEOMETRY_WORDS      # 64 bits, bank 1 above bank 0
        self.geometry_written = [False] * GEOMETRY_WORDS
        self.weights = [0] * WEIGHT_WORDS
        self.weight_written = [False] * WEIGHT_WORDS

    def reset(self, open_packets=()):
        """A reset. open_packets holds each configuration packet whose window
        was open, from its header taken until three cycles after its echo is
        taken, as the words of it that were taken. The table that such a
        packet loads is then unwritten as a whole. Other packets are ignored."""
        for words in open_packets:
            if not words or not field(words[0][0], 63, 63):
                continue
            if field(words[0][0], 56, 56):
                self.weight_written = [False] * WEIGHT_WORDS
            else:
                self.geometry_written = [False] * GEOMETRY_WORDS

    def packet(self, words):
        if field(words[0][0], 63, 63):
            return self.configure(words)
        return self.candidate(words)

    def run(self, packets):
        outputs = []
        for words in packets:
            outputs.append(self.packet(words))
        return outputs

    def run_words(self, words):
        return self.run(split_packets(words))

    def configure(self, words):
        header = words[0][0]
        target = field(header, 56, 56)
        packet_id = field(header, 15, 0)
        data = [word for word, _ in words[1:]]
        if target == 0:
            start = field(header, 24, 16)
            for index, word in enumerate(data):
                address = (start + index) % GEOMETRY_WORDS
                self.geometry[address] = word
                self.geometry_written[address] = True
        else:
            start = field(header, 23, 16)
            for index, word in enumerate(data):
                address = (start + index) % WEIGHT_WORDS
                self.weights[address] = word & 0xFFFFFFFF
                self.weight_written[address] = True
        value = (1 << 127) | (packet_id << 64) | (min(len(data), 1023) << 32) | (target << 16) | start
        return value, MASK128

    def candidate(self, words):
        header = words[0][0]
        count = field(header, 55, 52)
        flags = field(header, 51, 48)
        cid = field(header, 15, 0)
        hdr_p = [0, 0, 0, 0]
        if len(words) > 1:
            hdr_p = [to_signed(field(words[1][0], 16 * i + 15, 16 * i), 16) for i in range(4)]
        hit_words = [word for word, _ in words[2:]]
        framing = len(hit_words) != count
        above = count > MAX_HITS
        stored = hit_words[:min(count, MAX_HITS)]

        hits = []
        geometry_known = True
        for word in stored:
            module = field(word, 8, 0)
            m_phi = to_signed(field(word, 31, 16), 16)
            m_z = to_signed(field(word, 47, 32), 16)
            terms = self.geometry[module]
            geometry_known = geometry_known and self.geometry_written[module]
            r = field(terms, 15, 0)
            q = to_signed(field(terms, 31, 16), 16)
            s_phi = field(terms, 47, 32)
            s_z = field(terms, 63, 48)
            hits.append((m_phi, m_z, r, q, s_phi, s_z))

        result = fit(hdr_p, hits, self.weights, self.weight_written)
        value = result_word(cid, flags, framing, above, result["p_out"],
                            result["chi2_out"], result["wsum_out"], result["singular"])
        mask = MASK128
        if not geometry_known or result["unwritten_read"]:
            mask = UNCONFIGURED_MASK
            value &= mask
        return value, mask


# SYNTHETIC TRACKS

def track_hits(generator, truth, modules, geometry, phi_sigma=1.0, z_sigma=2.0,
               outliers=(), outlier_size=40):
    """Hits (module, m_phi, m_z) of a track on the given modules, in header
    units. Hits whose index is in outliers get outlier_size added to m_phi."""
    hits = []
    for index, module in enumerate(modules):
        r, q, _, _ = geometry[module]
        phi = truth[0] + (r * truth[1] + q * truth[2]) / ONE + generator.gauss(0, phi_sigma)
        z = truth[2] + r * truth[3] / ONE + generator.gauss(0, z_sigma)
        if index in outliers:
            phi += outlier_size
        hits.append((module, sat(int(round(phi)), 16), sat(int(round(z)), 16)))
    return hits


def layer_modules(generator, count):
    """One module on each of the first count layers."""
    return [layer * MODULES_PER_LAYER + generator.randrange(MODULES_PER_LAYER) for layer in range(count)]


def random_truth(generator, limit=2000):
    return [generator.randint(-limit, limit) for _ in range(4)]


def first_fit(generator, truth, spread=30):
    return [sat(value + generator.randint(-spread, spread), 16) for value in truth]


def expand_hits(hits, geometry):
    """(module, m_phi, m_z) to the fit's (m_phi, m_z, r, q, s_phi, s_z)."""
    return [(m_phi, m_z) + tuple(geometry[module]) for module, m_phi, m_z in hits]
