# ----------------------------------------------------------------------------
# wcp_model.py  Bit-exact reference model of Noctule-WCP
# ----------------------------------------------------------------------------

import math

USERS = 4
GROUPS = 16
BEAMS = 4
AGES = 5
SLOTS = 6
DIM = AGES * BEAMS
OLD = DIM - BEAMS

K_RESET = 4
LOAD_RESET = 0x100

BLOCKS = [(a, b) for a in range(AGES) for b in range(a, AGES)]


# ----------------------------------------------------------------------------
# Rounding and saturation
# ----------------------------------------------------------------------------

def rsh(x, s):
    if s <= 0:
        return x
    return (x + (1 << (s - 1))) >> s


def sat(x, n):
    top = (1 << (n - 1)) - 1
    return max(-top - 1, min(top, x))


def rnd_sat(x, s, n):
    return sat(rsh(x, s), n)


def bitlen(x):
    return abs(x).bit_length()


def cmul_conj(a, b):
    return (a[0] * b[0] + a[1] * b[1], a[1] * b[0] - a[0] * b[1])


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def conj(a):
    return (a[0], -a[1])


# ----------------------------------------------------------------------------
# Beat packing
# ----------------------------------------------------------------------------

def pack_beams(beams):
    word = 0
    for b, (i, q) in enumerate(beams):
        word |= (i & 0xFFFF) << (32 * b)
        word |= (q & 0xFFFF) << (32 * b + 16)
    return word


def to_signed(v, n):
    v &= (1 << n) - 1
    return v - (1 << n) if v >> (n - 1) else v


def unpack_beams(word):
    return [(to_signed(word >> (32 * b), 16), to_signed(word >> (32 * b + 16), 16))
            for b in range(BEAMS)]


# ----------------------------------------------------------------------------
# Covariance update
# ----------------------------------------------------------------------------

def cov_update(r_old, cov_valid, z, k):
    """r_old: dict (p, q) -> (re, im) for the stored upper blocks.
    z[g][age] is a list of 4 (I, Q), already zero for ages beyond the depth."""
    r_new = {}
    for a, b in BLOCKS:
        for i in range(BEAMS):
            for j in range(BEAMS):
                acc_re = 0
                acc_im = 0
                for g in range(GROUPS):
                    p = cmul_conj(z[g][a][i], z[g][b][j])
                    acc_re += p[0]
                    acc_im += p[1]
                key = (4 * a + i, 4 * b + j)
                old = r_old[key] if cov_valid else (0, 0)
                s = (sat(rsh(acc_re, 4), 32), sat(rsh(acc_im, 4), 32))
                r_new[key] = (sat(old[0] + rsh(s[0] - old[0], k), 32),
                              sat(old[1] + rsh(s[1] - old[1], k), 32))
    return r_new


# ----------------------------------------------------------------------------
# Reciprocal square root: 64-entry table and one Newton step
# ----------------------------------------------------------------------------

def _isqrt_round_recip(num, den):
    """floor(2^17 / sqrt(num / den) + 0.5) with integers only."""
    # y = 2^17 * sqrt(den / num); find floor(y + 1/2) = floor((2y + 1) / 2)
    # 2y = sqrt(4 * 2^34 * den / num); use isqrt on a scaled integer.
    scale = 1 << 40
    two_y_scaled = math.isqrt((4 << 34) * den * scale * scale // num)
    return (two_y_scaled + scale) // (2 * scale)


def rsqrt_table():
    table = []
    for idx in range(64):
        if idx < 32:
            num, den = 64 + 2 * idx + 1, 64
        else:
            num, den = 64 + 2 * (idx - 32) + 1, 32
        table.append(_isqrt_round_recip(num, den))
    return table


RSQRT_TABLE = rsqrt_table()


def rsqrt(d):
    """d > 0, scale 2^32. Returns (m, er): 1/sqrt(d / 2^32) ~= m / 2^16 * 2^er."""
    assert d > 0
    p = d.bit_length() - 1
    q = p >> 1
    if 2 * q >= 16:
        f = d >> (2 * q - 16)
    else:
        f = d << (16 - 2 * q)
    if f >> 17:
        idx = 32 | ((f >> 12) & 0x1F)
    else:
        idx = (f >> 11) & 0x1F
    g0 = RSQRT_TABLE[idx]
    sq = (g0 * g0 + (1 << 15)) >> 16
    pr = (f * sq + (1 << 15)) >> 16
    tt = 12 * (1 << 16) - pr
    g1 = (g0 * tt + (1 << 18)) >> 19
    m = min(g1, (1 << 17) - 1)
    return m, 15 - q


# ----------------------------------------------------------------------------
# Solver
# ----------------------------------------------------------------------------

def block_exponent(r):
    mag = 0
    for re, im in r.values():
        mag = max(mag, abs(re), abs(im))
    return max(-16, min(16, bitlen(mag) - 16))


def normalize(r, load):
    e = block_exponent(r)

    def norm(x):
        if e > 0:
            return rnd_sat(x, e, 18)
        return sat(x << (-e), 18)

    a = {}
    for u in range(OLD):
        for v in range(u, OLD):
            re, im = r[(4 + u, 4 + v)]
            if u == v:
                a[(u, u)] = (norm(re) + load, 0)
            else:
                a[(u, v)] = (norm(re), norm(im))
    b = {}
    for u in range(OLD):
        for c in range(BEAMS):
            re, im = r[(c, 4 + u)]
            b[(u, c)] = conj((norm(re), norm(im)))
    return a, b, e


def scale_by_r(acc, m, er):
    """(t, L) = two narrowings of acc * r, re and im separately."""
    out = []
    clipped = False
    for x in acc:
        t = rsh(x, 16 - er)
        ts = sat(t, 18)
        y = rsh(ts * m, 16)
        ys = sat(y, 18)
        clipped |= (ts != t) or (ys != y)
        out.append(ys)
    return (out[0], out[1]), clipped


def cholesky(a):
    """a[(u, v)] for u <= v. Returns L[(i, j)] for i > j, m[j], er[j], clamped."""
    n = OLD
    lo = {}
    ms = [0] * n
    ers = [0] * n
    clamped = False
    for j in range(n):
        acc = a[(j, j)][0] << 16
        for k in range(j):
            l = lo[(j, k)]
            acc -= l[0] * l[0] + l[1] * l[1]
        if acc <= 0:
            acc = 1
            clamped = True
        ms[j], ers[j] = rsqrt(acc)
        for i in range(j + 1, n):
            aij = conj(a[(j, i)])
            acc_re = aij[0] << 16
            acc_im = aij[1] << 16
            for k in range(j):
                p = cmul_conj(lo[(i, k)], lo[(j, k)])
                acc_re -= p[0]
                acc_im -= p[1]
            lo[(i, j)], _ = scale_by_r((acc_re, acc_im), ms[j], ers[j])
    return lo, ms, ers, clamped


def forward(lo, ms, ers, b):
    y = {}
    for c in range(BEAMS):
        for i in range(OLD):
            acc_re = b[(i, c)][0] << 16
            acc_im = b[(i, c)][1] << 16
            for k in range(i):
                p = cmul(lo[(i, k)], y[(k, c)])
                acc_re -= p[0]
                acc_im -= p[1]
            y[(i, c)], _ = scale_by_r((acc_re, acc_im), ms[i], ers[i])
    return y


def working_exponent(load):
    if load < 1:
        return 9
    return 9 - ((load.bit_length() - 1) >> 1)


def backward(lo, ms, ers, y, ew):
    w = {}
    saturated = False
    for c in range(BEAMS):
        for i in reversed(range(OLD)):
            acc_re = y[(i, c)][0] << (16 - ew)
            acc_im = y[(i, c)][1] << (16 - ew)
            for k in range(i + 1, OLD):
                p = cmul_conj(w[(k, c)], lo[(k, i)])
                acc_re -= p[0]
                acc_im -= p[1]
            w[(i, c)], clipped = scale_by_r((acc_re, acc_im), ms[i], ers[i])
            saturated |= clipped
    return w, saturated


def quantize(w, ew):
    mag = 0
    for re, im in w.values():
        mag = max(mag, abs(re), abs(im))
    sh = max(0, bitlen(mag) - 15)
    q = {key: (rnd_sat(re, sh, 16), rnd_sat(im, sh, 16)) for key, (re, im) in w.items()}
    return q, 16 - ew - sh


def solve(r, load):
    a, b, e = normalize(r, load)
    lo, ms, ers, clamped = cholesky(a)
    y = forward(lo, ms, ers, b)
    ew = working_exponent(load)
    w, saturated = backward(lo, ms, ers, y, ew)
    q, shift = quantize(w, ew)
    return {"q": q, "shift": shift, "exponent": e, "ew": ew,
            "pivot_clamped": clamped, "weight_saturated": saturated}


def weight_words(q):
    """The eight 256-bit words of one user's bank, word w holding n = 8w + e."""
    words = []
    for w in range(8):
        word = 0
        for e in range(8):
            n = 8 * w + e
            re, im = q[(n // 4, n % 4)]
            word |= (re & 0xFFFF) << (32 * e)
            word |= (im & 0xFFFF) << (32 * e + 16)
        words.append(word)
    return words


# ----------------------------------------------------------------------------
# Prediction
# ----------------------------------------------------------------------------

def predict_group(q, shift, x):
    """x[i] for i = 4 * age + beam, ages 0..3. Returns 4 (I, Q)."""
    out = []
    for c in range(BEAMS):
        acc_re = 0
        acc_im = 0
        for i in range(OLD):
            p = cmul_conj(x[i], q[(i, c)])
            acc_re += p[0]
            acc_im += p[1]
        out.append((rnd_sat(acc_re, shift, 16), rnd_sat(acc_im, shift, 16)))
    return out


# ----------------------------------------------------------------------------
# Block state
# ----------------------------------------------------------------------------

class WcpModel:
    """Transaction-level state of the block: history, covariance, weights."""

    def __init__(self):
        self.slots = [[[None] * SLOTS for _ in range(GROUPS)] for _ in range(USERS)]
        self.reset_axil()
        self.reset_core()

    def reset_core(self):
        self.newest = [0] * USERS
        self.write_slot = [1] * USERS
        self.depth = [0] * USERS
        self.mask = [0] * USERS
        self.cov = [None] * USERS
        self.cov_valid = [False] * USERS
        self.weights_valid = [False] * USERS
        self.bank = [0] * USERS
        self.weights = [[None, None] for _ in range(USERS)]
        self.shift = [[0, 0] for _ in range(USERS)]
        self.drop_count = 0
        self.noweights_count = 0
        self.refresh_count = 0
        self.status = 0

    def reset_axil(self):
        self.k = K_RESET
        self.load = LOAD_RESET

    def write_k(self, k):
        self.k = max(2, min(6, k & 7))

    def write_load(self, load):
        self.load = load & 0xFFFF

    # SRS ------------------------------------------------------------------

    def beat(self, user, group, beams, last):
        slot = self.write_slot[user]
        self.slots[user][group][slot] = [tuple(b) for b in beams]
        self.mask[user] |= 1 << group
        if not last:
            return None
        full = self.mask[user] == 0xFFFF
        self.mask[user] = 0
        if not full:
            self.drop_count = min(self.drop_count + 1, 0xFFFF)
            self.status |= 1
            return "drop"
        self.newest[user] = slot
        self.depth[user] = min(self.depth[user] + 1, AGES)
        self.write_slot[user] = (slot + 1) % SLOTS
        return "commit"

    def ages(self, user, newest, depth, count):
        z = []
        for g in range(GROUPS):
            row = []
            for age in range(count):
                if age < depth:
                    row.append(list(self.slots[user][g][(newest - age) % SLOTS]))
                else:
                    row.append([(0, 0)] * BEAMS)
            z.append(row)
        return z

    # Refresh --------------------------------------------------------------

    def refresh(self, user):
        k = self.k
        load = self.load
        z = self.ages(user, self.newest[user], self.depth[user], AGES)
        self.cov[user] = cov_update(self.cov[user], self.cov_valid[user], z, k)
        self.cov_valid[user] = True
        result = solve(self.cov[user], load)
        target = 1 - self.bank[user]
        self.weights[user][target] = result["q"]
        self.shift[user][target] = result["shift"]
        self.bank[user] = target
        self.weights_valid[user] = True
        self.refresh_count = min(self.refresh_count + 1, 0xFFFF)
        self.status |= 1 << 4
        if result["pivot_clamped"]:
            self.status |= 1 << 1
        if result["weight_saturated"]:
            self.status |= 1 << 2
        return {"pivot_clamped": result["pivot_clamped"],
                "weight_saturated": result["weight_saturated"],
                "shift": result["shift"], "exponent": result["exponent"],
                "words": weight_words(result["q"])}

    # Prediction -----------------------------------------------------------

    def predict(self, user):
        if not self.weights_valid[user]:
            self.noweights_count = min(self.noweights_count + 1, 0xFFFF)
            self.status |= 1 << 3
            return [[(0, 0)] * BEAMS for _ in range(GROUPS)], True
        bank = self.bank[user]
        q = self.weights[user][bank]
        shift = self.shift[user][bank]
        z = self.ages(user, self.newest[user], self.depth[user], 4)
        beats = []
        for g in range(GROUPS):
            x = [z[g][age][beam] for age in range(4) for beam in range(BEAMS)]
            beats.append(predict_group(q, shift, x))
        return beats, False
