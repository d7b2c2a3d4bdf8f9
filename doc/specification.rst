==================================
cht Channel Tracker Specification
==================================

1. Design
=========

The cht block tracks the 2x2 MIMO channel of the 60 GHz single-carrier modem
bin by bin and delivers each updated channel matrix to the equalizer. It is one
flat hard macro in ASAP7. The core clock ``clk`` runs at 880 MHz (1.136 ns),
and the register clock ``cfg_clk`` runs at 110 MHz, asynchronous to it.

A data block is 512 chips plus a 64-chip guard interval. At two chips a cycle
this is 288 cycles of ``clk``. The FFT delivers the 512 bins of both receive
chains in 256 cycles, two bins a cycle, and the guard chips arrive in 32
cycles.

In each block the tracker updates the complex channel matrix H and the
inverse-correlation state P of G tracked bins by recursive least squares, with
the re-modulated decisions of both streams as the regressor. Each stream sends
its own length-64 Golay sequence in the guard interval. The tracker correlates
the guard chips of each receive chain with both sequences, measures the phase
step of each chain and stream from block to block, and rotates H by it before
each update.

The parameters of the block are listed in the following table.

======  ======  ==============================================================
Symbol  G = 64  Definition
======  ======  ==============================================================
G       64      tracked bins a block, parameter TRACKED_BINS, 32 or 64
S       8       bin spacing, 512/G
L       4       update slot in cycles, 256/G
U       1       entry units built, 1 at G = 32 or 64
======  ======  ==============================================================

Throughput is one update every L enabled cycles, which is G updates in the 256
cycles of a block's bins. G = 32 builds the same hardware as G = 64, and G is
set after the first placement (section 10.1). The update pipeline of release 1.1
shares its multipliers and carried values over the slot of L >= 4 cycles
(section 6.1), so the RTL is built at G = 32 or 64; G = 128, with a slot of two
cycles, is no longer built. From release 2.1 the top level checks TRACKED_BINS
when it is elaborated and stops with an error at any value other than 32 or
64; release 2.0 elaborated G = 128, which breaks the slot rule of section 6.1,
and G = 16, whose spacing of 32 the ingress does not decode.

The ports, stream rules and registers are specified in the cht Channel Tracker
Interface.

2. Units and Data Flow
======================

The units follow the data flow from the west edge to the east edge, as listed
in the following table.

=============  ====================  ==================================================
Unit           Module                Function
=============  ====================  ==================================================
Input          cht_ingress           west port registers, tracked-bin selection, bin
                                     buffer write, decision decode, bank flags and
                                     offsets, decision block start
Correlators    cht_golay_corr, two   one per chain, 16 lag accumulators (2 streams x 8
                                     lags), add and subtract only
Phase          cht_phase             burst rule, peak, references, one shared iterative
                                     CORDIC, pending angles, phasor beat
Bin buffer     cht_bin_buffer        two 128x64 SRAMs, one for each block parity
State banks    cht_state_banks       four 128x64 SRAMs, one holding register each,
                                     initialization sweep writes
RLS pipeline   cht_rls,              rotation, error, gain, reciprocal, H and P update,
               cht_rls_entry,        matrix beat
               cht_recip
Sequencer      cht_sequencer         stall register, initialization sweep, block
                                     counter and offsets, configuration copy, snapshots
Register file  cht_regs              register port, configuration, status, crossings,
                                     recommit after a core reset
Wrappers       cht_sram,             SRAM macro, clock gate cell, synchronizer
               cht_clock_gate,
               cht_sync
=============  ====================  ==================================================

The west port registers take bins, decisions and guard chips in every enabled
cycle. For each bin block the input unit picks the G tracked bins and writes
their received values y for both chains into the bin bank of the block's
parity, at the bin's slot address. The tracked bins of a block and their slots
are defined in the cht Channel Tracker Interface, section 5.3.

The guard chips of a window feed both correlators. At the end of the window
the phase unit finds the peak lag of each chain and stream, measures the phase
step against the previous window, and adds it to a pending angle (section 5).

When the decision beat of a tracked bin is taken, the RLS pipeline reads y from
the bin bank and H and P from the state banks at the bin's slot. It rotates H by
the phasors of the decision block, forms the error of each chain and the gain,
writes H and P back, and presents the new H as a matrix beat. Each decision
block takes the converted pending angles as its phasors when it starts and
presents them once as a phasor beat.

The entry unit ``cht_rls_entry`` performs the rotation, error term and update of
one H entry with three complex multipliers. It is built once at G = 32 or 64 and
serves the four entries of an update in turn, one an enabled cycle, in the
first four cycles of the slot. The gain path (u, the denominator,
the reciprocal, k and the P update) is built once, because it sets the latency.
The parts of it that can wait share their multipliers over the slot: k is formed
by two multipliers, k0 in one cycle and k1 in the next, and the P update by two
multipliers for k u^H, one for the scaling by 1/lambda and one for the keep
rule, each serving the four parts of P in turn (section 6.1).

3. Number Formats
=================

Values are two's complement integers with an implied binary point. QA.B has A
integer bits, the sign included, and B fraction bits. The rounding and
saturation functions are defined as follows::

    rnd(v, n)  = floor((v + 2^(n-1)) / 2^n)      round half up, n >= 1
    satW(v)    = min(max(v, -2^(W-1)), 2^(W-1) - 1)
    usatW(v)   = min(max(v, 0), 2^W - 1)
    v >>> n    = floor(v / 2^n)                  arithmetic shift right

Every narrowing rounds with rnd and then saturates, except where section 4
states that a result fits unsaturated. Products and sums before a narrowing are
exact. The reference model computes the same integers bit for bit.

Complex products use four real multipliers in the form (ac - bd, ad + bc), as
in the butterfly unit of "The Design of a Vector-Radix 2DFFT Chip", section 3.1.

The formats are listed in the following table. I and Q of a complex value have
the same format.

==============  =========  ====  ================================================
Quantity        Format     Bits  Note
==============  =========  ====  ================================================
y               Q1.11      12    received bin, port bin_data
d               Q1.11      12    decision, port dec_data
v               Q1.9       10    guard chip, port guard_data
phi             Q2.10      12    phasor, 1.0 = 1024 exactly, port phasor_data
h               Q2.12      14    matrix entry, port mat_data
e               Q3.13      16    error
p00, p11, p01   Q1.17      18    state entries
u, k            Q1.17      18    P d and gain
x               Q4.16      20    denominator, unsigned
r1              Q0.16      16    reciprocal mantissa, unsigned, with exponent E
LAMBDA          Q0.16      16    lambda, unsigned
LAMBDA_INV      Q1.16      17    1/lambda, unsigned
C               integer    17    correlation, exact
angle           2^20/turn  20    phase step and pending angle, wraps
==============  =========  ====  ================================================

4. Recursion
============

The recursion is the exponentially weighted RLS with forgetting factor lambda.
h[r][s] is the channel from stream s to receive chain r, y[r] the received bin
of chain r, d the decisions of both streams and phi[r][s] the phasor of chain r
and stream s::

    h'[r][s] = h[r][s] phi[r][s]
    e[r]     = y[r] - h'[r][0] d[0] - h'[r][1] d[1]
    u        = P d
    k        = u / (lambda + Re(d^H u))
    h[r][s]  = h'[r][s] + e[r] conj(k[s])
    P        = (P - k u^H) / lambda

P is Hermitian, so only p00 and p11 (real) and p01 (complex) are stored. The
sections below give the bit-exact form of each step. A suffix r or i, as in hr
or h'[r][0].i, denotes the real or imaginary part.

4.1 Rotation
------------

For r and s in {0, 1}, with (pr, pi) = phi[r][s] and the carries (cr, ci) that
the entry's last rotation left, 4-bit signed values in [-8, 7]::

    fr  = hr*pr - hi*pi + cr * 2^6
    fi  = hr*pi + hi*pr + ci * 2^6
    hr' = sat14(rnd(fr, 10)),  cr = sat4(rnd(fr - rnd(fr, 10) * 2^10, 6))
    hi' = sat14(rnd(fi, 10)),  ci = sat4(rnd(fi - rnd(fi, 10) * 2^10, 6))

The remainder of each rounding is thus kept to 4 bits and added to the entry's
next rotation. The 32 carry bits of a slot are stored with its P (section 7),
cleared by the initialization sweep, and the carries of an update's rotation are
written with its P whether the keep rule writes the new P or delta I. With
phi = (1024, 0) and zero carries the result equals h and the carries stay zero,
so a block with nothing pending leaves H unrotated.

4.2 Error
---------

For each chain r the error is formed in Q3.13::

    er_full = (yr[r] << 12) - (h'[r][0].r*d0r - h'[r][0].i*d0i) - (h'[r][1].r*d1r - h'[r][1].i*d1i)
    ei_full = (yi[r] << 12) - (h'[r][0].r*d0i + h'[r][0].i*d0r) - (h'[r][1].r*d1i + h'[r][1].i*d1r)
    e[r]    = (sat16(rnd(er_full, 10)), sat16(rnd(ei_full, 10)))

4.3 Product u = P d
-------------------

The product is formed in Q1.17::

    u0r = sat18(rnd(p00*d0r + p01r*d1r - p01i*d1i, 11))
    u0i = sat18(rnd(p00*d0i + p01r*d1i + p01i*d1r, 11))
    u1r = sat18(rnd(p01r*d0r + p01i*d0i + p11*d1r, 11))
    u1i = sat18(rnd(p01r*d0i - p01i*d0r + p11*d1i, 11))

4.4 Denominator
---------------

The denominator x is formed in Q4.16, unsigned::

    sfull = d0r*u0r + d0i*u0i + d1r*u1r + d1i*u1i
    s16   = rnd(max(sfull, 0), 12)
    x     = usat20(LAMBDA + s16)

Re(d^H u) is never negative in exact arithmetic, but saturation of P can make it
so. It is therefore clamped at zero, and x is at least LAMBDA.

4.5 Reciprocal
--------------

Over the supported range of LAMBDA (section 4.9), x >= 58982 > 2^15, so the
leading one of x is at a bit position pos from 15 to 19. x is normalized by its
leading-zero count, and its reciprocal is seeded from a 64-entry table and
refined by one Newton step r1 = r0 (2 - x r0)::

    xm  = x >> (pos - 15)           16 bits, bit 15 set, Q1.15 in [1, 2), truncated
    E   = pos - 16                  x = xm * 2^E in real terms
    idx = xm[14:9]                  six bits after the leading one
    r0  = SEED[idx]
    w   = rnd(xm * r0, 15)          Q1.16
    t   = 2^17 - w                  Q1.16
    r1  = min(rnd(r0 * t, 16), 65535)

r1 is a 16-bit mantissa in Q0.16, and 1/x = r1 * 2^-E. The seed is the
reciprocal of the midpoint of the interval that idx selects, rounded to Q0.16::

    SEED[idx] = floor((2^24 + (129 + 2*idx)) / (2*(129 + 2*idx)))     = round(2^23 / (129 + 2*idx))

The table runs from SEED[0] = 65028 to SEED[63] = 32897.

4.6 Gain
--------

Each of k0r, k0i, k1r and k1i is formed from the matching part of u, in Q1.17,
with a shift of 15 to 19::

    k = sat18(rnd(u * r1, 16 + E))

4.7 Entry Update
----------------

For r and s in {0, 1}, H is updated by h' + e conj(k). The product of e (Q3.13)
and k (Q1.17) is Q4.30 and is shifted by 18 to Q2.12::

    hr_new = sat14(hr' + rnd(e[r].r*k[s].r + e[r].i*k[s].i, 18))
    hi_new = sat14(hi' + rnd(e[r].i*k[s].r - e[r].r*k[s].i, 18))

4.8 State Update and Keep Rule
------------------------------

The products k u^H are Q2.34. The intermediate results m and p' are not
saturated, because m fits 21 bits and p' fits 23 bits::

    a00  = k0r*u0r + k0i*u0i
    a11  = k1r*u1r + k1i*u1i
    a01r = k0r*u1r + k0i*u1i
    a01i = k0i*u1r - k0r*u1i
    m    = rnd((p << 17) - a, 17)          for (p, a) in (p00, a00), (p11, a11), (p01r, a01r), (p01i, a01i)
    p'   = rnd(m * LAMBDA_INV, 16)

The new state is written only if it is in range and positive definite::

    0 < p00' < 2^17  and  0 < p11' < 2^17
    -2^17 <= p01r' < 2^17  and  -2^17 <= p01i' < 2^17
    p00' * p11' > p01r'^2 + p01i'^2

Otherwise the slot is written with delta I (p00 = p11 = 65536, p01 = 0), so
that a state spoilt by saturation restarts instead of driving the gain without
bound. H is written as in section 4.7 in both cases.

4.9 Forgetting Factor and Initial State
---------------------------------------

lambda is held in the register LAMBDA in Q0.16, and its reciprocal in the
register LAMBDA_INV in Q1.16 (17 bits). Software writes LAMBDA_INV as
round(2^16 / lambda). The hardware does not check one against the other.

The supported range of LAMBDA is 58982 to 65471. Software writes LAMBDA as
round(2^16 lambda), so lambda 0.9 to 0.999 give LAMBDA 58982 to 65470 and
LAMBDA_INV 72818 to 65602; 65471, the largest code of the range, stands for
lambda 0.99901 (LAMBDA_INV 65601). The model and the vector generator use the
same codes. Below LAMBDA 2^15 the normalization of section 4.5 is undefined, so
values outside the range are not supported.

The initial state of every slot, written by the initialization sweep and by the
keep rule, is H = 0 and P = delta I with delta = 0.5 (p00 = p11 = 65536).

The model gives the magnitude bias and the phase error of H below
(``python3 model/bias.py``: noise-free slots run to steady state with entry
magnitudes of 0.25 and 0.5, three seeds). A static channel with nothing pending
uses the exact phasor (1, 0), and its bias comes from the rounding of the
recursion alone. With a phase step in every block, each step is measured as the
phase unit measures it: the vectoring CORDIC of section 5.4 takes the product
of two 17-bit correlation peaks one block apart, on a channel that turns by
the step exactly. Each 12-bit phasor misses its angle and magnitude by up to
about 2^-10, and a miss repeated every block would build up to about that miss
divided by 1 - lambda. The conversion of section 5.5 therefore carries both
misses forward, the angle in the pending angle and the magnitude in the running
excess XR, so that they cancel over the following blocks instead of adding up.

The worst figure for each lambda is given in the following table, as
``python3 model/bias.py`` prints it for the model of release 2.1 (the model
with the patch of ECO 1 applied). The phase error is the mean angle of h
against the true entry over the settled half of the run, worst entry and step.

======  ========  ==============  ==========  ===========
lambda  static    constant step   difference  phase error
        channel   per block,      to static   with steps
                  0.05 to 20 deg
======  ========  ==============  ==========  ===========
0.9     -0.38 %   -0.17 %         0.21 pp     0.12 deg
0.92    -0.32 %   -0.29 %         0.03 pp     0.17 deg
0.95    -0.55 %   -0.55 %         0.00 pp     0.30 deg
0.98    -1.28 %   -1.37 %         0.09 pp     0.77 deg
0.99    -2.17 %   -2.40 %         0.23 pp     1.03 deg
0.995   -2.87 %   -3.40 %         0.53 pp     1.69 deg
0.998   -3.22 %   -4.18 %         0.96 pp     3.35 deg
0.999   -3.42 %   -5.28 %         1.86 pp     5.44 deg
======  ========  ==============  ==========  ===========

A phase step in every block biases H by at most 1.86 percentage points more
than a static channel over the supported range, within the target of 2 points.
The static column is that of release 2.0, since a block with nothing pending
uses the exact phasor and rotates with no remainder. The phase error is at
most 1.0 degree up to lambda 0.98 and reaches 1.03 degrees at 0.99 and 5.44 at
0.999, so the target of 1.0 degree at every supported lambda is not met above
lambda 0.98 (listed in the README). The same run of release 2.0's model, with
its steps measured the same way, gives the following worst figures:

======  ==========  ===========
lambda  difference  phase error
        to static   with steps
======  ==========  ===========
0.99    0.02 pp     2.09 deg
0.995   0.27 pp     4.19 deg
0.998   3.93 pp     10.43 deg
0.999   5.14 pp     14.46 deg
======  ==========  ===========

Release 2.0's table (9.17 degrees and 1.84 points at lambda 0.999) fed the
conversion each step exactly, rounded to 20 bits, and left out the error of
the vectoring CORDIC, which is the largest part at high lambda; with the steps
measured, release 2.0 also misses the magnitude target at lambda 0.998 and
0.999. ``python3 model/bias.py --exact-steps`` gives the comparison with exact
steps.

The phase error has three sources. The measured step misses its angle by up
to 20.8 2^-20 turns in release 2.0 and 0.89 in release 2.1 (section 5.4). The
angle AP that a conversion reports misses the angle that its phasor applies by
up to 4.0 and 0.54 (section 5.5). Both repeat block after block for a constant
step, and no carry removes them, since the pending angle balances the reported
angles, not the applied ones. What is left in release 2.1 comes from the
update path, as three model runs at lambda 0.999 show (entry magnitude 0.25,
one seed): with exact steps and with AP replaced by the exact angle of each
phasor, the error is still 5.1 degrees for a step of 0.05 degree and 1.9 for
1 degree. A rotation carry of 9 bits instead of 4 (section 4.1) takes the
first to 0.4 degree and leaves the second at 1.8. The remainder of a small
rotation is thus lost in the carry's 4 bits, and the rest in the rounding of the
update itself, whose correction e conj(k) rounds to zero at lambda 0.999 for
errors of that size. A wider carry needs 40 more state bits a slot, which the
state banks' words do not hold (section 7), so release 2.1 leaves both.

5. Guard Windows and Phase
==========================

5.1 Golay Pair
--------------

Stream 0 sends Ga64 and stream 1 sends Gb64. The pair is built from
a_1 = b_1 = [+1] by a_2n = [a_n, b_n] and b_2n = [a_n, -b_n], element 0 first.
The following table gives the sequences as 64-bit words, in which bit j = 1
means g[j] = -1 and bit j = 0 means g[j] = +1.

======  ========  ========================
Stream  Sequence  Word, bit 0 = element 0
======  ========  ========================
0       Ga64      0xb8b7b8484748b848
1       Gb64      0x474847b74748b848
======  ========  ========================

5.2 Correlation and Lag
-----------------------

A window holds the 64 guard chips of one burst. Beat m of the burst (0 to 31)
carries chips n = 2m and 2m + 1. tau is the TAU value active at the window's
first beat. For chain c, stream s and lag l from -4 to +3, with v_c[n] the
chip of chain c::

    C[c][s][l] = sum over n = 0..63 of v_c[n] * g_s[(n - tau - l) mod 64]

I and Q are correlated separately, in 17 bits, exactly. Lag l therefore stands
for an absolute delay of tau + l chips (mod 64), and a chain whose chips carry
g_s delayed by D chips peaks at l = D - tau.

Each correlator forms sum = v[2m] + v[2m+1] and diff = v[2m] - v[2m+1] once per
beat. Each of its 16 accumulators adds or subtracts the sum where its two
sequence signs for the beat agree, and the difference where they differ. This
is the add and subtract structure of the butterfly unit of "The Design of a
Vector-Radix 2DFFT Chip", section 3.1, and no multiplier is used.

5.3 Peak and Phase Step
-----------------------

The score of a lag is ``|C.I| + |C.Q|``. The peak lag is the lag with the largest
score, the lowest lag on a tie.

Each chain and stream (index cs = 2c + s) keeps a reference: a valid flag, a
reference delay rd (6 bits, absolute) and a reference value RV (17-bit I and
Q). A core reset clears the valid flags. At the end of each window the four
references are processed in the order cs = 0, 1, 2, 3::

    if valid:
        l* = ((rd - tau + 32) mod 64) - 32
        if -4 <= l* <= 3:
            zr = Cr[l*]*RVr + Ci[l*]*RVi          35 bits, exact
            zi = Ci[l*]*RVr - Cr[l*]*RVi
            if zr == 0 and zi == 0:
                has_step[cs] = 0                        no angle to measure
            else:
                step[cs] = vectoring angle of (zr, zi)  section 5.4
                has_step[cs] = 1
        else:
            has_step[cs] = 0
    else:
        has_step[cs] = 0
    rd = (tau + peak) mod 64
    RV = C[peak]
    valid = 1

The step is measured at the previous window's peak delay, not at the new peak,
so a peak that moves between two paths cannot corrupt it. The reference delay
is absolute, so a change of TAU cannot pair two different path delays. A step
whose reference delay has left the lag window is dropped, and the first window
after a core reset only sets the references.

5.4 Vectoring CORDIC
--------------------

Angles are 20-bit, with 2^20 a full turn, and wrap. The shared iterative CORDIC
accumulates its angle with four guard bits, in 2^-24 turns, and uses the angles
below, each round(atan(2^-i) 2^24 / 2 pi). Both modes take the first 14; the
vectoring mode's fine stage takes the last six::

    A[0..19] = 2097152, 1238021, 654136, 332050, 166669, 83416, 41718, 20860,
               10430, 5215, 2608, 1304, 652, 326, 163, 81, 41, 20, 10, 5

The vectoring mode turns (zr, zi) into its angle. x and y are 38 bits wide, so
they never overflow::

    x = zr, y = zi, z = 0
    if x < 0:
        if y >= 0: (x, y) = (y, -x), z = 2^22
        else:      (x, y) = (-y, x), z = -2^22
    for i in 0..13:
        if y >= 0: (x, y) = (x + (y >>> i), y - (x >>> i)), z = z + A[i]
        else:      (x, y) = (x - (y >>> i), y + (x >>> i)), z = z - A[i]
    for i in 14..19:                                      fine stage, x held
        if y >= 0: y = y - (x >>> i), z = z + A[i]
        else:      y = y + (x >>> i), z = z - A[i]
    angle = rnd(z, 4) mod 2^20

After iteration 13, abs(y) is at most about 2^-13 x, and each further iteration
would change x by at most 2^-27 of itself, so the fine stage holds x and only
halves the angle left in y. It is a separate unit beside the shared CORDIC and
runs in the six enabled cycles after the vectoring job, so the window schedule
of section 5.6 is unchanged (section 5.7).

The error of a measured step, in 2^-20 turns, has four parts. A step is
measured once a block, and for a constant step each part repeats with one sign
block after block, so the tracker rotates H by the sum of the errors of all
earlier steps, and the recursion, whose memory is about 1 / (1 - lambda) blocks,
lets H lag by about that many blocks' errors (1,008 at LAMBDA 65471, lambda
0.999008):

=========================  =================  =================  ===========================
Part                       Release 2.0        Release 2.1        Bound, 2^-20 turns
=========================  =================  =================  ===========================
angle left after the last  14 iterations      20 iterations      atan(2^-(n-1)) 2^20 / 2 pi:
iteration                                                        20.4 (n = 14), 0.32 (20)
rounding of the table      to 2^-20           to 2^-24           n / 2 LSB: 7.0, 0.63
final rounding             none (exact sum)   to 20 bits         0.5
truncation of x and y      shifts floor       shifts floor       about 0.4 at a product of 2^20
total                                                            27.4, 1.45
measured, constant steps   up to 20.8         up to 0.89
of 0.05 to 20 degrees
=========================  =================  =================  ===========================

The measured figures come from ``python3 model/step_error.py``, which feeds
the vectoring CORDIC the product C conj(RV) of section 5.3 for peaks of 8,000
to 60,000 in magnitude at random start angles, for each step of the table of
section 4.9, of either sign, 64 samples each; the figures are the worst of
those samples, not bounds (the review of release 2.1, in the cht Design Review,
section 8, reached 0.97 with 200,000 samples of its own). The products are then 2^25 or more in magnitude,
where the floor of the shifts adds under 0.1; it adds about 0.4 at a product
of 2^20 and about 8 at 2^16, so weak guard correlations measure less
precisely. What builds up block after block is the mean error of a constant
step, which is about a tenth of the worst. The angle accumulator is 24 bits
wide and wraps modulo a full turn, so the quadrant's start angle of -2^22 and
the rounding at the wrap need no special case. With
release 2.0's 14 iterations a constant step is measured up to 20.8 2^-20 turns
off, which at lambda 0.999 let H lag by up to 14.5 degrees (section 4.9).

5.5 Rotation CORDIC and Phasor Selection
----------------------------------------

The rotation mode converts a 20-bit angle alpha into a Q2.10 phasor, using a
magnitude target Et (section 5.6). It carries four guard bits in the angle, as
the vectoring mode does, and four more fraction bits in x and y: the start
value 2547003 is round(K 2^22) in Q2.22, where K = 0.607253 is the product of
1/sqrt(1 + 2^-2i) for i = 0 to 13. The conversion returns the phasor (c, s),
its magnitude excess X and the angle AP that the phasor applies::

    conv(alpha, Et):
    if alpha == 0: return (1024, 0), X = 0, AP = 0
    treat alpha as signed 20-bit
    if alpha >= 2^18 or alpha < -2^18: flip = 1, a = alpha - 2^19 (wrapped to signed 20-bit)
    else: flip = 0, a = alpha
    x = 2547003, y = 0, z = a * 2^4
    for i in 0..13:
        if z >= 0: (x, y) = (x - (y >>> i), y + (x >>> i)), z = z - A[i]
        else:      (x, y) = (x + (y >>> i), y - (x >>> i)), z = z + A[i]
    if flip: (x, y) = (-x, -y)
    c0 = rnd(x, 12), s0 = rnd(y, 12)
    for (c, s) in (c0, s0), (c0 - 1, s0), (c0 + 1, s0), (c0, s0 - 1), (c0, s0 + 1):
        X = c*c + s*s - 2^20
        pick the first (c, s) with the least |X + Et|
    X  = sat14(X)
    M  = x*s - y*c                                  exact
    AP = rnd(alpha * 2^4 - z + rnd(163*M, 18), 4) mod 2^20
    return (c, s), X, AP

(x, y) is the phasor to 22 fraction bits, and its angle is alpha - z 2^-4 to
within the rounding of the table and the floor of the shifts. x and y stay
within 2^22 (1 + 2^-14), so c and s stay within 1026 and need no saturation. Of
the rounded point and its four neighbours, the one whose squared magnitude
1 + X 2^-20 comes nearest to 1 - Et 2^-20 is chosen, so the magnitude error of
one phasor cancels the running excess Et of those applied before it. Moving c
or s by one changes the magnitude by at least 0.7 2^-10 in either direction, so
a point on each side of the target is always among the five. The choice is a
selection, not a narrowing, and no rounding rule applies to it. M 2^-32 is the
angle in radians from (x, y) to the chosen point, to first order, and
rnd(163 M, 18) is that angle in 2^-24 turns (163 / 2^18 = 1 / 1608.2, against
2^8 2 pi = 1608.5). AP is the angle that the chosen point applies, rounded once
to 20 bits. The part of alpha that the point does not apply stays pending
(section 5.6), so the selection leaves no lasting error in the applied angle.

An error in AP repeats block after block for a constant step, as the error of a
measured step does (section 5.4), since the pending angle then takes back only
AP and H turns by the chosen point's true angle. In release 2.0, with 18
fraction bits in x and y, a 20-bit table and AP = alpha - z + rnd(163 M, 18),
AP missed that angle by up to 4.0 2^-20 turns on constant steps, mostly from
the floor of the shifts, which takes up to half an LSB of 2^-18 off x or y in
each iteration. With four more fraction bits and the guard bits it misses by
up to 0.54 on the samples of ``python3 model/step_error.py`` (0.88 over all
angles in the review's sweep, cht Design Review, section 8). What repeats for
a constant step is the mean error, about 0.1 for the step and up to about 0.3
for AP.

The magnitude of a phasor can exceed 1.0 by up to about 2^-10, so a rotation
can grow an entry of H by that factor before the update. The running excess
keeps the product of the applied magnitudes within about 2^-10 of 1.0, and h'
saturates as section 4.1 states.

5.6 Pending Angles, Ownership and Commit Schedule
-------------------------------------------------

Each guard window belongs to a bin block. The owner of a window is the first
bin block whose pair 0 beat comes after the window's last beat, and the
modem must send the window of bin block b within the limits given in the cht
Channel Tracker Interface, section 5.5. Decision block b applies the steps of
windows owned by bin blocks up to b when bin block b - 1 has had its decision
block, and never a step of a later block; after a bin block without one, the
next decision block can apply the step of its own window one block late, as
after a refused block, and the balance of applied and pending angles holds.

Each cs keeps the following state. A core reset sets every angle and X to 0
and both phasors to (1024, 0).

========  =====  ==================================================================
Name      Bits   Contents
========  =====  ==================================================================
PR        20     pending angle for the next decision block, steps and residues
PN        20     pending angle of steps owned by the bin block after that block's
PH        24     phasor that the next decision block applies
XH, AH    14,20  magnitude excess and applied angle of PH
PHN       24     phasor that the decision block after it applies
XHN, AHN  14,20  magnitude excess and applied angle of PHN
XR        14     running magnitude excess of the phasors already applied
========  =====  ==================================================================

The unit also records, for each bin parity q, whether a decision block of
parity q, enabled or ignored, has started since the last bin block of parity q
started (DS[q], set by the decision pair 0 beat and cleared by the bin pair 0
beat of that parity, the bin beat acting second in one cycle). A core reset
clears all of this state, DS and the owner of the window in progress, and
drops the processing of that window, so no commit follows the reset.

A refused decision block (cht Channel Tracker Interface, section 5.2) is an
ignored block here: it sets DS[q] and changes nothing else. So a refused block
between a window's snapshot and its commit, or a refused block that a waiting
step counted on as the owner's previous block, leaves the step applied one
block late, as an ignored block after a core reset does; the balance of applied
and pending angles holds.

When an enabled decision block starts (the enabled cycle of its pair 0 beat),
it applies PH to all of its updates, presents PH once as a phasor beat, and
hands the state on::

    XR = sat14(XR + XH)
    PR = PR - AH + PN
    (PH, XH, AH) = (PHN, XHN, AHN)
    PN = 0, (PHN, XHN, AHN) = ((1024, 0), 0, 0)

PR - AH is the part of the pending angle that the applied phasor did not
apply, which the next conversion includes. An ignored decision block changes
nothing.

The processing of a window runs on a fixed schedule, counted in enabled cycles
from the enabled cycle tw of the window's last beat, as listed in the following
table.

========  =============  ================================
Step      Enabled cycle  Value
========  =============  ================================
Snapshot  tw + DSNAP     DSNAP = 74
Commit    tw + DPHASE    DPHASE = 206, below 256
========  =============  ================================

At tw the unit notes the parity q* of the last bin block to start at or before
tw, if any. The window's owner is the bin block after it, and the owner's
steps must wait while the decision block of the bin block before it has not
started. At the phase snapshot, with the state and DS as left by a decision
block start in that cycle, and with nx(XR, X) = sat14(XR + X), each cs with a
step forms two conversions::

    started = (no bin block at or before tw) or DS[q*]
    if started: alpha_B = PR + step,                 Et_B = XR
    else:       alpha_B = PR - AH + PN + step,       Et_B = nx(XR, XH)
    alpha_A = PR - AH + PN - AHN + step,             Et_A = nx(nx(XR, XH), XHN)
    B = conv(alpha_B, Et_B), A = conv(alpha_A, Et_A)

At the commit, with DS as it was before a decision block start in the same
cycle, which acts after the commit, each cs with a step is updated as follows,
and a cs without a step is left unchanged::

    wait = (a bin block started at or before tw) and not DS[q*]
    took = an enabled decision block started in cycles tw + DSNAP + 1 to tw + DPHASE - 1
    if not wait:
        PR = PR + step
        if not (started and took): (PH, XH, AH) = B
    else:
        PN = PN + step, (PHN, XHN, AHN) = (A if took else B)

Within the modem's limits at most one decision block starts between the
snapshot and the commit, and the conversion chosen at the commit is exactly the
one for the state that the next two decision blocks will see: B for the next
block when no block starts in between or when the owner's previous block
starts, A when the block before that starts. An enabled start after the
snapshot of a window whose owner's previous block had already started happens
only outside the limits, and the commit then leaves the phasor that start
handed on. An ignored start between the snapshot and the commit, which happens
only after a core reset or with a refused block, leaves B converted for a hand-on that did not take
place, and an earlier step is then applied one block late. In every case each
measured step is applied exactly once, since a start always subtracts the
angle that its phasor applies. PR and PN change only by the steps, the handing
on and the applied angles, so the sum of the angles applied and pending always
equals the sum of the measured steps.

5.7 Schedule of the Fine Stage
------------------------------

The phase unit counts the enabled cycles after a window's last beat in slots of
15 cycles. The shared CORDIC loads job j in the last cycle of slot j and
iterates it in the first 14 cycles of slot j + 1: the vectoring of cs = j for j
= 0 to 3, then conversions A and B of each cs in slots 4 to 11. In release 2.0
the angle of vectoring job cs was taken as the step at the end of slot cs + 1.
In release 2.1 the fine stage takes x, y and the 24-bit angle of the job in that
cycle, runs its six iterations in the first six cycles of slot cs + 2, and
writes the rounded step in the seventh. The step of cs is first read when
conversion A of cs loads at the end of slot cs + 4, so every step is written
two slots before its first use, and the shared CORDIC, the phase snapshot at
tw + DSNAP and the commit at tw + DPHASE keep their cycles. has_step is decided
from the product as before. The snapshot takes the base angles of section 5.6
(PR, PN, the applied angles and the excesses); each conversion adds its cs's
step to its base when it loads, so the step of cs = 3, written after the
snapshot, is still in time, as it was in release 2.0.

6. Latency
==========

The latency of a tracked bin is counted in enabled cycles from its decision beat
to its matrix beat, as defined in the cht Channel Tracker Interface, section 4.5.
It is the same for every bin and at most 32 enabled cycles, as the equalizer's
schedule assumes.

The following table is the latency budget for G = 64 with one entry unit. It
counts the west port register as the first cycle. The RTL must meet or improve
it.

==========================================  ======  ==========
Step                                        Cycles  Cumulative
==========================================  ======  ==========
West port register                          1       1
Slot decode and SRAM address register       1       2
SRAM read, output register                  1       3
u = P d (multiply, add, round)              3       6
Re(d^H u), clamp, add lambda                3       9
Normalize, seed table                       2       11
Newton step (two multiplies, one subtract)  5       16
k = u r, shift and round                    3       19
Entry update, four entries in turn          5       24
Round, saturate, east port register         1       25
==========================================  ======  ==========

Rotation and error run beside the gain path and finish by cycle 12. The P update
is off the latency path; the plan had it write back near cycle 28, and the RTL
writes it in stage 24 (section 6.1). The budget is 25 cycles at G = 32 or 64,
which leaves at least 7 cycles for timing fixes.

The latency of the RTL is 22 enabled cycles for every bin at G = 32 or 64. The
testbench measures it at G = 64 in every run.

6.1 Update Schedule
-------------------

An update is in stage s in its s-th enabled cycle after its decision beat. In
stage 1 it issues its SRAM reads from the slot address, in stage 2 the read data
arrives, and in stage 22 it leaves as the matrix beat, which gives the latency of
22. A register of stage s is written at the edge that begins stage s, from
values present in stage s - 1. Tracked decision beats of a block are S/2 pairs
apart, which is L enabled cycles (four at G = 64, eight at G = 32), and pair 0
of a decision block comes at least L enabled cycles after pair 255 of the one
before (cht Channel Tracker Interface, section 5.2). Stalls hold every register.
So an update enters a stage at most once in any four enabled cycles, and a
register of stage s holds its update's value through stages s to s + 3. The
pipeline is built on this rule in two ways. It relies on the stream rules of the
interface: two decision blocks less than L enabled cycles apart, which the
interface does not allow, would let one update overwrite the carried values of
the one before, so from release 2.1 such a block is refused at its pair 0 beat
(cht Channel Tracker Interface, section 5.2) and makes no update.

The state banks rely on a second rule: a slot's two updates are at least 24
enabled cycles apart, so that the second reads the slot (stage 1) after the
first has written H (stage 22) and P (stage 24). Within a stream of whole
blocks they are at least 256 apart. A refused pair 0 beat that cuts an
enabled block breaks this: the next block, in another slot order, can reach
a slot of the cut block g + 1 enabled cycles after that block's last update,
for a gap g from the cut, as few as L + 1. From the release after 2.3 a pair
0 beat less than 23 enabled cycles after a cut (the cut gap) is refused
(interface, section 5.2), so g + 1 >= 24. Releases 2.1 to 2.3 judged the gap
after a cut against L alone (design review, section 11, G1).

The cut gap was chosen over forwarding. The fix had to keep the latency, the
stall as an input (no backpressure on the west ports), the model's bit-exact
output, the throughput of an uncut stream and one read and one write per slot
in each bank. Forwarding can serve a second update only once the first's
result exists: H from stage 22 and P from stage 24, used by the second update
from its stage 3, so D of 21 to 23 at best, against D of L + 1 = 5 and up
that a cut allows. Every D below needs a rule that the interface states and
the model shares, and with such a rule in place forwarding would save three
cycles of the cut gap at the cost of a bypass of H, P and the carries into
the entry unit's and the gain path's first stages, which are among the
paths that the speed grade of section 15 must close. The cut gap costs a
5-bit wait count in the input unit, which replaces the gap counter, and
touches no state bank, no pipeline stage and no uncut stream: there a block
starts at least L after a pair 255 beat, as before.

First, a value that is needed in a later stage is carried by registers four
stages apart instead of one register a stage, and each use reads the register
whose four stages cover it. The table lists every value of the gain path and of
the P update that is held for more than one stage:

===============  =========================  =========================================
Value            Registers in stages        Used in stages
===============  =========================  =========================================
slot and index   2, 6, 10, 14, 18           2 to 21; slot from the address in 1
write addresses  22 (slot), 22 (index)      22 (H write, matrix index), 24 (P write)
d                2, 3                       3 to 6 (entry unit, u = P d, Re(d^H u))
y, H, carries    3                          3 to 6 (entry unit)
read
phasors          3                          3 to 6 (entry unit)
lambda           3                          6 (denominator)
1/lambda         3, 5, 9, 13, 17            17 to 20 (P update)
P                3, 7, 11, 15; p01 Q in 19  3 (u = P d), 16 to 19 (P update)
u                5, 9, 13; u1 in 17         5, 13, 14, 15 to 18
r1 and E         13                         13 to 15 (gain)
k0, k1           15, 16                     15 to 18, 16 to 19
p'               18, 19, 20, 21             19 to 21 (keep operands, P candidate)
P candidate      22                         24 (P write)
carries written  10, 14, 18, 22             24 (P write)
===============  =========================  =========================================

LAMBDA and LAMBDA_INV reach the pipeline as a block copy, taken in the enabled
cycle after an enabled decision block's pair 0 beat (with the value of a
commit copied in that same cycle; a refused or ignored pair 0 takes no copy,
so the last update of the block before keeps its values) and held until the
next decision block starts. The stage 3 register of
an update therefore holds the values active at the start of its decision block,
also for the last update of a block when a commit is copied in the cycles after
its pair 255 beat, and each update carries its own 1/lambda to its P update. The
phasors of a decision block are taken the same way and reach the entry unit
through the stage 3 register. The entry unit keeps its own schedule, one entry an
enabled cycle: entry j (h[0][0], h[0][1], h[1][0], h[1][1]) is fed in stage
3 + j, takes its gain in stage 15 + j and leaves its new H in stage 18 + j; its
values move through one register a cycle, because a new entry arrives every
cycle.

Second, the steps off the latency path use one set of multipliers for the parts
of an update in turn, one part an enabled cycle. Each shared unit takes its part
from the stage valid bits of the pipeline, which are control registers cleared by
a core reset: the k multipliers from stages 13 and 14, k u^H from 15 to 18, m from
16 to 19, 1/lambda from 17 to 20 and the keep operands from 19 to 21. At most one
update is in each group of stages, there is no counter of the slot's phase, and a
unit whose stages hold no update is idle. The gain k forms k0 = u0 r1 in
stage 13 and k1 = u1 r1 in stage 14 with two multipliers, and rounds each in the
next stage, so k0 is held in stages 15 to 18 and k1 in stages 16 to 19, where the
entry unit takes k0 for its entries in stages 15 and 17 and k1 for those in
stages 16 and 18. The P update (section 4.8) takes its four parts in the order
p00, p11, p01 I, p01 Q:

=====  ===============================  ==================  ===================
Part   k u^H products, two multipliers  m = rnd(...)        p' = rnd(m / lambda)
=====  ===============================  ==================  ===================
p00    k0r u0r, k0i u0i in stage 15     stage 16            stage 17
p11    k1r u1r, k1i u1i in stage 16     stage 17            stage 18
p01 I  k0r u1r, k0i u1i in stage 17     stage 18            stage 19
p01 Q  k0i u1r, k0r u1i in stage 18     stage 19            stage 20
=====  ===============================  ==================  ===================

Each part's p' is registered in the next stage, 18 to 21. One multiplier then
forms the keep rule's products from operands registered in stages 20 (p00' and
p11'), 21 (p01r') and 22 (p01i'), so the products p00' p11', p01r'^2 and p01i'^2
are registered in stages 21, 22 and 23, and the margin is accumulated from
them: the margin register is loaded with p00' p11' in stage 22 and
less p01r'^2 in stage 23, never from its own earlier value at the first product,
and keep = range test and (margin - p01i'^2 > 0) is registered in stage 24. The
operands are the low 18 bits of each p', which the range test makes exact: a
p' out of range writes delta I whatever the margin. The products are exact at
36 bits and the margin at 38. The four p' and their range test are registered in
stage 22, the keep decision in stage 24, and the P bank and its carries are written in stage 24
with the new P or with delta I. The bank accesses are those of section 7: each
state bank is read in stage 1 and written once (H in stage 22, P in stage 24)
in each update, so reads of one bank stay L cycles apart, and so do writes; no
access is added.

7. Memories
===========

All six memories are the kit's ``fakeram7_128x64``, a single-port SRAM of 128
words of 64 bits, 16.72 x 21.6 um, with its 138 signal pins on its left edge on
M4 and its supply on M4 stripes. Each sits behind the wrapper ``cht_sram``. Read
data appears in the cycle after the access edge and is held while ``ce_in`` is
low, as a compiled single-port SRAM does. The project's behavioural model of the
macro does the same, because the kit's model drives its outputs to X on an edge
with ``ce_in`` low, which a stall in the cycle after a read would pass on. The
macro's timing rests on an abstract model, so every SRAM figure in this document
is an estimate.

The instances and their word layouts are listed in the following table. Unused
bits are written as zero.

====================  =================  ==============================  =============  ================
Instance              Content            Word layout                     Read           Write
====================  =================  ==============================  =============  ================
u_bin_buffer/u_bank0  y of both chains,  [23:0] chain 0 (I [11:0], Q     decision beat  tracked bin beat
                      parity 0           [23:12]), [47:24] chain 1
u_bin_buffer/u_bank1  y of both chains,  as u_bank0                      decision beat  tracked bin beat
                      parity 1
u_state/u_h_row0      H row of chain 0   [27:0] h[0][0] (I [13:0], Q     update start   entry update
                                         [27:14]), [55:28] h[0][1]
u_state/u_h_row1      H row of chain 1   [27:0] h[1][0], [55:28]         update start   entry update
                                         h[1][1]
u_state/u_p_diag      p00, p11, carries  [17:0] p00, [35:18] p11,        update start   P update
                      of row 0           [43:36] carries of h[0][0],
                                         [51:44] of h[0][1]
u_state/u_p_off       p01, carries of    [17:0] p01 I, [35:18] p01 Q,    update start   P update
                      row 1              [43:36] carries of h[1][0],
                                         [51:44] of h[1][1]
====================  =================  ==============================  =============  ================

A carry byte holds cr in its low and ci in its high four bits. The carries of
an update leave the entry unit before its P is ready, so they are carried to the
P write in registers four stages apart (section 6.1). Each state bank is read once and written once in every update slot. Reads of one
bank are at least L >= 4 cycles apart, and so are the writes of one bank as the
pipeline issues them. A read takes the port,
and a write that meets a read waits one cycle in a holding register, one for
each bank, with its own address and data. A held write can therefore come L - 1
cycles before the next write of the bank, which is harmless because the port
takes one access a cycle. A slot is updated once a block, and a block that follows a
cut block starts at least 23 enabled cycles after the cut (section 6.1), so a
slot's two updates are at least 24 enabled cycles apart: the second reads
the slot in its stage 1, at the earliest in stage 25 of the first, after the
first's P write in stage 24. That write waits one cycle only when a read takes
the port in stage 24, and the next read of the bank then comes L cycles later,
so a read never needs the held write.
The bin buffer uses the same rule. Its minimum decision delay of 8 cycles keeps a
read from meeting a held write to its own address, and its maximum of 480 cycles
keeps block b+2 from overwriting block b before its decisions arrive.

Every SRAM enable is the access request AND the enabled cycle, so the stall
register gates every SRAM access.

8. Clocks, Resets and Modes
===========================

8.1 Clocks
----------

The two clocks are asynchronous to each other. Their periods by mode are listed
in the following table.

=======  ========  =====  ==================================================
Clock    func      shift  Domain
=======  ========  =====  ==================================================
clk      1.136 ns  10 ns  datapath, memories, sequencer, stall register
cfg_clk  9.09 ns   10 ns  register file, register side of the crossings
=======  ========  =====  ==================================================

8.2 Resets
----------

``rst_n`` resets the ``clk`` domain (the core) and ``cfg_rst_n`` the ``cfg_clk``
domain (the register file). Each is asserted asynchronously and released through
a two-stage synchronizer in its own domain. The flip-flops of the two reset
synchronizers are the only ones with an asynchronous reset. Control flip-flops reset synchronously from
the synchronized reset and datapath flip-flops have no reset, so every other
flip-flop maps to a scan flop.

A core reset clears the stall register, and the synchronized reset forces every
clock-gate enable on, so the reset acts even while the stall pin is high. It
clears the control state, the bank flags, the references and the pending angles,
and returns the active configuration to its defaults. After release the core
writes H = 0 and P = delta I into all 128 words of the state banks, one word per
enabled cycle, and then becomes ready. What each reset alone does at the ports
is specified in the cht Channel Tracker Interface, section 8.

8.3 Crossings
-------------

Configuration crosses to ``clk`` through a four-phase request and acknowledge. A
write to COMMIT loads a hold register (LAMBDA, LAMBDA_INV and TAU) that has no
reset, and the core copies that register into its active configuration under the
rules of the cht Channel Tracker Interface, section 7. Only the request and
acknowledge flip-flops are reset, each side its own, so a commit pending at a
configuration reset takes effect whole or not at all. The register side's
synchronizer of the acknowledge resets to 1, so that after a configuration
reset no request goes out before the core's acknowledge has crossed low, and
a COMMIT accepted with no commit pending loads the hold register at its
write, whenever its request goes out.

Status crosses back as a snapshot qualified by a synchronized toggle. The
core takes one snapshot after another: it holds each until the register
side's echo has crossed back, and takes the next in the first enabled cycle
after, so one follows each decision block start, each configuration copy and
the end of the initialization sweep. From the release after 2.3 the register
side drops the first snapshot that reaches it after a configuration reset,
which may have been taken before the reset or before a copy just ahead of it,
and shows the next; the interface (section 6.2) bounds in ``cfg_clk`` cycles
when a read returns a snapshot taken after a copy or after a configuration
reset. The core's readiness and its reset notice
cross as levels. From release 2.1 the toggle of refused decision blocks crosses
as well, through a two-flop synchronizer and two more registers, one cycle
behind the reset notice (cht Channel Tracker Interface, section 6.3). From
release 2.3 the toggle flips at most once in 32 enabled cycles, for a request
that the refused blocks set (section 14.2), so that the register side sees
each flip apart. Every crossing uses ``cht_sync``.

8.4 Modes
---------

The modes are ``func`` (``scan_en`` = 0) and ``shift`` (``scan_en`` = 1, both
clocks at 100 MHz). There are sixteen scan chains. A chain never mixes clock
domains and never ends on the first stage of a synchronizer. Clock gates take
``scan_en`` on their test enable.

9. Stall
========

``stall`` is registered once at the port. The stall register's output reaches
every clock-gate enable, every enable of an ungated register and every SRAM
enable in the next cycle, with no timing exception. A copy of the stall
register (``stall_east_q`` in the sequencer) takes the same pin at the same
edge and drives only the two east valids, so that the output budget does not
carry the main register's net; both are cleared by a core reset and held by
no stall. The stall register itself,
the reset synchronizers and the crossing synchronizers are the only ``clk``
registers that it does not hold. The port-level timing is specified in the cht
Channel Tracker Interface, section 4.

Pipeline registers are grouped behind clock gates, so that the stall net
drives some hundreds of enables rather than ten thousand flip-flops. The plan
estimated about 310 gates of about 32 registers; the netlist has 92 gates, and
the registers that are not behind a gate take ``stall`` into their own enable
logic. In release 2.0 (run 019) the stall register's net reaches 92 gate
enables, 347 register inputs and 6 SRAM enables, through a buffer tree that
repair builds by location under the fanout limit.

The stall register has no fixed place: the placer puts it where its loads pull
it. In run 019 it sits at (96.4, 73.4) um, 24 um east of the core centre, 98 um
from the ``stall`` pin at mid-height of the west edge and 166 um from the
farthest core corner. The project's stall-slack script measures every path
below on the routed layout, so the place is judged by the slacks rather than
held by a fence.

The time available to each stall path at the slow corner is derived in the
following table, with the setup uncertainty of 35 ps and the clock insertion
delay, planned at up to 300 ps (section 11) and built at about 200 ps. The
clock pin of a gate sits one gate delay, about 65 ps, ahead of the leaves, so
the gate enables have less time than the register enables.

==========================  ============================================================
Path                        Time available before the end point setup
==========================  ============================================================
Pin to stall register       1,136 - 620 (input delay) - 35 + capture insertion: about
                            780 ps at the planned 300 ps, about 680 ps as built
To register enables         1,136 - 35 = 1,101 ps, launch and capture balanced
To SRAM enables             1,101 ps, SRAM clock pins balanced to the leaves
To clock-gate enables       1,101 - 65 = about 1,036 ps
To mat_valid, phasor_valid  1,136 - 35 - 500 (output delay) - launch insertion: about
                            300 ps at the planned 300 ps, about 400 ps as built, from the
                            stall register to the east pins, 68 um from mat_valid in run 019
==========================  ============================================================

A project script reports the worst stall slack separately for registers, clock
gates and SRAM enables. On the released layout of release 2.0 (runs 020 and 021) they
are +266.4 ps to registers, +327.9 ps to clock gates and +488.5 ps to SRAM
enables.

10. Floorplan
=============

10.1 Area and Core Size
-----------------------

Releases 1.0 and 1.1 kept one die, 153.36 x 153.09 um, so that the abstract
stayed where the SoC's floorplan had put it. Release 1.1's area recovery (runs
015 to 018, section 6.1) left its placed design filling 47.7% of that core,
not the 54% of the target. Release 2.0 is the derivative outline for the same
integrator: the same RTL and netlist, the same pins in the same order on the
same edges and layers, in an outline sized at 54% from release 1.1's measured
placement, as derived in the following table.

=======================================  ====================================  ========
Item                                     Figure                                Run
=======================================  ====================================  ========
Cells of release 1.1 at placement,       54,350 cells, 8,298 um2               018
before the tree and hold repair
Taps of release 1.1                      3,751, 109.4 um2 in a 22,173 um2      018
                                         core; they scale with the core
SRAMs, 6 x 16.72 x 21.6 um               2,167 um2
Placed utilization aimed at              53.75%, the middle of 53.5% to 54.0%
Core needed                              (8,298 + 2,167) / (0.5375 - 109.4 /
                                         22,173) = 19,649 um2
Core, whole sites and rows               2,596 sites of 0.054 um by 519 rows
                                         of 0.27 um: 140.184 x 140.130 um,
                                         19,644 um2
Core aspect ratio                        1.000, within 0.8 to 1.25
Die, core plus 2.16 um on each side      144.504 x 144.450 um, 20,874 um2,
                                         within the goal of 21,000 um2 of
                                         releases 2.0 to 2.3 (23,000 um2
                                         from the speed grade, section 15)
Placed utilization, first placement      53.80%, at placement, where the       019
                                         floorplan check holds the target
Placed / routed utilization, released    53.80% / 55.8%, the tree's, hold and  021
                                         repair buffers routed
=======================================  ====================================  ========

The core is square because nothing favours another shape within the aspect
limits: the SRAM row needs 135.3 um of width (section 10.2), which a square
core of 19,644 um2 gives with 4.9 um to spare, and a taller core would only
lengthen the north-south paths from the register file and the clock pin. The
core lies 2.16 um (40 sites, 8 rows) inside each die edge, which leaves room
for the pins.

The floorplan script sums the cell area of the netlist with its flops counted
as scan flops, adds a growth of 13% (measured from synthesis to routing in
runs 002 and 009) and the SRAMs, and stops with an error when the sum exceeds
63% of the core. The floorplan check holds the placed design between 53.5% and
54.0%; it fails on release 1.1's placement (47.7%) and on release 1.0's
(56.5%).

The plan estimated about 48,000 placed instances. Release 2.0 has 57,738 placed
standard cells, taps and fill left out (runs 020 and 021), which is the planned size of
the block at G = 64; release 1.1 had 57,359 in its larger core (run 018) and
release 1.0 73,813. Release 2.0 has 301 more hold buffers (3,154), 42 more
repair buffers and 104 more remaps than release 1.1, and 29 fewer clock-tree
buffers: the denser core clocks some SRAMs later against their registers and
shortens the hops between registers (runs 019 and 020). The estimate was made from the
architecture before the RTL, and the measured block is larger for reasons
that run 015 and release 1.1's measurement name: registers kept as written
for the equivalence and RTL checks (about 5% of the cells), the closure's
phasor selection and rotation carry (14% of the synthesized cells of release
1.0), the scan flops' inverters, and the cells that placement adds (2,853 hold
buffers in release 1.1, mostly at input ports and SRAM inputs, 3,100 repair and
164 port buffers, 345 clock-tree buffers). G = 64 is the smallest G that the
plan allows with this hardware, so G stays at 64; nothing was cut from the
function or added to reach a figure.

10.2 SRAM Row and Pin Channels
------------------------------

The six SRAMs sit in one row along the south core edge, flush with it, in data
flow order from west to east: the two bin banks, the two H rows, ``p_diag`` and
``p_off``. They are unmirrored (R0), with their pins facing west. Each macro
has 138 signal pins on M4 at 0.144 um pitch over 21.3 um of its west edge, so
each has a pin channel of 5 um on its west side, kept free of cells. The channel
gives the pin nets 138 vertical tracks on M3, 104 on M5 and 78 on M7 to leave
northwards, about 2.3 tracks a pin.

The sizes of the row in the core of release 2.0 are given in the following
table.

===================  ======================================================================
Item                 Size
===================  ======================================================================
Macro and channel    16.72 + 5.0 = 21.72 um wide, 21.6 um high
Row length           6 x 21.72 = 130.3 um of the 140.184 um core width; with the
                     5 um channel that the floorplan keeps at the east end, 135.3 um,
                     4.9 um left
Row height           21.6 um (80 rows), 15.4% of the 140.13 um core height; with the
                     1.08 um keep-out north of it, 22.68 um
Area left for cells  19,644 - 135.32 x 22.68 = 16,575 um2, the row with its east channel
                     and north keep-out taken out
Cell density there   8,298 um2 of release 1.1's placed cells and about 97 um2 of taps,
                     50.6%
===================  ======================================================================

10.3 Pins
---------

Pins sit on the edge of their interface, and the south edge has none. On the
west and east edges the pins lie between 26.84 um, 2 um above the keep-out
north of the SRAM row, and 140.29 um, 2 um below the top of the core, so the
pin channels stay free of them: 113.45 um of each edge. Every pitch is a whole
number of routing tracks, and the pin spacing on each edge is given in the
following table.

=====  ====  ==================  ========  ============
Edge   Pins  Span, um            Pitch     Tracks a pin
=====  ====  ==================  ========  ============
West   294   36.588 to 135.036   0.336 um  7 on M4
East   219   34.812 to 139.452   0.480 um  10 on M4
North  112   6.732 to 137.772    0.192 um  4 on M5
South  0
=====  ====  ==================  ========  ============

The west pitch is re-derived for the smaller outline. At release 1.1's 0.384 um
(8 tracks), the 294 west pins span 293 x 0.384 = 112.5 um of the 113.45 um
between the bounds: the run would fill the edge from bound to bound, and with
``stall`` at mid-height it would need 31.50 to 144.01 um, 3.72 um past the
upper bound. At 0.336 um (7 tracks, still six free M4 tracks between two pins)
the run spans 98.4 um, ``stall`` sits at 72.204 um, 0.02 um from the die's
mid-height, and the run keeps 9.7 um to the lower pin bound and 5.3 um to the
upper one (11.7 um to the keep-out and 7.3 um to the core's top). The east pitch stays 0.480 um: its 219 pins span 104.6 um
and end 2.84 um below the core's top (0.84 um below the upper pin bound), as
in release 1.1. The north edge keeps
its pitch; its scan pairs follow the strips, which are 9.346 um wide in this
core.

The order follows the units that each bus feeds, and is the order of release
1.1 on every edge. On the west edge the bin pins are at the south, nearest the
bin banks, and ``stall`` is at mid-height, nearest the core centre. The
decision pins follow above it, and the guard pins are at the north, beside the
correlators. The valid and index pins of each stream lie on the side of its
data that faces ``stall``. On the east edge the matrix pins face the RLS
pipeline and the phasor pins are at the north, nearest the CORDIC. On the north
edge the register port, clocks and resets form one run over the register file,
with ``clk`` at the north centre. The scan chains of ``clk`` are stitched in
strips from west to east by chain number, and each pair of scan pins sits over
the middle of one of 15 strips of equal width. The pins of chain 7, in the
middle strip, and of chain 15, on ``cfg_clk``, join the central run. The order
is given pin by pin in the cht Channel Tracker Interface, section 10. The
floorplan places every pin from the same table of the layout settings, and the
floorplan check holds the placed design to it.

10.4 Regions
------------

The regions are left to the placer, which has no fences; the following table
gives where the first placement of release 2.0 put each unit (run 019), as the
x and y ranges, in um from the die's south-west corner, that hold the middle
80% of the unit's cells. The regions follow the plan of the first floorplan.

============  =========================================================================
Region        Content in the placement of run 019
============  =========================================================================
South edge    the six SRAMs in one row with their pin channels (y 2.2 to 23.8); the
              bin buffer's registers beside the bin banks (x 6 to 18, y 25 to 35) and
              the state banks' registers above the H and P banks (x 77 to 122, y 25 to
              31)
West strip    port registers (x 2 to 12, y 41 to 108), facing the west pins
North-west    the two correlators (x 10 to 56, y 94 to 139), beside the guard pins
Centre        RLS entry units above the state banks (x 23 to 107, y 33 to 56), the
              rest of the update pipeline above them (x 25 to 125, y 37 to 87) and the
              reciprocal at its east end (x 116 to 132, y 66 to 84); the stall
              register near the core centre (96.4, 73.4)
North centre  register file (x 63 to 73, y 108 to 139), crossings and resets, CORDIC
              (x 81 to 92, y 117 to 135), the rest of the phase unit (x 43 to 131, y 95
              to 132), under the clock and register pins
East edge     output registers, facing the east pins
============  =========================================================================

10.5 Power Grid and IR Drop
---------------------------

Supply straps run only on M8 (horizontal) and M9 (vertical). The cells' rails
are on M1 and M2 and are reached by via stacks where the straps cross them. M1
to M7 carry signals.

M9 carries 0.48 um straps of each net every 1.8 um, with a four-column stack
at 0.114 um cut pitch at every crossing of a rail of the same net. M8 carries
0.36 um straps over every third rail, alternating the two nets, joined to the
M9 straps through the stacks' M8 pads. The M9 straps are the block's supply
pins. Narrow straps at a close pitch gave both the lower drop and the lower
congestion, because the drop follows the number of cuts that feed each stretch
of rail and the congestion follows the width of the stacks.

The SRAMs carry their supply only on M4 stripes, 28 of each net at 0.768 um
pitch, each running from 0.048 um to 16.672 um across the macro, and no cell
rail crosses them. At
least one M9 strap of each net therefore runs over every SRAM, with a via stack
onto every M4 stripe of its net that it crosses. A regular M9 pattern meets
this only if its pitch for each net is at most the SRAM width of 16.72 um
minus one strap width. Otherwise straps are added over each SRAM, which the
power grid script finds by query. At 1.8 um, every 16.72 um macro of release
2.0 has at least eight straps of each net wholly over it (16.72 / 1.8 = 9.3
pitches), wherever the row lies under the pattern.

The static IR drop limit is 3% of the supply on each rail, 18.9 mV at 0.63 V,
with each SRAM assumed at 4 mW (6.35 mA). The limit covers the drop inside the
macro, from its supply pins on the M9 straps to every cell and SRAM. The drop of
the SoC grid up to those pins adds to it and is budgeted at the level above.

11. Clock Structure
===================

``clk`` enters at the north centre, and its tree root sits at the core centre,
72 um below the pin. The clock gates sit at one depth of the tree, each placed
beside its cluster of about 32 registers. The ungated sinks (the SRAM clock
pins, the stall register and the synchronizers) hang on the same tree and are
balanced to the gated leaves. The SRAM clock pins have no separate macro tree.

The insertion delay and skew are budgeted in the following table.

============================  ================================================
Item                          Value
============================  ================================================
Insertion delay limit         350 ps
Budget, trunk, tree and gate  300 ps
Gate into its cluster         about 65 ps of the budget
Root to gate input            about 235 ps of the budget
Margin to the limit           50 ps
Skew limit                    80 ps between any two sinks, gated or ungated
Gates                         92 in the netlist, one per pipeline stage or group
============================  ================================================

The built tree differs from this plan in one point. The tree builder places the
gates 1 to 4 buffers below the root while every register ends 4 to 5 deep,
and padding the gates to one depth raised the skew from 21 to 75 ps in the
trial. The gates are therefore left where the builder balances them, and the
tree is held to the limits instead: 188.5 ps of insertion and 18.0 ps of skew
at the sign-off of release 2.0 (runs 020 and 021; release 1.1: 187.4 ps and 15.9 ps,
run 018). Each SRAM clock pin is driven by its own BUFx12f from a leaf of the
register tree.

``cfg_clk`` enters beside ``clk`` and clocks the register file and the register
side of the crossings in the north centre, under the same limits.

A clock-tree trial on the first placement of release 1.0 measured 22 ps of skew and 208 ps of
insertion before the structure was fixed.

12. Verification
================

12.1 Model
----------

A bit-exact Python model in ``model/`` implements sections 4 and 5 and the
stream, reset and commit rules of the cht Channel Tracker Interface. Its
generator in ``tests/gen/`` writes the vectors of every testbench run into
``tests/cases/``.

12.2 Testbench
--------------

The self-checking SystemVerilog testbench in ``tb/`` is written from this
specification and the interface specification by an author other than the
RTL's. Every run checks every east beat against the vectors, asserts the stream
rules of the interface (including the lead of each guard window over the bin
block that owns it), measures the latency of every tracked bin in enabled
cycles, and prints both latency figures. Release 2.0's bench also asserted the
gap between decision blocks; release 2.1's checks instead that every pair 0
beat that comes too early is one that the vectors refuse, and that it gives no
phasor beat, and it reads the register REFUSED against the generator's values
and its own count of the crossing's edges (cht Channel Tracker Interface,
section 6.3). Release 2.1's bench, generator and cases are the patches of
``eco/`` on release 2.0's at the commits of releases 2.1 to 2.3 (d7f54eb,
7f1a123 and 4e7b7f2), applied there to a copy in the build, and the generator
writes every case into the copy with the patched model; from commit 23fdb4a
on they are plain sources, with ECO 3's changes. The runs are listed in the
following table. The first twelve are the runs of the
sign-off bench, and all twelve pass.

==============  ======================================================================
Run             Content
==============  ======================================================================
workload        sustained traffic over many blocks, measuring throughput and latency
                and giving the activity for power
core_reset      core reset alone in mid-traffic with decisions trailing by less and by
                more than a block, released inside a guard burst, after a commit, then
                a register access in the first cycle after it ends
cfg_reset       configuration reset alone in mid-traffic and at several points of a
                pending commit, checking lambda and tau in the core, then a register
                access in the first cycle after it ends
reset_in_stall  core reset asserted and released while the stall pin is held high
delays          decision delays of 8 and 480 and changes of delay between blocks,
                decision blocks L cycles apart, decision block starts at every point
                of a window's processing
lambda_static   static channel over many blocks at LAMBDA 58982 and 65470, compared
                bit for bit with the model
two_path        two-path channel whose peak moves between lags
lag_sweep       path delay moving one chip a window and TAU committed through 28, 35,
                61 and 4, so every lag accumulator is both a peak and a reference, and
                reference delays wrap past 32 and 64
saturation      full-scale inputs, and constant full-scale decisions at the minimum
                lambda, with a guard that drifts on stream 1 and holds still on
                stream 0
commit          commits in mid-stream under each copy rule, a TAU change, and a
                register write after a COMMIT that the copy does not take
ownership       stream 1 drifting and stream 0 still, both raised by 90 degrees after
                three blocks in each of ten segments with decision delays from 8 to
                480, so each decision block turns H by the step of its own bin block
                and by none of a later one; one guard burst left out where steps
                wait; under random stalls
phase_step      a constant phase step in every block at LAMBDA 65470 for 320 blocks,
                under random stalls, which also fall in the cycle after every kind of
                SRAM read
commit_edge     LAMBDA changed between 58982 and 65471 at decision delay 8 by commits
                that the core copies in the cycle after pair 255 of decision blocks
                with offsets 6 and 7 (rule c) and in the cycle after pair 0 of blocks
                with offsets 5 and 0 (rule b), the one at offset 0 one slot after pair
                255 of the block before, with slot 63 compared in the blocks that
                follow
block_gaps      gaps of L to L + 3 enabled cycles from pair 255 to the next pair 0 at
                each of the eight offset transitions, with a different phase step in
                every block, under random stalls
reset_sweep     core reset while the update of a tracked pair is in each of the stages
                13 to 24, one reset for each stage, each followed by full-scale traffic
                at LAMBDA 58982 in which the keep rule both keeps and restarts
keep_margin     full-scale traffic at LAMBDA 58982 whose decisions, first parallel on
                the two streams and then identical, lead the keep rule to reject new
                states that are in range but not positive definite
zero_step       release 2.0: stream 1 held still on both chains with no noise, so that
                each window measures a step of 13 2^-20 turns that a phasor of 1.0
                leaves pending, then one guard chip of each chain moved by one step
                of the chip format, so that stream 1 measures -13 and both its
                conversions have an angle of exactly zero beside those of the
                drifting stream 0; release 2.1 measures a still stream as exactly 0,
                so one chip of each chain is moved in one burst only: stream 1
                measures a small step there that a phasor of 1.0 leaves pending,
                and the next window measures the opposite step, which brings the
                angle back to exactly zero
phase_error     release 2.1: a constant step at lambda 0.98 for 1,200 blocks, 600 to
                settle and 600 measured, with the true channel in the case; prints
                ``FIGURE phase_error_mdeg``, the mean angle of h against the true
                entry, worst entry, in millidegrees
refusal         release 2.1: gaps of L - 1 and 1 refused, a block 2 cycles after a
                refused block's pair 255 enabled, gap L, a block cut short after
                tracked pair 127, clears timed against the crossing, a
                configuration reset and a core reset each with the toggle at 1 and
                an access in the first cycle after, reads of unmapped addresses;
                random stalls
gap_short       release 2.1: gap L - 1 after offsets 2, 7 and 6, with the last
                tracked pair in flight, and a commit that waits through the refused
                pair 0; random stalls
gap_one         release 2.1: gap 1, a block cut short, a clear; random stalls
gap_control     release 2.1: gap L, nothing refused, a commit copied at pair 0;
                random stalls
refused_core\_  release 2.1: core resets inside refused blocks with the toggle at 1
reset           and at 0, REFUSED and STATUS read in the first cycle after
refused_cfg\_   release 2.1: three configuration resets (toggle at 1, a refusal in
reset           flight when the reset begins, a refusal during the reset), the first
                access after each
refused_clear   release 2.1: clears timed 3 to 6 ``cfg_clk`` edges after a toggle,
                clears with several data words, reads with a refusal in flight;
                random stalls
refused\_       release 2.1: 262 refusals 64 cycles apart, the count held at 255,
saturation      then cleared
g32             release 2.1: the RTL built at G = 32 by a define of the bench, gaps
                of 7 and 1 refused and 8 enabled; random stalls (at release 2.1's
                commit d7f54eb, ``make eco1-g32``)
refused_burst   release 2.3: 16 bursts of refused blocks, 1 cycle apart (2, 3 and 4
                blocks, the most that L = 4 allows), 2 apart (2 blocks) and 31, 63
                and 64 apart (2 to 5 blocks, each after an enabled block that the
                next refusal cuts); REFUSED read at the fourth ``cfg_clk`` edge
                after each burst's last flip, again once it has crossed, and
                between flips; ID read after the first burst
refused\_       release 2.3: the vectors of refused_burst under random stalls
burst_stalls
refused\_       release 2.3: two core resets in mid-burst with a request pending, 28
burst_core\_    and 30 cycles after a flip, REFUSED and ID as the first accesses
reset           after each, a burst after each
refused\_       release 2.3: two configuration resets in mid-burst (one 10 cycles
burst_cfg\_     after a flip with the next due, one 6 cycles after the fourth flip
reset           of a burst 64 apart), REFUSED and ID as the first accesses after
                each, then a burst that is counted again
id_revision     release 2.3: ID as the first access after power-up, after a write to
                ID, after a core reset in mid-traffic and after a configuration
                reset, and a read held through a configuration reset
cut_slot\_      main after 2.3: 30 cut-and-restart episodes; restarts at gaps of 4
reuse           to 22 from a cut, which would bring a slot's two updates D = 5 to 28
                enabled cycles apart, refused (several in a row in some episodes,
                22 refused and 23 taken), then blocks at gaps of 23 and 24 taken
                (D = 24 to 28) that update the cut block's slots again; least
                same-slot distance 24
g32_cut\_       main after 2.3: the same at G = 32 (25 episodes, D = 9 to 28
slot_reuse      refused at gaps 8 to 22, D = 24 to 28 taken at 23), made by
                ``make g32``
cut_stalls      main after 2.3: 8 episodes under random stalls and 56 held stalls
                of 1 to 11 cycles at the cuts, inside the cut gaps and at the
                cycle 23 after a cut
cut_core\_      main after 2.3: 8 episodes, a core reset 8 cycles after a cut with
reset           an update in flight and one 22 cycles after a cut; the first block
                after each reset is not judged and starts from the swept state
cut_cfg\_       main after 2.3: 5 episodes with configuration resets from 90
reset           cycles before to 30 after the first refusal, REFUSED read first
                after each reset and once the flips have crossed
cut_handover    main after 2.3: cuts with the hand-over's request set and its hold
                count at 5 and at 1, refusals in the cycle of a flip, and two long
                bursts after a cut, 23 refused blocks at d = 1 and 12 at d = 2,
                each counted by two flips
snapshot\_      main after 2.3: 13 episodes of a commit copied at a decision block
reset           start and a configuration reset 1 to 24 cycles after the copy;
                STATUS or ACTIVE read in the first cycle after each reset and twice
                more within the snapshot bound (the values after the copy or 0),
                then ACTIVE after the bound (the values after the copy)
commit_cfg\_    main after 2.3: a COMMIT held through a configuration reset, or
reset_stall     raised just after one, while a stall from the acknowledge of the
                commit before holds the core's acknowledge; COMMIT[0] read 1 in the
                stall, ACTIVE the reset values after it, traffic with them after
commit_wait\_   main after 2.3: a COMMIT written while a stalled core still holds
values          the last acknowledge, and one written while the register side sees
                a core reset's notice, each followed by other register values that
                the commit must not take; a second COMMIT while one is pending,
                copied at a decision block after a stall, with updates and ACTIVE
                checked
commit_wait\_   main after 2.3: a second COMMIT while the commit before waits loaded
second          for a stalled core's acknowledge, and a COMMIT while the automatic
                recommit waits for a core reset's notice, each followed by other
                values; ACTIVE must read the registers as they are when the queued
                commit is sent, and the traffic after each is checked
entry_rounding  main after 2.3: the tracked bins of two blocks moved so that in each
                chain the 18 bits that the entry update rounds off from one entry
                part are 2^17 - 1 (44 parts) or 2^17 (208 parts), where a rounding
                constant one too large or too small changes the entry; both values
                in both parts of all four entries, none saturated
==============  ======================================================================

The five runs of release 2.3 fail on release 2.2's design under the same bench
(``make eco3-base-runs``, at release 2.3's commit 4e7b7f2): the first four on
a REFUSED read, id_revision on ID. In release 2.3 the bench runs the hand-over rule of the interface, section
6.3, itself, checks each flip against the model's flips that the vectors
mark, and holds each REFUSED read to the range that the flips' crossing allows;
the generator checks the model's flips against the interface's table. After a
pair 255 beat, bursts of four or more refused blocks 1 cycle apart, and of
three or more 2 apart, need G = 32 (L = 8) and are in no run; after a cut the
cut gap lets 23 come at d = 1 and 12 at d = 2 at G = 64, which cut_handover
holds. With a ``clk`` period below 1.136 ns (``+period_ns``) a REFUSED
read is held to that range alone, since the vectors' values assume a
``cfg_clk`` cycle of at most 8 stimulus lines (run 030).

The run cut_slot_reuse was added in run 030 to show the stale state after a
cut (design review, section 11, G1), and it failed there on releases 2.1 to
2.3 at D = 23. With the cut gap (main after release 2.3, run 031) it and the
five runs after it in the table are extra runs of the sign-off configuration;
g32_cut_slot_reuse runs with the simulator alone, in ``make g32``. Each of the
six fails on the design of commit c7d0e28 (release 2.3's design as plain
sources), which takes the first restart within the cut gap, and passes on
main's at ``clk`` periods of 0.57 to 1.6 ns (run 031). The reads of STATUS and
ACTIVE in every run keep the snapshot bound of the interface, section 6.2,
which the generator checks for each read at the fastest ``clk`` of the
bench's range (16 stimulus lines a ``cfg_clk`` cycle): a read within the
bound must list every value it may return (run 031). snapshot_reset fails
where the register side shows the first snapshot after a configuration
reset (run 031). commit_cfg_reset_stall and commit_wait_values fail on the
design of commit 2450be5, whose register side took an acknowledge from
before a configuration reset for the answer to a new request and loaded the
hold register only when a waiting COMMIT was sent, and pass on main's at
``clk`` periods of 0.57 to 1.6 ns (run 032); the bench raises their stalls
at the acknowledge of a COMMIT write, which comes after an idle core's copy
and before the core can lower its acknowledge. commit_wait_second holds the
rule of a COMMIT queued while one is pending, which commit 2450be5 met as
well; it fails on two mutants of the mend that the other runs let pass (run
032).

The sign-off bench takes twelve runs at most, so the last five of release 2.0
are extra runs beside its twelve, and so are those of releases 2.1 and 2.3. In
release 2.1 the twelve are release 2.0's with lambda_static and two_path
replaced by phase_error and refusal, and every other run of the table but g32
is an extra run of the sign-off configuration ``cht_eco1`` (at release 2.1's
commit d7f54eb), which ``make eco1-checks`` (at release 2.1's commit) also runs
with the simulator; g32 runs with the simulator alone, since the sign-off's
mutant runs simulate a netlist without the parameter. The sign-off command
runs them as an extra bench of the same top for coverage and mutants, and ``make checks`` runs them with the simulator
(``make sim-extra``), each with a fixed seed. The first four pass on the RTL of
release 1.1, in Verilator (sign-off bench, run 018) and in the simulator
(``make checks``, run 018). zero_step, added after run 018, passes on the same
RTL in the simulator (``make sim-extra``, run 020), and the sign-off's coverage
and mutant runs take it with the other four (run 020), where it catches mutant
104.

12.3 Figures
------------

The testbench prints the figures below, which the sign-off goals read. The goals
are a product of tracked bins and update interval of at most 256, tracked bins
from 32 to 128, a maximum latency of at most 32 and no spread between the
maximum and minimum latency.

===============================  ============================================================
Figure line                      Meaning
===============================  ============================================================
FIGURE tracked_bins N            matrix beats a block in the workload run
FIGURE update_interval_cycles N  longest enabled interval between matrix beats within a
                                 block, workload run
FIGURE latency_max_cycles N      longest decision-to-matrix latency in the run
FIGURE latency_min_cycles N      shortest decision-to-matrix latency in the run
===============================  ============================================================

12.4 Further Checks
-------------------

Project scripts cover a scan shift simulation through every chain, a short
four-state simulation in which no control output is unknown after reset, the
worst stall slack by class (section 9), clock skew and insertion, the SLVT
share, the floorplan, pin-order and scan targets of section 10, and the checks
of the hand-off views. ``make checks`` runs them on the final layout, and each
is listed with a planted fault that the sign-off run shows it catching. Their
results on the released layout are recorded in run 026 for release 2.3
(``make eco3-checks`` at release 2.3's commit 4e7b7f2, on the fix's layout,
with the spare check with the used spares apart, the check of the changed
nets against the edit step's list, the scan checks with the used flops listed
apart, the five new runs on release 2.2's design, where they must fail, 122
mutants of the changed logic and the five new runs on the final netlist), in
runs 024 and 025 for release 2.2 (``make eco2-checks`` at release 2.2's commit
7f1a123, on the spare layout, with the spare check of section 13 and the check
of the wires against release 2.1's), in runs 022 and 023 for release 2.1
(``make eco1-checks`` at release 2.1's commit d7f54eb, on the ECO's layout),
in runs 020 and 021 for release 2.0, in runs 017 and 018 for release 1.1 and
in runs 013 and 014 for release 1.0.

13. Spare Cells
===============

13.1 Purpose
------------

Release 2.2 is the base that later fixes of the metal and via layers start
from. A fault found after tape-out is mended by wiring spare gates and flops
that already stand in the layout, so that no base layer changes. Release 2.2
is release 2.1 with clusters of spare cells added by ECO 2 (section 13.6):
no cell of release 2.1 moves, goes or changes size, and no wire of release
2.1 changes.

13.2 One Cluster
----------------

A typical fix of some tens of gates needs a few flops (a state bit, or the two
stages of a synchronizer), the gates of a corrected condition or a missed term
(NAND, NOR, inverters, AND-OR and OR-AND terms), XOR and XNOR for a parity or a
compare bit, a 2:1 mux, a buffer to drive a longer wire, and the tie cells
that hold the unused inputs. Every cluster holds the cells of the following
table.

======  ====================  =====  ===========  ==========================================
Kind    Cell                  Count  Inputs tied  Reason
======  ====================  =====  ===========  ==========================================
sdff    SDFHx1_ASAP7_75t_R    2      low          a state bit or the two stages of a
                                                  synchronizer; the cell of the design's
                                                  registers, so a fix can take it into a
                                                  scan chain
inv     INVx2_ASAP7_75t_R     2      low          inversions, and the select of the mux
nand    NAND2x1_ASAP7_75t_R   1      high         AND terms
nor     NOR2x1_ASAP7_75t_R    1      low          OR terms
aoi     AOI21x1_ASAP7_75t_R   1      high         an AND-OR term in one stage
oai     OAI21x1_ASAP7_75t_R   1      low          an OR-AND term in one stage
xor     XOR2x1_ASAP7_75t_R    1      low          parity, compare and conditional inversion
xnor    XNOR2x1_ASAP7_75t_R   1      high         equality compare
mux     AO22x1_ASAP7_75t_R    1      high         a 2:1 mux with one inverter on its select;
                                                  the kit has no mux cell
buf     BUFx4_ASAP7_75t_R     1      low          drive for a longer wire or a larger load
tiehi   TIEHIx1_ASAP7_75t_R   1                   drives the inputs tied high
tielo   TIELOx1_ASAP7_75t_R   1                   drives the inputs tied low
======  ====================  =====  ===========  ==========================================

A cluster is 12 spare cells and 2 tie cells, 7.128 um of row (132 sites) and
1.92 um2. The gates are of drive 1, the smallest that the flow's cell list
allows (the fractional drives are barred, as in the platform), so that a gate
put on a path loads the net that it taps least; the inverters have drive 2
and the buffer drive 4 for the longer wires of a fix. Every spare is RVT, the
threshold of 68.7% of release 2.1's logic cells: a fix on a path with slack
needs no faster cell, and an unused spare should leak little; at SS the kit's
SLVT NAND2x1 leaks about 40 times as much as the RVT one (77.6 against 1.9 nW
with its inputs low), the LVT one about 6 times. The SLVT share of the logic stays at
10.1%; with the spares it is 9.9% (section 13.5).

The inputs are split between the two tie cells so that every output rests at
a known level and neither tie net takes more than 18 inputs: a flop's clock,
data, scan input and scan enable, and the inputs of the inverters, the NOR,
the OAI, the XOR and the buffer are tied low (18 inputs); those of the NAND,
the AOI, the XNOR and the mux high (11).

13.3 Count and Distribution
---------------------------

About 1% of a block's logic cells is the usual share of spares. Release 2.1
has 61,354 logic cells (registers and gates; fillers, taps and SRAMs left
out), so each unit of the data flow (section 2) gets one cluster of 12 spare
cells for every 1,200 of its cells, rounded, and at least one if it has 100
cells or more; the cells that the layout added (hold, repair, port and clock
buffers, whose names carry no unit) count as one more group. This gives the
clusters of the following table, from ``scripts/spare_plan.py`` at release
2.2's commit 7f1a123, on release 2.1's final layout (run 024).

======================  ======  ========  =============================================
Group                   Cells   Clusters  Where (section 10.4)
======================  ======  ========  =============================================
RLS pipeline            26,201  22        centre, above the state banks
Phase unit              24,019  20        north-west (correlators) to north centre
Layout's buffers        7,977   7         at the SRAM inputs, the ports and the tree
State banks             1,041   1         above the H and P banks
Input unit              688     1         west strip
Register file           623     1         north centre
Bin buffer              442     1         beside the bin banks
Sequencer               355     1         near the core centre
Resets                  8       0         served by the clusters around
Added for the bound     .       7         where the clusters above leave a cell
                                          beyond the bound: the SRAM pin channels
                                          and the die's corners
Total                   61,354  61        732 spare cells (1.19% of the logic cells),
                                          122 tie cells, 854 cells
======================  ======  ========  =============================================

The clusters follow the data flow and the density of each unit. A unit's
clusters lie inside its own cells: its cells are cut into as many parts of
equal count as it has clusters, each cut across the longer side of its part,
and each cluster aims at the point with room for a cluster nearest to its
part's median point. Dense units get more clusters, and a sparse corner of a
unit no more than its cells call for. Along the data flow (input unit,
correlators and phase unit, RLS pipeline with the state banks, output
registers), a fix inside a unit finds its unit's own spares, and a fix at the
border of two units in the flow finds those of both.

Every register and gate lies within 30 um of a spare of each kind, measured
between cell centres along x plus along y. The bound comes from the wire that
a fix on a path with slack can afford at 880 MHz (1,136 ps). A spare at the
bound adds up to 60 um of wire to the path, to the spare and back, driven by
a cell of drive 1 at SS:

==========================================  ==========================================
Item                                        Value
==========================================  ==========================================
Drive 1 at SS (NAND2x1, 20 ps input slew)   6.44 ps a fF
Wire of M2 to M7 (layout's estimate)        0.173 fF and 32.3 ohm a um
Load of 60 um of wire                       6.44 x 0.173 x 60 = 67 ps
Distributed RC of 60 um                     0.5 x 0.0323 x 0.173 x 60^2 = 10 ps
The spare's own delay at light load         about 20 ps
Total at the bound                          about 97 ps
Register inputs with 100 ps or more of      8,359 of 9,130 (91.6%) in release 2.1
setup slack at SS                           (``scripts/endpoint_slack.tcl``, run 024)
==========================================  ==========================================

A fix on a path with 100 ps or more of setup slack, nine in ten of the
register inputs, can therefore use a spare at the bound; a path with less
needs a spare nearer than the bound or an upsized driver. A bound of 25 um was
tried first and could not be held: cells that release 2.0's repair placed in
the SRAM pin channels lie up to 20.5 um from the nearest free site above the
halos, which leaves too little room for a whole cluster's spread there; three
kinds ended 25.6 to 27.4 um from such a cell (run 024).

The plan aims at 5 um inside the bound (25 um), which leaves room for the
spread of a cluster's cells around its aim: while a logic cell lies farther
than 25 um from every aim, one more cluster aims at the point with room,
within 25 um of the farthest such cell, that brings the most such cells within
25 um. Seven clusters were added so. The spares lie on free sites only: none
in an SRAM, its halo (the 1.08 um keep-out north of the row and the 0.54 um on
each SRAM's east side) or its pin channel (5 um west of each SRAM), and none on
a site whose row a wire of release 2.1 crosses on M1 or M2 between the rails,
since the spares' pins and inner shapes lie on those layers and no wire of
release 2.1 may move for them.

Within 30 um of a logic cell lie at least 1, in the median 6 and for nine in
ten cells at least 4 clusters (run 024): a fix of some tens of gates and a few
flops in one region fits. The spares do not serve a change of a datapath or a
block of logic: ECO 1 added 6,775 cells, more than nine times all the spares
of release 2.2; nor a new SRAM port, a change of the clock tree, a fix that
needs more flops in one region than its clusters hold, or cells outside the
mix (a full adder, a clock gate, a drive above 4) except as built from the
mix.

13.4 Connections and Names
--------------------------

Every input of every spare, a flop's clock, data, scan input and scan enable
too, is tied by its cluster's own tie cells as section 13.2 gives; every
output is open. The spare flops are in no scan chain and take no clock; the
timer lists their clock pins as unclocked, and the check of the hand-off
constraints counts them apart (122 pins). The tie nets run on M1 (pin access),
M2 and M3 only.

The names give the cluster and the kind: cluster names are the unit's (or
``reach`` for those added for the bound) with a number, such as ``rls07``;
the spares are ``spare_<cluster>_<kind><n>`` (``spare_rls07_nand1``), the tie
cells ``spare_<cluster>_tiehi`` and ``spare_<cluster>_tielo``, and the tie nets
``spare_<cluster>_tie_hi`` and ``spare_<cluster>_tie_lo``. In the database the
spares are fixed in place (FIRM; FIXED in the DEF) and marked dont_touch, as
their tie nets are, so that no later repair, legalization or sizing moves,
removes or resizes them. A metal fix takes a spare's input off its tie net,
wires it to the signals of the fix, and wires the spare's output.

13.5 Figures with and without the Spares
----------------------------------------

The spares are counted apart from the logic. Each figure of the following
table says which it is (runs 024 and 025).

==========================  ================================  ================================
Figure                      Logic (release 2.1)               With the spares (release 2.2)
==========================  ================================  ================================
Placed standard cells       61,354                            62,208 (732 spare cells and 122
                                                              tie cells more)
Cell area, SRAMs aside      9,082.1 um2                       9,199.5 um2 (117.4 um2 more)
Routed utilization of the   57.80 %                           58.39 %
core (sign-off placement)
Placed utilization of the   53.80 %, release 2.0's placement  the same placement, spares added
floorplan target            (floorplan check)                 after it on free sites
SLVT share                  10.1 % of 61,354                  9.9 % of 62,208
Leakage at SS (own,         596.42 uW logic, 773.40 uW SRAMs  1.46 uW more (spare and tie
``scripts/leakage.tcl``)                                      cells), 1,371.28 uW in all
Total power, workload at    48.368 mW (0.8718 mW leakage)     48.369 mW (0.8719 mW leakage)
TT (sign-off)
Wire length                 322,790 um                        323,849 um (1,060 um of tie
                                                              wiring on M2 and M3)
==========================  ================================  ================================

The power figures of the sign-off are those of the whole layout; the spares
take no part in the workload, so they add only their leakage and that of
their tie wiring's load, 0.1 uW at TT and 1.46 uW at SS. The floorplan
target of 54% placed utilization is judged on the placement that releases
2.1 and 2.2 keep, release 2.0's.

13.6 ECO 2
----------

ECO 2 is ``flow/eco2.tcl`` on release 2.1's final database (at release 2.2's
commit 7f1a123, ``make eco2``; the script and the scripts named below stand at
the commits of releases 2.2 and 2.3 and are run from a checkout of one):

- step ``sites``: the fillers taken out, the free sites found by query (rows
  less every cell, every placement blockage and every row crossed by a wire of
  M1 or M2 between its rails), for the plan (``scripts/spare_plan.py`` at
  release 2.2's commit);
- step ``place``: each cluster's cells, widest first, on the free site nearest
  to its aim, then legalization of the spares alone with every cell of the
  release fixed, and a check that no cell of the release moved; the tie cells
  and tie nets;
- step ``ties``: in a scratch design read from the step's DEF, every routed
  net of the release is made special, its wires special wires of the same
  shapes, which the router routes around and never changes, and the tie nets
  alone are routed on M2 and M3; a spare whose pin the held wires shut in
  would move to the next free site;
- step ``route``: the step place's database takes the spares' final places
  and the tie nets' wires, written by the step ties in the layout tool's own
  wire code and encoded again, fill is placed, and ``scripts/eco_wires.py``
  (at release 2.2's commit) stops the build if any net of release 2.1 differs
  from the start;
- the frozen finish (fill check, DEF, netlists, GDS, picture, timing).

The three attempts that led to this route are in run 024.

14. Metal-only Fix (ECO 3, Release 2.3)
=======================================

14.1 What it Fixes
------------------

Release 2.3 is release 2.2 with two changes made in the metal and via layers
alone, on spare cells of section 13:

- every refused decision block sets the flag of REFUSED, however close it
  follows another (cht Channel Tracker Interface, section 6.3). In releases
  2.1 and 2.2 two refused pair 0 beats less than two ``cfg_clk`` periods apart
  could flip the toggle twice before the register side sampled it, and were
  then not seen (design review, section 8, finding R6), though the flag is
  the block's diagnostic for just such a burst of early blocks;
- ID's low byte is the register map's revision, 0x03 for release 2.3's map
  (interface, section 6.2); every earlier release reads 0x43485401, so
  software could not tell release 2.0's map from the one with REFUSED.

14.2 Logic
----------

The hand-over lies in the input unit, beside the toggle, and the register
side is unchanged: it still counts each change of the toggle that it sees.
Three registers of the core, all reset by the core reset and all held in a
stalled cycle, hand the refused blocks over (interface, section 6.3):

==================  ====  ========================================================
Register            Bits  Next value at the edge that ends an enabled cycle
==================  ====  ========================================================
refuse_request      1     a refused pair 0 beat in the cycle, or the request if the
                          hold count is above 0
refuse_toggle       1     flipped if the request is set and the hold count is 0
                          (a flip)
refuse_hold         5     31 at a flip, else one less while above 0
==================  ====  ========================================================

A flip comes at most once in 32 enabled cycles: 32 ``clk`` cycles are 36.4 ns,
four ``cfg_clk`` periods at the nominal clocks, where the register side needs
more than two to see two flips apart. The request is a register of its own so
that the late refusal condition (the gap guard's compare, about 560 ps after
the clock at SS) feeds one gate of the fix and not the hold count's chain. In
the register file, bit 1 of the read data takes the ID read's select, so that
ID reads 0x43485403; nothing else of the register file changes.

The patched RTL, synthesized as release 2.1's was, differs from release 2.1's
netlist in 6 registers (refuse_request and refuse_hold[4:0]) and 31 gates of
the input unit, and in 27 gates of the register file where synthesis folds
the new constant into the read multiplexer differently; it also merges one
register of the RLS pipeline (u_rls.ur_im[13]) with another, as synthesis
does not in release 2.1's run (``scripts/eco_diff.py`` at release 2.3's
commit 4e7b7f2, run 026). The fix in the layout is smaller than that, since it
is made by hand: 6 spare flops and 31 spare gates for the hand-over and one
spare gate for ID.

14.3 Mapping onto Spares
------------------------

``flow/eco3.tcl`` (at release 2.3's commit 4e7b7f2, ``make eco3``) maps the
fix, written in it as a table of flops and gates, onto the spares of release
2.2 by these rules:

- taps: the fix reads signals of release 2.2 at named pins (the core reset,
  the enable from a leaf of the stall register's buffer tree, the toggle, the
  condition "no refusal and no core reset" that release 2.2 computes for the
  toggle, and three terms of the register file's read path); each gate's
  inputs are taps or outputs of the fix's flops and gates;
- functions: each gate is one of inv, nand2, nor2, oai21, aoi21, xor2 and
  xnor2, implemented by a spare of its own kind, or by an AOI21 or OAI21 with
  an input tied (a NAND2 as AOI21 with B low or OAI21 with A2 low, a NOR2 as
  OAI21 with B high or AOI21 with A2 high), or an inverter by a NAND2 or NOR2
  with an input tied; the tie comes from the spare's own cluster;
- choice: the flops first, each on the free spare flop nearest to its anchor
  (the toggle register for the hand-over, bit 1 of the read-data register for
  ID); then the gates in the order of the table, each aimed at the mean place
  of its inputs' cells, in the nearest cluster to that aim the kind that
  implements the function best, and in it the nearest spare; only spares
  within 30 um (the bound of section 13.3) of the part's anchor are taken;
- flops: a spare flop has QN only, so the request flop stores the request
  and gives its complement, and each hold flop stores the complement of its
  bit and gives the bit. Each takes its clock from the leaf net of the core
  clock's tree (traced back through buffers alone to ``clk``, and reaching
  registers, not only clock gates) with the nearest register clock pin; the
  spares have no reset pin, so the reset is a gate in front of D (the core
  reset forces every next value to 0); the stall holds them through their
  next-value logic (the enable enters each next value), as it holds the
  toggle;
- scan: the six flops are listed apart from the scan chains, their scan
  enable and scan input left tied low on their clusters' tie nets, so that
  the sixteen chains and their patterns are release 2.2's; their stuck-at
  faults are not tested by scan. The scan checks count them apart
  (``build/eco3/pnr/edit/flops_apart.txt``, built at release 2.3's commit).

The pins of release 2.2 that the fix takes over are the toggle's D, which now
takes the fix's next value, and bit 1 of the read-data register's D, which
takes an OAI21 that ORs the ID read's select into the old value. The gates
that drove them stay, each with its output on a net with no load.

14.4 Routing
------------

In a scratch design read from the edit step's DEF, every net that the fix
leaves as it was is held as special wires of its own shapes, as in ECO 2. The
fix's new nets and the tie nets whose pins change are routed; a net of release
2.2 that takes new pins (a tapped net) keeps its wires, and its new pins take
a branch of their own, routed from the net's pin nearest to them (for a clock
leaf, a register's clock pin, so that the new flops take the leaf's latency).
Everything is routed on M2 to M4 (the tie nets on M2 and M3), so that M5 and
up keep every wire. In the scratch design the branch's pin is split from its
net, so the router reports, at each branch's pin and nowhere else, a short of
the held wires with the branch and the held wires' landing under the minimum
area; in the layout both are one net on the pin's own metal. The step takes
those two a branch, and stops on any other violation. The route step encodes
the wires into the edit step's database, the branches added to their nets'
wires, and the old wires of the tie nets and of the two nets that lost their
load taken off.

14.5 Figures
------------

==========================================  ==========================================
Item                                        Release 2.3 (run 026)
==========================================  ==========================================
Spares used                                 38: 6 flops, 32 gates, in 9 clusters
                                            (phase06 10, phase07 8, rls11 8,
                                            sequencer01 4, phase01, phase08, rls10
                                            2 each, rls08 and phase10 1 each)
Spares left                                 694 of 732 (see section 14.6)
Nets changed                                63: 38 new, 8 tapped, 15 tie nets, 2
                                            that lost their load; every other net
                                            of release 2.2 unchanged
Cells added, removed, moved, resized        0
Layers changed                              M1 to M4 and V1 to V3; M5 to M9 and V4
                                            to V8 unchanged
==========================================  ==========================================

14.6 Spares Left
----------------

694 spares stay free, 11 or 12 in most clusters; the clusters around the
input unit have fewer: phase06 2, phase07 and rls11 4, sequencer01 8, rls10,
phase01 and phase08 10, rls08 and phase10 11. With the used spares taken out,
the spares left reach every register and gate within 30 um for six kinds
(sdff, inv, nor, xnor, mux, buf); within 32.67 um for NAND2 (128 cells beyond
30 um), 31.00 um for AOI21 (37), 30.54 um for OAI21 (9) and 30.08 um for XOR2
(2); the farthest cell of each of those four kinds is in the phase unit. A
later fix there takes the spares of the clusters beyond, up to 33 um away, and
the spare check holds the reach of those left within 33 um.

15. Speed Grade 1,000 MHz
=========================

15.1 Targets
------------

The speed grade runs the core clock ``clk`` at 1,000 MHz. Its layout is the
one layout of the design, and the same layout is signed off at 880 MHz as
well. The targets are listed in the following table with their source: the
requirements, the locked limits of 880 MHz (``signoff/cht.limits.toml``) and
the locked limits of the grade (``signoff/cht_1000.limits.toml``). Timing is
at SS, 0.63 V, 100 C with 5 % OCV on cells and nets, and hold at FF as well.

======================  ===============================================  ===========================
Target                  Speed grade                                      Source
======================  ===============================================  ===========================
Core clock              1,000 MHz (1.000 ns)                             grade limits
Core clock at 880 MHz   880 MHz (1.136 ns), signed off on the same       requirements, 880 MHz
                        layout                                           limits
Register clock          ``cfg_clk`` 110 MHz (9.09 ns), asynchronous      requirements, both limits
                        to ``clk``
Clock uncertainty       setup 35 ps, hold 8 ps                           requirements, both limits
Input delays            bins and guard chips 450 ps, decisions 400 ps,   requirements, both limits
                        ``stall`` 620 ps
Output delay            matrix and phasor ports 500 ps                   requirements, both limits
Register port           4 ns in and out, on ``cfg_clk``                  requirements, both limits
Scan ports              40 % of their clock's period in either mode      both limits
                        (400 ps in ``func`` at 1.000 ns)
Port drivers and loads  BUFx4 (BUFx8 at the clock ports), 4 fF           both limits
Latency                 fixed, at most 32 enabled cycles from a          requirements, both limits
                        decision beat to its matrix beat; 22 in every    (goals)
                        run of the bench (run 029)
Throughput              one update every 256/G enabled cycles, G from    requirements, both limits
                        32 to 128; G = 64, one update every 4            (goals)
Stall                   one cycle from its port register to every        requirements
                        register, clock-gate and SRAM enable, with no
                        timing exception; every stall slack positive,
                        reported for each kind of load
Clock tree              skew at most 80 ps, insertion at most 350 ps     requirements
Modes                   ``func``, and ``shift`` at 100 MHz on both       requirements, both limits
                        clocks
Outline                 rectangle, aspect ratio 0.8 to 1.25, 54 %        requirements; die goal of
                        placed utilization; die at most 23,000 um2       both limits
Layers                  signals on M1 to M7, power on M8 and M9          requirements, both limits
Static IR drop          at most 3 % per rail, with 4.55 mW assumed for   grade limits; requirements
                        each SRAM                                        (4 mW at 880 MHz)
SLVT share              at most 35 % of the cells                        requirements
Planned size            96,000 cells in the limits, twice the plan's     both limits
                        48,000 instances
======================  ===============================================  ===========================

Every budget of a port and the clock uncertainty keeps its value in ns from
880 MHz, so the time that a path inside the block has shrinks by the 136 ps
of the shorter period. The scan ports' budget is a share of the period and
shrinks with it (0.4 x 1,000 = 400 ps against 0.4 x 1,136 = 454.4 ps). The
power assumed for an SRAM scales with the clock: 4.0 mW x 1,000 / 880 =
4.545 mW, rounded up to 4.55 mW.

15.2 Two Clocks on One Layout
-----------------------------

The grade is one RTL, one synthesized netlist and one layout. The flow builds
them at 1.000 ns, and the sign-off judges them twice: configuration
``cht_1000`` against the grade's limits with ``clk`` at 1.000 ns, and
configuration ``cht`` against the 880 MHz limits with ``clk`` at 1.136 ns.
Both read the same netlists, DEF and GDS. The functional constraints are the
one file ``constraints/func.sdc``, which takes the core period from
``CHT_CORE_PERIOD_PS`` (1136 when it is not set) and gives every other figure
the same value at both clocks. What each configuration signs off is given in
the following table.

================  ==================================  ==================================
Item              ``cht_1000``                        ``cht``
================  ==================================  ==================================
Limits            ``signoff/cht_1000.limits.toml``    ``signoff/cht.limits.toml``
Timing in func    ``clk`` at 1.000 ns, at SS, TT and  ``clk`` at 1.136 ns, at SS, TT and
                  FF                                  FF
Scan ports        400 ps in ``func``                  454.4 ps in ``func``
Crossing bound    one core period, 1.000 ns, on the   one core period, 1.136 ns
                  crossings and the reset assertion
Shift mode        10 ns on both clocks                10 ns on both clocks
Bench             the twelve runs with ``clk`` at     the twelve runs with ``clk`` at
                  1.000 ns                            1.136 ns
Power, IR drop    workload at 1.000 ns, 4.55 mW for   workload at 1.136 ns, 4 mW for
                  each SRAM                           each SRAM
Other checks      the layout's, the decks, logic      the same, judged again
                  and goals
================  ==================================  ==================================

A figure that depends on the clock (setup slack, stall slack, power, IR drop)
is given for each configuration. The layout's own figures (size, utilization,
skew and insertion, hold buffers, SLVT share) are one set for both.

15.3 Clock Crossings at 1,000 MHz
---------------------------------

The rules of the register port and of the crossings are stated in ``clk``
cycles or in ``cfg_clk`` edges, so their margins in time change with the core
clock. At 1,000 MHz they are as follows.

- The toggle of refused decision blocks flips at most once in 32 enabled
  cycles, at least 32 ns apart, which is 3.5 ``cfg_clk`` periods; the
  register side needs more than two (interface, section 6.3). The rule holds
  for a ``cfg_clk`` period shorter than 16 ``clk`` periods, 16 ns at
  1,000 MHz (a ``cfg_clk`` above 62.5 MHz) and 18.2 ns at 880 MHz.
- The core's reset notice stays high for at least 66 ``clk`` cycles after
  ``rst_n`` rises, 66 ns or 7.3 ``cfg_clk`` periods (75.0 ns and 8.2 periods
  at 880 MHz), longer than the toggle's crossing of at most five ``cfg_clk``
  edges (interface, section 6.3).
- A commit pending at a configuration reset takes effect whole or not at all
  (interface, section 8.2). Which of the two it takes depends on the phase of
  ``cfg_clk`` against ``clk``, so a bench expectation of the register side
  follows the ratio of the clocks, and the bench runs at both periods.
- The stream rules count enabled cycles and do not change with the grade's
  clock (the cut gap of section 6.1 comes before the grade, run 031). A data block of
  288 enabled cycles takes 288 ns at 1,000 MHz (327.2 ns at 880 MHz), and the
  latency of 22 enabled cycles 22 ns (25.0 ns). A modem that delivers at the
  rate of 880 MHz keeps the rules by stalling the block in the cycles between
  its beats, on average 120 in every 1,000 cycles.

15.4 What Does Not Change
-------------------------

The function is that of sections 2 to 9: the RTL, the matrix and phasor beats
bit for bit with the model, the latency of 22 enabled cycles, the phasor beat
2 enabled cycles after a decision block's pair 0 beat, the throughput, the
stream rules, the ports and the register map. The RTL is main's after the two
fixes that come before the grade's work (run 031): the cut gap of 23 enabled
cycles after a cut decision block (section 6.1; interface, section 5.2) and
the dropped first snapshot after a configuration reset (section 8.3;
interface, section 6.2). The register map keeps its registers and fields;
release 3.0 reads ID 0x43485404, so that software can tell the two fixes
from release 2.3 (0x43485403, which main reads until then). The
latency stays 22 unless the plan's contingency adds registers on the latency
path, one enabled cycle for each and at most 26 in all (Plan of the 1,000 MHz
Speed Grade, section 2.2); it stays the same for every bin and within 32.

Every other limit keeps its value: ``cfg_clk`` at 110 MHz, the clock
uncertainty, the port budgets, drivers and loads, the 5 % OCV and the 10 %
derate of the SRAM's typical-only view, the modes and the shift clock of
100 MHz, the skew and insertion limits, the layers, the IR drop limit of 3 %,
the SLVT share of 35 %, the 54 % utilization and aspect ratio of the outline,
the die goal of 23,000 um2, and the goals of throughput and latency.

The grade changes the layout against release 2.3 in these points, each given
in the plan of the speed grade (Plan of the 1,000 MHz Speed Grade, sections 5
to 7): an outline sized at 54 % from the grade's own placement, with the pins
of release 2.0's names, directions, layers, edges and order re-spaced along
its edges; the SRAM row of section 10.2 on its south edge; spare cells of
section 13's mix and share placed by the main flow, their flops clocked from
the start and stitched into the scan chains, where sections 13.4 and 14.3
leave release 2.2's and 2.3's spare flops without a clock and outside the
chains; and every register of the design, the six registers of section
14.2 among them, in the scan chains. The clock structure of section 11, the
power grid's straps and pitches of section 10.5 and the sixteen scan chains
stay as they are.
