# ----------------------------------------------------------------------------
# cht_arith.py : bit-exact arithmetic of the channel tracker
# ----------------------------------------------------------------------------
# ----------------------------------------------------------------------------
# Rounding and saturation
# ----------------------------------------------------------------------------

def rnd(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def sat(value, width):
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    return min(max(value, low), high)


def usat(value, width):
    return min(max(value, 0), (1 << width) - 1)


def to_signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------

DELTA_P          = 65536
LAMBDA_MIN       = 58982
LAMBDA_MAX       = 65471
LAMBDA_DEFAULT   = 0xFAE1
LAMBDA_INV_DEFAULT = 0x10539
TAU_DEFAULT      = 0
PHASOR_ONE       = (1024, 0)

SEED = [((1 << 24) + (129 + 2 * index)) // (2 * (129 + 2 * index)) for index in range(64)]

ANGLE_BITS = 20
ANGLE_MASK = (1 << ANGLE_BITS) - 1
CORDIC_ANGLES = [131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304, 652, 326, 163, 81, 41, 20]
# The CORDIC's angle accumulator carries four guard bits below the 20-bit angle:
# round(atan(2^-i) 2^24 / 2 pi) for i = 0 to 19. The shared CORDIC runs the
# first 14 in both modes; the vectoring mode's fine stage runs the last 6.
ANGLE_GUARD_BITS = 4
CORDIC_FINE_ANGLES = [2097152, 1238021, 654136, 332050, 166669, 83416, 41718, 20860, 10430, 5215,
                      2608, 1304, 652, 326, 163, 81, 41, 20, 10, 5]
CORDIC_MAIN_ITERATIONS = 14
CORDIC_GAIN_START = 159188
# Rotation start vector with the four guard bits, round(K 2^22) in Q2.22
CORDIC_GAIN_START_FINE = 2547003
EXCESS_BITS = 14

GOLAY_A = 0xB8B7B8484748B848
GOLAY_B = 0x474847B74748B848
GOLAY = [[-1 if (word >> j) & 1 else 1 for j in range(64)] for word in (GOLAY_A, GOLAY_B)]


# ----------------------------------------------------------------------------
# Recursion
# ----------------------------------------------------------------------------

CARRY_BITS = 4
NO_CARRY = ((0, 0), (0, 0)), ((0, 0), (0, 0))


def rotate_part(full):
    """One part of h': the rounded value and the carry of its remainder."""
    value = rnd(full, 10)
    return sat(value, 14), sat(rnd(full - (value << 10), 10 - CARRY_BITS), CARRY_BITS)


def rotate(h, phi, carry=(0, 0)):
    """h' = h * phi for one entry, with the carry of its last rotation; h Q2.12, phi Q2.10.

    The remainder of each part's rounding is kept to 4 bits and added to the
    entry's next rotation, so that the rounding of a slowly turning entry does
    not repeat with one sign block after block.
    """
    hr, hi = h
    pr, pi = phi
    cr, ci = carry
    shift = 10 - CARRY_BITS
    real, carry_r = rotate_part(hr * pr - hi * pi + (cr << shift))
    imag, carry_i = rotate_part(hr * pi + hi * pr + (ci << shift))
    return (real, imag), (carry_r, carry_i)


def error(y_chain, h_row, d):
    """e[r] for one chain from y[r], the rotated row h'[r][0..1] and d[0..1] (Q3.13)."""
    yr, yi = y_chain
    (h0r, h0i), (h1r, h1i) = h_row
    (d0r, d0i), (d1r, d1i) = d
    er_full = (yr << 12) - (h0r * d0r - h0i * d0i) - (h1r * d1r - h1i * d1i)
    ei_full = (yi << 12) - (h0r * d0i + h0i * d0r) - (h1r * d1i + h1i * d1r)
    return (sat(rnd(er_full, 10), 16), sat(rnd(ei_full, 10), 16))


def p_times_d(p, d):
    """u = P d (Q1.17); p = (p00, p11, p01r, p01i)."""
    p00, p11, p01r, p01i = p
    (d0r, d0i), (d1r, d1i) = d
    u0r = sat(rnd(p00 * d0r + p01r * d1r - p01i * d1i, 11), 18)
    u0i = sat(rnd(p00 * d0i + p01r * d1i + p01i * d1r, 11), 18)
    u1r = sat(rnd(p01r * d0r + p01i * d0i + p11 * d1r, 11), 18)
    u1i = sat(rnd(p01r * d0i - p01i * d0r + p11 * d1i, 11), 18)
    return ((u0r, u0i), (u1r, u1i))


def denominator(d, u, lam):
    """x = usat20(LAMBDA + rnd(max(Re(d^H u), 0), 12)) (Q4.16); returns (sfull, s16, x)."""
    (d0r, d0i), (d1r, d1i) = d
    (u0r, u0i), (u1r, u1i) = u
    sfull = d0r * u0r + d0i * u0i + d1r * u1r + d1i * u1i
    s16 = rnd(max(sfull, 0), 12)
    return sfull, s16, usat(lam + s16, 20)


def reciprocal(x):
    """1/x = r1 * 2^-E; returns (pos, xm, exponent, index, r0, w, t, r1)."""
    if x < (1 << 15) or x >= (1 << 20):
        raise ValueError("reciprocal input %d outside 2^15..2^20-1" % x)
    pos = x.bit_length() - 1
    xm = x >> (pos - 15)
    exponent = pos - 16
    index = (xm >> 9) & 63
    r0 = SEED[index]
    w = rnd(xm * r0, 15)
    t = (1 << 17) - w
    r1 = min(rnd(r0 * t, 16), 65535)
    return pos, xm, exponent, index, r0, w, t, r1


def gain(u, r1, exponent):
    """k = sat18(rnd(u * r1, 16 + E)) for the four components (Q1.17)."""
    shift = 16 + exponent
    return tuple((sat(rnd(ur * r1, shift), 18), sat(rnd(ui * r1, shift), 18)) for ur, ui in u)


def entry_update(h_rot, e_chain, k_stream):
    """h_new = h' + e[r] conj(k[s]) (Q2.12)."""
    hr, hi = h_rot
    er, ei = e_chain
    kr, ki = k_stream
    return (sat(hr + rnd(er * kr + ei * ki, 18), 14), sat(hi + rnd(ei * kr - er * ki, 18), 14))


# Outcomes of the keep rule over every update since the last clear, for the
# generator's coverage counts
KEEP_OUTCOMES = dict(kept=0, out_of_range=0, not_positive_definite=0)


def clear_keep_outcomes():
    for name in KEEP_OUTCOMES:
        KEEP_OUTCOMES[name] = 0


def p_update(p, k, u, lam_inv):
    """P' = (P - k u^H) / lambda with the keep rule; returns (a, m, p_new, kept)."""
    (k0r, k0i), (k1r, k1i) = k
    (u0r, u0i), (u1r, u1i) = u
    a = (k0r * u0r + k0i * u0i,
         k1r * u1r + k1i * u1i,
         k0r * u1r + k0i * u1i,
         k0i * u1r - k0r * u1i)
    m = tuple(rnd((p_old << 17) - a_term, 17) for p_old, a_term in zip(p, a))
    p_new = tuple(rnd(m_term * lam_inv, 16) for m_term in m)
    p00, p11, p01r, p01i = p_new
    in_range = (0 < p00 < (1 << 17) and 0 < p11 < (1 << 17)
                and -(1 << 17) <= p01r < (1 << 17) and -(1 << 17) <= p01i < (1 << 17))
    kept = in_range and p00 * p11 > p01r * p01r + p01i * p01i
    KEEP_OUTCOMES["kept" if kept else "not_positive_definite" if in_range else "out_of_range"] += 1
    if not kept:
        p_new = (DELTA_P, DELTA_P, 0, 0)
    return a, m, p_new, kept


def update(h, p, y, d, phasor, lam, lam_inv, trace=None, carry=NO_CARRY):
    """One RLS update of a slot.

    h[r][s] = (I, Q) Q2.12, p = (p00, p11, p01r, p01i) Q1.17, y[r] Q1.11,
    d[s] Q1.11, phasor[r][s] Q2.10, carry[r][s] the rotation carries of the
    slot. Returns (h_new, p_new, carry_new). With trace (a dict) every
    intermediate value is stored in it.
    """
    rotated = [[rotate(h[r][s], phasor[r][s], carry[r][s]) for s in range(2)] for r in range(2)]
    h_rot = [[rotated[r][s][0] for s in range(2)] for r in range(2)]
    carry_new = tuple(tuple(rotated[r][s][1] for s in range(2)) for r in range(2))
    e = [error(y[r], h_rot[r], d) for r in range(2)]
    u = p_times_d(p, d)
    sfull, s16, x = denominator(d, u, lam)
    pos, xm, exponent, index, r0, w, t, r1 = reciprocal(x)
    k = gain(u, r1, exponent)
    h_new = [[entry_update(h_rot[r][s], e[r], k[s]) for s in range(2)] for r in range(2)]
    a, m, p_new, kept = p_update(p, k, u, lam_inv)
    if trace is not None:
        trace.update(h_rot=h_rot, e=e, u=u, sfull=sfull, s16=s16, x=x, pos=pos, xm=xm,
                     exponent=exponent, seed_index=index, r0=r0, w=w, t=t, r1=r1, k=k,
                     h_new=h_new, a=a, m=m, p_new=p_new, kept=kept, carry_new=carry_new)
    return h_new, p_new, carry_new


# ----------------------------------------------------------------------------
# Correlators and peak
# ----------------------------------------------------------------------------

LAGS = tuple(range(-4, 4))


def correlate(chips, stream, tau, lag):
    """C = sum_n x[n] g_s[(n - tau - lag) mod 64], I and Q separately (exact)."""
    sequence = GOLAY[stream]
    ci = 0
    cq = 0
    for n, (xi, xq) in enumerate(chips):
        sign = sequence[(n - tau - lag) % 64]
        ci += sign * xi
        cq += sign * xq
    return ci, cq


def correlate_pairs(chips, stream, tau, lag):
    """Same result through the per-beat sum and difference of the hardware."""
    sequence = GOLAY[stream]
    ci = 0
    cq = 0
    for m in range(32):
        (ai, aq), (bi, bq) = chips[2 * m], chips[2 * m + 1]
        first = sequence[(2 * m - tau - lag) % 64]
        second = sequence[(2 * m + 1 - tau - lag) % 64]
        if first == second:
            ci += first * (ai + bi)
            cq += first * (aq + bq)
        else:
            ci += first * (ai - bi)
            cq += first * (aq - bq)
    return ci, cq


def peak_lag(correlations):
    """Lag of largest |I| + |Q|, lowest lag on a tie; correlations indexed by lag + 4."""
    best_lag = LAGS[0]
    best_score = -1
    for lag in LAGS:
        ci, cq = correlations[lag + 4]
        score = abs(ci) + abs(cq)
        if score > best_score:
            best_score = score
            best_lag = lag
    return best_lag


# ----------------------------------------------------------------------------
# CORDIC
# ----------------------------------------------------------------------------

def vectoring(zr, zi):
    """Angle of z (20-bit, 2^20 = full turn), measured to 24 bits and rounded.

    The shared CORDIC turns (x, y) in 14 iterations with a 24-bit angle; the
    fine stage then takes 6 more with x held, which changes x by less than
    2^-27 of itself, and the angle is rounded to 20 bits.
    """
    guard = ANGLE_GUARD_BITS
    x, y, z = zr, zi, 0
    if x < 0:
        if y >= 0:
            x, y, z = y, -x, 1 << (18 + guard)
        else:
            x, y, z = -y, x, -(1 << (18 + guard))
    for i in range(CORDIC_MAIN_ITERATIONS):
        angle = CORDIC_FINE_ANGLES[i]
        if y >= 0:
            x, y = x + (y >> i), y - (x >> i)
            z += angle
        else:
            x, y = x - (y >> i), y + (x >> i)
            z -= angle
    for i in range(CORDIC_MAIN_ITERATIONS, len(CORDIC_FINE_ANGLES)):
        angle = CORDIC_FINE_ANGLES[i]
        if y >= 0:
            y = y - (x >> i)
            z += angle
        else:
            y = y + (x >> i)
            z -= angle
    return rnd(z, guard) & ANGLE_MASK


def next_excess(excess, step):
    return sat(excess + step, EXCESS_BITS)


def convert(alpha, target):
    """Phasor (Q2.10) of a 20-bit angle, its magnitude excess and the angle it applies.

    Of the rounded CORDIC output and its four neighbours, the one whose squared
    magnitude comes nearest to 1 - target 2^-20 is chosen.
    """
    alpha &= ANGLE_MASK
    if alpha == 0:
        return PHASOR_ONE, 0, 0
    angle = to_signed(alpha, ANGLE_BITS)
    flip = angle >= (1 << 18) or angle < -(1 << 18)
    if flip:
        angle = to_signed(angle - (1 << 19), ANGLE_BITS)
    guard = ANGLE_GUARD_BITS
    x, y, z = CORDIC_GAIN_START_FINE, 0, angle << guard
    for i in range(CORDIC_MAIN_ITERATIONS):
        step = CORDIC_FINE_ANGLES[i]
        if z >= 0:
            x, y = x - (y >> i), y + (x >> i)
            z -= step
        else:
            x, y = x + (y >> i), y - (x >> i)
            z += step
    if flip:
        x, y = -x, -y
    c0, s0 = rnd(x, 8 + guard), rnd(y, 8 + guard)
    best = None
    for c, s in ((c0, s0), (c0 - 1, s0), (c0 + 1, s0), (c0, s0 - 1), (c0, s0 + 1)):
        excess = c * c + s * s - (1 << 20)
        if best is None or abs(excess + target) < abs(best[2] + target):
            best = (c, s, excess)
    c, s, excess = best
    miss = x * s - y * c
    applied = rnd((alpha << guard) - z + rnd(163 * miss, 18), guard) & ANGLE_MASK
    return (c, s), sat(excess, EXCESS_BITS), applied
