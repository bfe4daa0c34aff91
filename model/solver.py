"""Tap solver"""

from .fixed import rnd, sat, clz32, cmul, cmulc, conj, crnd, csat, cshift, pack

TAPS = 40
GROUPS = 4
DELAYS = 8
GAIN_SCALE = {0: 65536, 1: 29309}
VECTOR_BITS = 24


def precode(h, weights):
    """g[s][q][l] from h[t][q][l] and weights W[s][t] (complex Q1.14 pairs)."""
    g = []
    for s in range(2):
        rows = []
        for q in range(GROUPS):
            row = []
            for l in range(DELAYS):
                a = cmul(weights[s][0], h[0][q][l])
                b = cmul(weights[s][1], h[1][q][l])
                row.append(csat(crnd((a[0] + b[0], a[1] + b[1]), 14), 16))
            rows.append(row)
        g.append(rows)
    return g


def covariance(g, sigma2, streams):
    """Racc as a full 40x40 list of complex pairs (lower triangle is what the block keeps)."""
    r = [[(0, 0)] * TAPS for _ in range(TAPS)]
    for i in range(TAPS):
        q, k = divmod(i, 10)
        for j in range(TAPS):
            p, kk = divmod(j, 10)
            re = im = 0
            for s in streams:
                for l in range(DELAYS):
                    m = l + kk - k
                    if 0 <= m < DELAYS:
                        v = cmulc(g[s][q][l], g[s][p][m])
                        re += v[0]
                        im += v[1]
            if i == j:
                re += sigma2
            r[i][j] = (re, im)
    return r


def normalize(racc):
    top = max(racc[i][i][0] for i in range(TAPS))
    e = 0
    while (top >> e) >= (1 << 13):
        e += 1
    r = [[crnd(racc[i][j], e) for j in range(i + 1)] for i in range(TAPS)]
    return r, e


def reciprocal(d):
    """rcp in Q2.14 and nz for a pivot d >= 1."""
    nz = clz32(d)
    m = (d << nz) >> 16
    r = 46261 - rnd(m * 30840, 16)
    for _ in range(2):
        p = rnd(m * r, 16)
        r = rnd(r * (32768 - p), 14)
    return r, nz


def ldl(r, counts=None):
    """Factor R = L D L^H. Returns L (Q3.12, unit diagonal implied), D (Q.14), rcp, nz, fault."""
    n = len(r)
    big_l = [[(0, 0)] * n for _ in range(n)]
    d = [0] * n
    rcp = [0] * n
    nz = [0] * n
    fault = False
    macs = 0
    for i in range(n):
        u_row = [(0, 0)] * i
        for j in range(i):
            re = r[i][j][0] << 14
            im = r[i][j][1] << 14
            for k in range(j):
                v = cmulc(u_row[k], big_l[j][k])
                re -= v[0]
                im -= v[1]
            macs += j
            u = csat(crnd((re, im), 12), 16)
            u_row[j] = u
            big_l[i][j] = csat(cshift((u[0] * rcp[j], u[1] * rcp[j]), 22 - nz[j]), 16)
            macs += 1
        acc = r[i][i][0] << 14
        for k in range(i):
            acc -= cmulc(u_row[k], big_l[i][k])[0]
        macs += i
        if acc < 1:
            acc = 1
            fault = True
        d[i] = acc
        rcp[i], nz[i] = reciprocal(acc)
    if counts is not None:
        counts["factor_macs"] = counts.get("factor_macs", 0) + macs
        counts["reciprocals"] = counts.get("reciprocals", 0) + n
    return big_l, d, rcp, nz, fault


def rhs(g, s):
    """b[10q + k] = g[s][q][k - 2] for k >= 2, else 0."""
    b = []
    for q in range(GROUPS):
        for k in range(10):
            b.append(g[s][q][k - 2] if k >= 2 else (0, 0))
    return b


def forward(big_l, b, counts=None):
    """z = L^-1 b with 2 fraction bits."""
    n = len(b)
    z = [(0, 0)] * n
    for i in range(n):
        re = b[i][0] << 14
        im = b[i][1] << 14
        for k in range(i):
            v = cmul(big_l[i][k], z[k])
            re -= v[0]
            im -= v[1]
        z[i] = csat(crnd((re, im), 12), VECTOR_BITS)
    if counts is not None:
        counts["forward_macs"] = counts.get("forward_macs", 0) + n * (n - 1) // 2
    return z


def diagonal(z, rcp, nz, e, counts=None):
    """v = z / D with 31 - e fraction bits."""
    v = []
    for i in range(len(z)):
        v.append(csat(cshift((z[i][0] * rcp[i], z[i][1] * rcp[i]), e + 3 - nz[i]), VECTOR_BITS))
    if counts is not None:
        counts["diagonal_macs"] = counts.get("diagonal_macs", 0) + len(z)
    return v


def back(big_l, v, counts=None):
    """u = L^-H v with 31 - e fraction bits."""
    n = len(v)
    u = [(0, 0)] * n
    for i in reversed(range(n)):
        re = v[i][0] << 12
        im = v[i][1] << 12
        for k in range(i + 1, n):
            w = cmulc(u[k], big_l[k][i])
            re -= w[0]
            im -= w[1]
        u[i] = csat(crnd((re, im), 12), VECTOR_BITS)
    if counts is not None:
        counts["back_macs"] = counts.get("back_macs", 0) + n * (n - 1) // 2
    return u


def taps_from(u):
    """Taps of one stream, scaled so that a chip of unit energy gives 2^10 at y."""
    return [csat(crnd(conj(x), 6), 16) for x in u]


def symbol_gain(taps, b, qam):
    """Soft value of integer coordinate 1 for taps and right-hand side b."""
    acc = 0
    for w, x in zip(taps, b):
        acc += w[0] * x[0] - w[1] * x[1]
    return sat(rnd(acc * GAIN_SCALE[qam], 30), 16)


def code_count(mask):
    return bin(mask & 0x7FFF).count("1")


def scaled_noise(sigma2, mask):
    """sigma2 / N rounded half up, with N the number of codes in the mask."""
    n = code_count(mask)
    return (2 * sigma2 + n) // (2 * n) & 0xFFFFFFFF


def solve_stream(g, sigma2, streams, s, counts=None):
    racc = covariance(g, sigma2, streams)
    r, e = normalize(racc)
    big_l, d, rcp, nz, fault = ldl(r, counts)
    b = rhs(g, s)
    z = forward(big_l, b, counts)
    v = diagonal(z, rcp, nz, e, counts)
    u = back(big_l, v, counts)
    return dict(taps=taps_from(u), e=e, racc=racc, r=r, l=big_l, d=d, rcp=rcp, nz=nz,
                fault=fault, b=b, z=z, v=v, u=u)


def solve(h, sigma2, weights, qam, mask):
    """One solve from 64 estimates, sigma2, weights W[s][t], stream-one modulation and code mask.

    h[t][q][l] and weights[s][t] are (re, im) integer pairs, and the mask is not zero. Returns g0
    (h1, 4x8), taps0 and taps1 (40 pairs each), gain, fault, sigma2n, counts and the per-stream
    intermediates.
    """
    assert mask & 0x7FFF, "a set with a zero mask needs no solve"
    counts = {}
    g = precode(h, weights)
    counts["precode_macs"] = 2 * 2 * GROUPS * DELAYS
    sigma2n = scaled_noise(sigma2, mask)
    one = solve_stream(g, sigma2n, (0, 1), 0, counts)
    two = solve_stream(g, sigma2n, (1,), 1, counts)
    counts["covariance_macs"] = cov_macs(2) + cov_macs(1)
    gain = symbol_gain(one["taps"], one["b"], qam)
    counts["gain_macs"] = TAPS
    return dict(g=g, g0=g[0], taps0=one["taps"], taps1=two["taps"], gain=gain, sigma2n=sigma2n,
                fault=one["fault"] or two["fault"], counts=counts, stream1=one, stream2=two)


def cov_macs(streams):
    """MACs for the distinct entries: 6 group pairs at lags -9 .. 9 and 4 diagonal blocks at 0 .. 9."""
    overlap = [max(0, DELAYS - abs(lag)) for lag in range(-9, 10)]
    pairs = GROUPS * (GROUPS - 1) // 2
    return streams * (pairs * sum(overlap) + GROUPS * sum(overlap[9:]))


def estimate_words(h, sigma2):
    """The 65 words of an estimate set."""
    words = [pack(h[t][q][l]) for t in range(2) for q in range(GROUPS) for l in range(DELAYS)]
    words.append(sigma2 & 0xFFFFFFFF)
    return words


def tap_words(result):
    """h1 words (0x40..0x5F) and bank words (w[0][0..39], w[1][0..39])."""
    h1 = [pack(result["g0"][q][l]) for q in range(GROUPS) for l in range(DELAYS)]
    bank = [pack(w) for w in result["taps0"]] + [pack(w) for w in result["taps1"]]
    return h1, bank
