#!/usr/bin/env python3
import sys

LAYERS = 4
PORTS = 24
POINTS = 3
PORTS_PER_POINT = 8

# Hermitian entry order on the unit buses
ENTRIES = [(0, 0), (1, 1), (2, 2), (3, 3), (0, 1), (0, 2), (0, 3), (1, 2), (1, 3), (2, 3)]
ENTRY_INDEX = {pair: e for e, pair in enumerate(ENTRIES)}

ACC_BITS = 40
MANT_BITS = 18
EXP_BITS = 12
SCALE_BITS = 8
ROT_BITS = 38
OUT_BITS = 16
OUT_EXP_BITS = 8

# Pivot floor, in bits above the hand-off LSB. A diagonal that held 4 or 5 bits at the
# hand-off has the lower floor PIVOT_FLOOR_NARROW, so its pivot passes at 4 bits when it
# has lost at most one bit to cancellation. Every other diagonal keeps PIVOT_FLOOR.
# PIVOT_FLOOR_NARROW = None gives release 1.2, which fails every pivot below PIVOT_FLOOR.
PIVOT_FLOOR = 5
PIVOT_FLOOR_NARROW = 4
NARROW_BITS = (4, 5)

CORDIC_GAIN = 159188
CORDIC_ALPHA = [131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304,
                652, 326, 163, 81, 41, 20, 10, 5]


# Complex values are (I, Q) tuples of ints, and H[i][k] is layer i at port k = 8P + a in Q1.15.
# Every width that the datapath holds is checked, and an overflow raises WidthError.
class WidthError(ArithmeticError):
    pass


# PRIMITIVES

def rnd(x, k):
    if k <= 0:
        raise ValueError("rnd needs a positive shift")
    return (x + (1 << (k - 1)) - (1 if x < 0 else 0)) >> k


def sat(x, n):
    low = -(1 << (n - 1))
    high = (1 << (n - 1)) - 1
    return low if x < low else high if x > high else x


def pos(x):
    if x < 0:
        raise ValueError("pos of a negative value")
    return x.bit_length()


def shift(x, k):
    return x << -k if k <= 0 else rnd(x, k)


def fits(x, n):
    return -(1 << (n - 1)) <= x < (1 << (n - 1))


def check(x, n, what):
    if not fits(x, n):
        raise WidthError(f"{what} = {x} does not fit {n} signed bits")
    return x


def check_pair(v, n, what):
    check(v[0], n, what + " I")
    check(v[1], n, what + " Q")
    return v


def conj(v):
    return (v[0], -v[1])


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def conj_mul(a, b):
    """conj(a) x b, the lane product."""
    return (a[0] * b[0] + a[1] * b[1], a[0] * b[1] - a[1] * b[0])


# GRAM MATRIX

def gram(H, sigma2=0):
    """Ten entries of H H^H at 2^-30, with sigma2 << 4 on the diagonals.

    With sigma2 = 0 these are the lane accumulators handed to ngi_gram.
    """
    check_sigma2(sigma2)
    acc = []
    for i, j in ENTRIES:
        total_i = 0
        total_q = 0
        for k in range(PORTS):
            a = check_pair(H[j][k], 16, f"H[{j}][{k}]")
            b = check_pair(H[i][k], 16, f"H[{i}][{k}]")
            product = conj_mul(a, b)
            total_i = check(total_i + product[0], ACC_BITS, f"gram acc ({i},{j})")
            total_q = check(total_q + product[1], ACC_BITS, f"gram acc ({i},{j})")
        if i == j:
            if total_q != 0:
                raise WidthError(f"diagonal ({i},{i}) has a nonzero Q sum")
            total_i = check(total_i + (sigma2 << 4), ACC_BITS, f"diagonal ({i},{i})")
        acc.append((total_i, total_q))
    return acc


def check_sigma2(sigma2):
    if not 0 <= sigma2 < (1 << 32):
        raise WidthError(f"sigma2 = {sigma2} is not an unsigned 32-bit value")


# HAND-OFF TO THE INVERTER

def handoff(acc10, sigma2=0):
    """Block-floating conversion in ngi_gram.

    Returns (mant10, E0, s, dmax_zero). acc10 are the lane sums; sigma2 << 4
    is added to their diagonals here.
    """
    check_sigma2(sigma2)
    entries = []
    for e, v in enumerate(acc10):
        check_pair(v, ACC_BITS, f"accumulator {e}")
        if e < LAYERS:
            entries.append((check(v[0] + (sigma2 << 4), ACC_BITS, f"diagonal {e}"), 0))
        else:
            entries.append(v)

    diagonals = [entries[e][0] for e in range(LAYERS)]
    if min(diagonals) < 0:
        raise WidthError("negative Gram diagonal")
    dmax = max(diagonals)
    dmin = min(diagonals)
    p = pos(dmax)
    pmin = pos(dmin)
    s = check((61 - p - pmin) >> 1, SCALE_BITS, "pre-scale s")
    t = p - 17
    mant = []
    for e, v in enumerate(entries):
        m_i = sat(shift(v[0], t), MANT_BITS)
        m_q = 0 if e < LAYERS else sat(shift(v[1], t), MANT_BITS)
        mant.append((m_i, m_q))
    E0 = check(p - 47 + s, EXP_BITS, "E0")
    return mant, E0, s, dmax == 0


# GAUSS-JORDAN INVERSION

def reciprocal(d):
    """(n, q) for a positive 18-bit pivot d: 1/d = q x 2^(n - 33)."""
    if not 0 < d < (1 << 17):
        raise WidthError(f"pivot {d} outside (0, 2^17)")
    n = 17 - pos(d)
    dn = d << n
    q = ((1 << 34) // dn + 1) >> 1
    return n, q


def read_entry(D, A, i, j):
    if i == j:
        return (D[i], 0)
    if i < j:
        return A[(i, j)]
    return conj(A[(j, i)])


def gj_invert(mant10, E0, s=0):
    """Sweep inversion in ngi_gj.

    Returns (inv10, Einv, fail, trace). inv10 is the unloaded inverse
    (negated, saturated to +-(2^17 - 1)) and Einv = E + s, with s the
    pre-scale plus every rebalancing shift t. On a failure inv10 is all
    zero and Einv is 0; the hardware's values are then don't-care because
    the weights are forced to zero. A pivot fails when it is not positive
    or keeps fewer bits above the hand-off LSB than its diagonal's floor:
    PIVOT_FLOOR_NARROW when the diagonal held NARROW_BITS at the hand-off,
    else PIVOT_FLOOR. Bits are counted in units of G x 2^s0 with s0 the
    pre-scale, where the diagonal held pos(D) bits at the hand-off. trace has one dict per pivot that was
    attempted: pivot index k, pivot d, that margin in bits, the bits lost,
    n, q, the shift t, the new exponent E, the mantissas D and A after
    renormalization and the count of components that saturated there.
    """
    for e, v in enumerate(mant10):
        check_pair(v, MANT_BITS, f"mantissa {e}")
    check(E0, EXP_BITS, "E0")
    D = [mant10[e][0] for e in range(LAYERS)]
    A = {ENTRIES[e]: mant10[e] for e in range(LAYERS, 10)}
    E = E0
    s0 = s
    handoff_bits = [pos(max(D[i], 0)) for i in range(LAYERS)]
    swept = [False] * LAYERS
    trace = []

    for step in range(LAYERS):
        # pivot search
        k = None
        for i in range(LAYERS):
            if not swept[i] and (k is None or D[i] > D[k]):
                k = i
        d = D[k]
        margin = pos(d) + E - E0 - (s - s0) if d > 0 else None
        lost = handoff_bits[k] - margin if d > 0 else None
        if d <= 0 or margin < floor_of(handoff_bits[k]):
            trace.append({"step": step, "k": k, "d": d, "margin": margin, "lost": lost, "fail": True})
            return [(0, 0)] * 10, 0, True, trace

        # reciprocal
        n, q = reciprocal(d)

        # row normalization
        R = {}
        for j in range(LAYERS):
            if j != k:
                a = read_entry(D, A, k, j)
                R[j] = check_pair((rnd(a[0] * q, 17), rnd(a[1] * q, 17)), MANT_BITS, f"R[{j}]")

        # elimination, values with their grids (exponent of the LSB)
        grid_x = E + n - 16
        grid_r = n - 16
        grid_d = n - E - 33
        new_D = {}
        new_A = {}
        for i in range(LAYERS):
            if i == k:
                continue
            a_ik = read_entry(D, A, i, k)
            x = (D[i] << (16 - n)) - cmul(a_ik, R[i])[0]
            new_D[i] = ((x, 0), grid_x)
        new_D[k] = ((-q, 0), grid_d)
        for i, j in ENTRIES[LAYERS:]:
            if i == k:
                new_A[(i, j)] = (R[j], grid_r)
            elif j == k:
                new_A[(i, j)] = (conj(R[i]), grid_r)
            else:
                a_ik = read_entry(D, A, i, k)
                product = cmul(a_ik, R[j])
                old = A[(i, j)]
                x = ((old[0] << (16 - n)) - product[0], (old[1] << (16 - n)) - product[1])
                new_A[(i, j)] = (x, grid_x)

        # rebalancing
        swept[k] = True
        t = rebalance(new_D, new_A, swept)
        s = check(s + t, EXP_BITS, "scale after rebalancing")

        # renormalization
        tops = []
        for value, grid in list(new_D.values()) + list(new_A.values()):
            for component in value:
                if component != 0:
                    tops.append(pos(abs(component)) + grid)
        E = check(max(tops) - 17, EXP_BITS, "exponent after renormalization")
        saturated = 0

        def renormalize(component, grid):
            nonlocal saturated
            shifted = shift(component, E - grid)
            saturated += not fits(shifted, MANT_BITS)
            return sat(shifted, MANT_BITS)

        for i, ((value, _), grid) in new_D.items():
            D[i] = renormalize(value, grid)
        for pair, (value, grid) in new_A.items():
            A[pair] = (renormalize(value[0], grid), renormalize(value[1], grid))
        trace.append({"step": step, "k": k, "d": d, "margin": margin, "lost": lost, "n": n, "q": q, "E": E, "t": t,
                      "D": list(D), "A": dict(A), "saturated": saturated, "fail": False})

    # unload
    limit = (1 << 17) - 1
    inv = []
    for e in range(10):
        if e < LAYERS:
            inv.append((max(-limit, min(limit, -D[e])), 0))
        else:
            v = A[ENTRIES[e]]
            inv.append((max(-limit, min(limit, -v[0])), max(-limit, min(limit, -v[1]))))
    Einv = check(E + s, EXP_BITS, "Einv")
    return inv, Einv, False, trace


def floor_of(handoff_bits):
    if PIVOT_FLOOR_NARROW is not None and handoff_bits in NARROW_BITS:
        return PIVOT_FLOOR_NARROW
    return PIVOT_FLOOR


def rebalance(new_D, new_A, swept):
    """Rescale the sweep state as if G had been multiplied by 2^t, and return t.

    A single exponent must cover the unswept block, which shrinks toward
    the small eigenvalues, and the swept block, which grows toward their
    inverses. For correlated layers the two differ by about the square of
    the condition number and the unswept block loses its mantissa bits.
    Scaling G by 2^t moves unswept pairs by +t and swept pairs by -t and
    leaves mixed pairs alone, so t is chosen to bring the two blocks level.
    swept already includes the new pivot. The grids of new_D and new_A are
    moved in place.
    """
    def group(i, j):
        return "swept" if swept[i] and swept[j] else "open" if not swept[i] and not swept[j] else "mixed"

    cells = [((i, i), new_D[i]) for i in new_D] + list(new_A.items())
    tops = {"swept": None, "open": None}
    for (i, j), (value, grid) in cells:
        name = group(i, j)
        if name in tops:
            for component in value:
                if component != 0:
                    top = pos(abs(component)) + grid
                    tops[name] = top if tops[name] is None else max(tops[name], top)
    if tops["swept"] is None or tops["open"] is None:
        return 0
    t = (tops["swept"] - tops["open"]) >> 1
    for (i, j), (value, grid) in cells:
        name = group(i, j)
        offset = t if name == "open" else -t if name == "swept" else 0
        if i == j:
            new_D[i] = (value, grid + offset)
        else:
            new_A[(i, j)] = (value, grid + offset)
    return t


def full_matrix(mant10):
    """4 x 4 complex array from the upper triangle (lower entries conjugated)."""
    M = [[None] * LAYERS for _ in range(LAYERS)]
    for e, (i, j) in enumerate(ENTRIES):
        v = mant10[e]
        if i == j:
            M[i][i] = (v[0], 0)
        else:
            M[i][j] = v
            M[j][i] = conj(v)
    return M


# WEIGHTS

def weights(H, inv10, Einv=None):
    """Raw weights w[k][l] = sum_i conj(H[i][k]) M[i][l], 40-bit, value w x 2^(Einv - 15)."""
    for e, v in enumerate(inv10):
        check_pair(v, MANT_BITS, f"inverse {e}")
    M = full_matrix(inv10)
    w = []
    for k in range(PORTS):
        row = []
        for l in range(LAYERS):
            total_i = 0
            total_q = 0
            for i in range(LAYERS):
                product = conj_mul(check_pair(H[i][k], 16, f"H[{i}][{k}]"), M[i][l])
                total_i = check(total_i + product[0], ACC_BITS, f"w[{k}][{l}]")
                total_q = check(total_q + product[1], ACC_BITS, f"w[{k}][{l}]")
            row.append((total_i, total_q))
        w.append(row)
    return w


# PHASE ALIGNMENT

def cordic(theta):
    """(c, s) in Q1.15 for a 12-bit angle."""
    if not 0 <= theta < 4096:
        raise WidthError(f"phase {theta} is not 12 bits")
    quadrant = theta >> 10
    z = (theta & 0x3FF) << 8
    x = CORDIC_GAIN
    y = 0
    for i in range(16):
        if z >= 0:
            x, y, z = x - (y >> i), y + (x >> i), z - CORDIC_ALPHA[i]
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + CORDIC_ALPHA[i]
    c0 = sat(rnd(x, 3), 16)
    s0 = sat(rnd(y, 3), 16)
    return [(c0, s0), (-s0, c0), (-c0, -s0), (s0, -c0)][quadrant]


def cordic_extremes():
    """Largest magnitudes of x, y and z over every angle and iteration."""
    top = [0, 0, 0]
    for theta in range(1024):
        z = theta << 8
        x = CORDIC_GAIN
        y = 0
        for i in range(16):
            if z >= 0:
                x, y, z = x - (y >> i), y + (x >> i), z - CORDIC_ALPHA[i]
            else:
                x, y, z = x + (y >> i), y - (x >> i), z + CORDIC_ALPHA[i]
            top = [max(top[0], abs(x)), max(top[1], abs(y)), max(top[2], abs(z))]
    return top


def rotate(w, c, s):
    check_pair(w, ACC_BITS, "raw weight")
    r_i = rnd(w[0] * c - w[1] * s, 15)
    r_q = rnd(w[0] * s + w[1] * c, 15)
    return check_pair((r_i, r_q), ROT_BITS, "rotated weight")


# OUTPUT ROUNDING

def output_point(rotated_rows, Einv):
    """Eight rotated rows of four weights -> (16 output words, wtP_exp)."""
    mx = max(abs(component) for row in rotated_rows for v in row for component in v)
    if mx == 0:
        return [0] * 16, 0
    sh = pos(mx) - 15
    out = [[(sat(shift(v[0], sh), OUT_BITS), sat(shift(v[1], sh), OUT_BITS)) for v in row]
           for row in rotated_rows]
    return pack_point(out), sat(Einv + sh, OUT_EXP_BITS)


# PACKING

def pack_beat(v0, v1):
    word = 0
    for n, component in enumerate((v0[0], v0[1], v1[0], v1[1])):
        check(component, 16, "beat component")
        word |= (component & 0xFFFF) << (16 * n)
    return word


def unpack_beat(word):
    parts = []
    for n in range(4):
        field = (word >> (16 * n)) & 0xFFFF
        parts.append(field - 0x10000 if field & 0x8000 else field)
    return (parts[0], parts[1]), (parts[2], parts[3])


def pack_point(rows):
    """rows[a][l] for a = 0 to 7 -> 16 beats, beat 2a + h holding layers 2h and 2h + 1."""
    return [pack_beat(rows[b >> 1][2 * (b & 1)], rows[b >> 1][2 * (b & 1) + 1]) for b in range(16)]


def unpack_point(words):
    rows = [[None] * LAYERS for _ in range(PORTS_PER_POINT)]
    for b, word in enumerate(words):
        v0, v1 = unpack_beat(word)
        rows[b >> 1][2 * (b & 1)] = v0
        rows[b >> 1][2 * (b & 1) + 1] = v1
    return rows


def pack_channel(H):
    """H[i][k] -> three lists of 16 channel beats, one per point."""
    points = []
    for P in range(POINTS):
        rows = [[H[i][8 * P + a] for i in range(LAYERS)] for a in range(PORTS_PER_POINT)]
        points.append(pack_point(rows))
    return points


def unpack_channel(points):
    H = [[None] * PORTS for _ in range(LAYERS)]
    for P, words in enumerate(points):
        rows = unpack_point(words)
        for a in range(PORTS_PER_POINT):
            for i in range(LAYERS):
                H[i][8 * P + a] = rows[a][i]
    return H


def pack_hermitian(mant10, width=MANT_BITS):
    """Ten pairs -> the 360-bit entry bus, entry e at [36e+35:36e] as {Q, I}."""
    mask = (1 << width) - 1
    bus = 0
    for e, v in enumerate(mant10):
        check_pair(v, width, f"entry {e}")
        bus |= ((v[0] & mask) | ((v[1] & mask) << width)) << (2 * width * e)
    return bus


def unpack_hermitian(bus, width=MANT_BITS):
    mask = (1 << width) - 1
    sign = 1 << (width - 1)
    out = []
    for e in range(10):
        field = bus >> (2 * width * e)
        parts = []
        for n in range(2):
            v = (field >> (width * n)) & mask
            parts.append(v - (1 << width) if v & sign else v)
        out.append((parts[0], parts[1]))
    return out


# WHOLE SUBBAND

def subband(H, sigma2, phases, frame_error=False):
    """Everything for one subband.

    Returns a dict with the intermediate results and, per point P, words[P]
    (16 output words) and exp[P]; err is set on a pivot failure or a
    framing error.
    """
    acc = gram(H)
    mant, E0, s, dmax_zero = handoff(acc, sigma2)
    inv, Einv, pivot_fail, trace = gj_invert(mant, E0, s)
    result = {"acc": acc, "mant": mant, "E0": E0, "s": s, "dmax_zero": dmax_zero,
              "inv": inv, "Einv": Einv, "pivot_fail": pivot_fail, "trace": trace,
              "err": pivot_fail or frame_error}
    if result["err"]:
        result.update(raw=None, cs=None, rotated=None, words=[[0] * 16 for _ in range(POINTS)],
                      exp=[0] * POINTS)
        return result

    raw = weights(H, inv, Einv)
    cs = [cordic(theta) for theta in phases]
    rotated = [[rotate(raw[k][l], *cs[k // 8]) for l in range(LAYERS)] for k in range(PORTS)]
    words = []
    exps = []
    for P in range(POINTS):
        point_words, point_exp = output_point(rotated[8 * P:8 * P + 8], Einv)
        words.append(point_words)
        exps.append(point_exp)
    result.update(raw=raw, cs=cs, rotated=rotated, words=words, exp=exps)
    return result


def output_values(result):
    """Output weights as floats: complex [24][4] of mantissa x 2^(exp - 15)."""
    W = [[0j] * LAYERS for _ in range(PORTS)]
    for P in range(POINTS):
        rows = unpack_point(result["words"][P])
        scale = 2.0 ** (result["exp"][P] - 15)
        for a in range(PORTS_PER_POINT):
            for l in range(LAYERS):
                v = rows[a][l]
                W[8 * P + a][l] = complex(v[0], v[1]) * scale
    return W


# CHANNEL STREAM FRAMING

def frame_stream(beats, starts=None):
    """Fills of one channel stream under the framing rules.

    beats holds (slot, last, reset) for each beat in the order sent, with reset
    set when a core reset comes before the beat. Returns the fills in order as
    (slot, err) and the count of framing errors. A core reset clears the slot
    flags and the counters, so the fills and the count before it are dropped.
    A slot change that runs to beat 15 without a last is taken as a missing
    last too, with one error counted.

    The fills of one slot come in this order. A fill made while the slot still
    holds a failed fill is a refill, which takes the slot at that fill's
    release, so fills of different slots can come in another order. If starts
    is a list, (slot, waits) is added to it for each burst, where waits tells
    whether its first beat waits for the slot to be empty.
    """
    fills = []
    errors = 0
    count = 0
    first = None
    dropping = False
    ended = "reset"                    # None, "reset", ("early", slot, k) or ("long", slot)
    excuse = None
    for slot, last, reset in beats:
        if reset:
            fills, errors = [], 0
            count, dropping, ended = 0, False, "reset"
        if count == 0:
            first, excuse, ended = slot, ended, None
            if starts is not None:
                starts.append((slot, not (isinstance(excuse, tuple) and excuse[1] == slot)))
        at_end = last or count == 15

        # slot change and the beats dropped after it
        if dropping or slot != first:
            if not dropping:
                fills.append((first, 1))
                errors += 1
            dropping = not at_end
            if at_end and count < 15:
                ended = ("early", first, count)
            elif at_end and not last:
                ended = ("long", first)

        # early last, unless it ends an earlier burst
        elif last and count < 15:
            if not rest_of_burst(excuse, first, count):
                fills.append((first, 1))
                errors += 1
                ended = ("early", first, count)

        # beat 15
        elif count == 15:
            if last:
                fills.append((first, 0))
            else:
                fills.append((first, 1))
                errors += 1
                ended = ("long", first)

        count = 0 if at_end else count + 1
    return fills, errors


def rest_of_burst(excuse, slot, k):
    """Whether a burst on slot with its last on beat k before 15 ends the burst before it."""
    if excuse == "reset":
        return True
    if excuse is None or excuse[1] != slot:
        return False
    return excuse[0] == "long" or k == 14 - excuse[2]


def burst_beats(slot, length=16, lasts=(15,), slots=None, reset=None):
    """Beats of one sender burst. slots maps a beat to another slot, reset is the beat
    that a core reset comes before."""
    slots = slots or {}
    return [(slots.get(b, slot), b in lasts, b == reset) for b in range(length)]


# SELF-TEST

def _random_channel(rng, amplitude=12000):
    return [[(rng.randint(-amplitude, amplitude), rng.randint(-amplitude, amplitude))
             for _ in range(PORTS)] for _ in range(LAYERS)]


def _product_error(H, sigma2):
    """Largest deviation of G x inverse from the identity, G and inverse as reals."""
    acc = gram(H, sigma2)
    mant, E0, s, _ = handoff(gram(H), sigma2)
    inv, Einv, fail, _ = gj_invert(mant, E0, s)
    if fail:
        return None
    G = full_matrix(acc)
    M = full_matrix(inv)
    worst = 0.0
    for i in range(LAYERS):
        for j in range(LAYERS):
            total = 0j
            for m in range(LAYERS):
                total += complex(*G[i][m]) * 2.0 ** -30 * complex(*M[m][j]) * 2.0 ** Einv
            worst = max(worst, abs(total - (1.0 if i == j else 0.0)))
    return worst


def selftest():
    import random
    failures = []

    def expect(name, got, want):
        if got != want:
            failures.append(f"{name}: got {got}, expected {want}")

    # rounding and helpers
    expect("rnd(5, 1)", rnd(5, 1), 3)
    expect("rnd(-5, 1)", rnd(-5, 1), -3)
    expect("rnd(4, 1)", rnd(4, 1), 2)
    expect("rnd(-3, 1)", rnd(-3, 1), -2)
    expect("pos(0)", pos(0), 0)
    expect("pos(2^16)", pos(1 << 16), 17)
    expect("shift(3, -2)", shift(3, -2), 12)
    expect("sat_18(2^17)", sat(1 << 17, 18), (1 << 17) - 1)

    # reciprocal
    expect("q for dn = 2^16", reciprocal(1 << 16), (0, 1 << 17))
    expect("q for d = 1", reciprocal(1), (16, 1 << 17))
    expect("q for d = 2^17 - 1", reciprocal((1 << 17) - 1)[1], 65537)

    # diagonal matrix: inverse is 1 / diagonal
    mant = [(1 << 16, 0), (1 << 15, 0), (3 << 14, 0), (1 << 16, 0)] + [(0, 0)] * 6
    inv, Einv, fail, trace = gj_invert(mant, -16)
    expect("diagonal case fails", fail, False)
    expect("diagonal case pivot order", [step["k"] for step in trace], [0, 3, 2, 1])
    for i, value in enumerate([2.0 ** 0, 2.0 ** -1, 0.75, 2.0 ** 0]):
        got = inv[i][0] * 2.0 ** Einv
        if abs(got * value - 1.0) > 2.0 ** -15:
            failures.append(f"diagonal case entry {i}: {got} x {value} is not 1")

    # pivot floor and rebalancing
    # A last diagonal of 16 hand-off LSBs has 5 bits and passes with a full mantissa. One of 15 fails.
    mant = [(1 << 16, 0), (1 << 16, 0), (3 << 14, 0), (16, 0)] + [(0, 0)] * 6
    inv, Einv, fail, trace = gj_invert(mant, -16, 3)
    expect("pivot of 16 LSBs", (fail, trace[3]["margin"], trace[3]["d"]), (False, PIVOT_FLOOR, 1 << 16))
    expect("pivot of 16 LSBs, inverse", inv[3][0] * 2.0 ** Einv, 2.0 ** 15)
    # One of 15 lost nothing since the hand-off, so it passes too, where the floor of release 1.2 failed it.
    mant[3] = (15, 0)
    inv, Einv, fail, trace = gj_invert(mant, -16, 3)
    expect("pivot of 15 LSBs", (fail, trace[3]["margin"], trace[3]["lost"]), (False, 4, 0))
    expect("pivot of 15 LSBs, inverse", round(inv[3][0] * 2.0 ** Einv * 15), 2 ** 19)

    # Two layers 4 LSBs apart cancel to a pivot of 2 bits, which has lost 15 bits and fails.
    mant = [(1 << 16, 0), ((1 << 16) + 4, 0), (3 << 14, 0), (3 << 14, 0), ((1 << 16) + 1, 0)] + [(0, 0)] * 5
    inv, Einv, fail, trace = gj_invert(mant, -16, 3)
    expect("cancelled pivot", (fail, trace[-1]["margin"], trace[-1]["lost"]), (True, 2, 15))

    # one strong port per layer
    H = [[(0, 0)] * PORTS for _ in range(LAYERS)]
    H[0][0] = (16384, 0)
    result = subband(H, 0, [0, 0, 0])
    expect("single path pivot failure", result["err"], True)
    result = subband(H, 1 << 20, [0, 0, 0])
    expect("single path with noise fails", result["err"], False)
    W = output_values(result)
    want = 0.5 / (0.25 + 2.0 ** -6)
    if abs(W[0][0].real - want) > want * 2.0 ** -13:
        failures.append(f"single path weight {W[0][0]} against {want}")

    # cordic
    # Sixteen iterations leave a residual angle of about alpha[15] at zero, so the sine is -1, not 0.
    expect("cordic(0)", cordic(0), (32767, -1))
    expect("cordic(1024)", cordic(1024), (1, 32767))
    expect("cordic(2048)", cordic(2048), (-32767, 1))
    for theta in range(0, 4096, 7):
        import math
        c, s = cordic(theta)
        angle = 2 * math.pi * theta / 4096
        if abs(c - 32768 * math.cos(angle)) > 3 or abs(s - 32768 * math.sin(angle)) > 3:
            failures.append(f"cordic({theta}) = {(c, s)}")
            break

    # packing
    rng = random.Random(7)
    H = _random_channel(rng, 32768 - 1)
    H[2][5] = (-32768, -32768)
    expect("channel packing", unpack_channel(pack_channel(H)), H)
    mant = [(rng.randint(-2 ** 17, 2 ** 17 - 1), rng.randint(-2 ** 17, 2 ** 17 - 1)) for _ in range(10)]
    expect("entry bus packing", unpack_hermitian(pack_hermitian(mant)), mant)

    # framing: early last inside a burst, missing last, core reset inside a burst, wrong slot on beat 15
    def good(slot):
        return burst_beats(slot)

    for k in (0, 1, 2, 5, 7, 9, 11, 12, 14):
        beats = burst_beats(3, lasts=(k, 15)) + good(3) + good(3) + good(3)
        expect(f"early last on beat {k} inside a burst", frame_stream(beats),
               ([(3, 1), (3, 0), (3, 0), (3, 0)], 1))
    expect("missing last, then a burst for the same slot",
           frame_stream(burst_beats(11, lasts=()) + good(11)), ([(11, 1), (11, 0)], 1))
    expect("first burst ends early", frame_stream(burst_beats(3, 12, (11,)) + good(3)), ([(3, 0)], 0))
    for beat in (1, 3, 4, 6, 8, 9, 10, 12, 15):
        beats = good(5)[:beat] + burst_beats(5, reset=beat)[beat:] + good(5) + good(5) + good(5)
        expect(f"core reset before beat {beat}", frame_stream(beats), ([(5, 0)] * 3, 0))
    beats = burst_beats(5, slots={15: 10}) + good(10) + good(10) + good(10)
    expect("wrong slot on beat 15 alone", frame_stream(beats), ([(5, 1), (10, 0), (10, 0), (10, 0)], 1))

    # framing: other rules
    expect("good bursts", frame_stream(good(2) + good(7)), ([(2, 0), (7, 0)], 0))
    expect("early last on beat 9, then a good burst",
           frame_stream(good(4) + burst_beats(2, 10, (9,)) + good(2)), ([(4, 0), (2, 1), (2, 0)], 1))
    expect("single beat, then a good burst",
           frame_stream(good(4) + burst_beats(9, 1, (0,)) + good(9)), ([(4, 0), (9, 1), (9, 0)], 1))
    expect("two short bursts that add up to 16",
           frame_stream(good(4) + burst_beats(1, 6, (5,)) + burst_beats(1, 10, (9,)) + good(1)),
           ([(4, 0), (1, 1), (1, 0)], 1))
    expect("short burst of another length after an early last",
           frame_stream(good(4) + burst_beats(1, 10, (9,)) + burst_beats(1, 3, (2,)) + good(1)),
           ([(4, 0), (1, 1), (1, 1), (1, 0)], 2))
    expect("rest of a burst for another slot",
           frame_stream(good(4) + burst_beats(1, 10, (9,)) + burst_beats(2, 6, (5,)) + good(1)),
           ([(4, 0), (1, 1), (2, 1), (1, 0)], 2))
    expect("missing last, then a good burst for another slot",
           frame_stream(good(4) + burst_beats(3, lasts=()) + good(4)), ([(4, 0), (3, 1), (4, 0)], 1))
    for length in (17, 20, 29):
        expect(f"burst of {length} beats", frame_stream(good(4) + burst_beats(6, length, (length - 1,)) + good(6)),
               ([(4, 0), (6, 1), (6, 0)], 1))
    for length in (33, 36, 47):
        expect(f"burst of {length} beats", frame_stream(good(4) + burst_beats(6, length, (length - 1,)) + good(6)),
               ([(4, 0), (6, 1), (6, 1), (6, 0)], 2))
    expect("missing last, then a short burst for another slot",
           frame_stream(good(4) + burst_beats(6, lasts=()) + burst_beats(7, 4, (3,))),
           ([(4, 0), (6, 1), (7, 1)], 2))
    changed = {b: 6 for b in range(7, 16)}
    expect("slot change on beat 7 to beat 15",
           frame_stream(good(4) + burst_beats(5, slots=changed) + good(5) + good(6)),
           ([(4, 0), (5, 1), (5, 0), (6, 0)], 1))
    changed = {b: 8 for b in range(5, 10)}
    expect("slot change and return",
           frame_stream(good(4) + burst_beats(7, slots=changed) + good(8)), ([(4, 0), (7, 1), (8, 0)], 1))
    changed = {b: 13 for b in range(5, 10)}
    expect("slot change ended by a last on beat 9, then its rest",
           frame_stream(good(4) + burst_beats(11, 10, (9,), changed) + burst_beats(11, 6, (5,)) + good(11)),
           ([(4, 0), (11, 1), (11, 0)], 1))
    changed = {b: 13 for b in range(7, 15)}
    changed[15] = 12
    expect("slot change to a third slot, last beat on the second",
           frame_stream(good(12) + burst_beats(11, slots=changed) + good(11) + good(12) + good(13)),
           ([(12, 0), (11, 1), (11, 0), (12, 0), (13, 0)], 1))
    expect("first burst after a core reset ends early",
           frame_stream(good(3) + burst_beats(15, 5, (4,), reset=0) + burst_beats(8, 4, (3,)) + good(8)),
           ([(8, 1), (8, 0)], 1))

    # framing: a burst that can end the burst before it never waits for the slot
    def first_beats(beats):
        starts = []
        frame_stream(beats, starts)
        return starts

    for k in (0, 6, 14):
        expect(f"early last on beat {k}, then a burst for another slot",
               first_beats(good(4) + burst_beats(3, lasts=(k, 15)) + good(4)),
               [(4, True), (3, True), (3, False), (4, True)])
    for length in (17, 24, 31):
        expect(f"burst of {length} beats, then a burst for another slot",
               first_beats(good(4) + burst_beats(3, length, (length - 1,)) + good(4)),
               [(4, True), (3, True), (3, False), (4, True)])
    expect("good burst after an early last",
           first_beats(good(4) + burst_beats(3, 10, (9,)) + good(3) + good(3)),
           [(4, True), (3, True), (3, False), (3, True)])
    expect("slot change ended on beat 15",
           first_beats(good(4) + burst_beats(3, slots={9: 5}) + good(3)), [(4, True), (3, True), (3, True)])

    # inverse times G near identity
    for trial in range(40):
        H = _random_channel(rng)
        sigma2 = rng.choice([0, 1 << 18, 1 << 22, 1 << 26])
        error = _product_error(H, sigma2)
        if error is None or error > 2.0 ** -9:
            failures.append(f"G x inverse trial {trial}: deviation {error}")

    for line in failures:
        print("FAIL", line)
    print(f"selftest: {len(failures)} failure(s)")
    return 1 if failures else 0


def main(argv):
    if "--selftest" in argv:
        return selftest()
    if "--cordic-extremes" in argv:
        print("largest |x|, |y|, |z|:", cordic_extremes())
        return 0
    print("usage: nannygai_model.py --selftest | --cordic-extremes")
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
