Fixed-point fit
===============

This is the arithmetic of one candidate in a lane, exactly as the RTL does
it and as ``model/`` computes it. It is written with integers alone.
``a >> k`` is an arithmetic shift right (rounding toward minus infinity),
``satW(x)`` clamps x to the signed W-bit range, and ``bitlen(x)`` is the
number of bits of a positive x (``bitlen(1) = 1``).

Parameters
----------

The lane keeps four parameters ``p[0..3]`` as signed 24-bit numbers with 8
more fractional bits than the header: ``p[i] = hdr_p[i] << 8`` at the
start. The result carries ``sat16((p[i] + 128) >> 8)``.

Measurements and rows
---------------------

Each stored hit j gives two measurements in this order: its r-phi
measurement, then its z measurement. A candidate with n hits has 2n
measurements, at most 16. With ``ONE = 16384`` and the hit's module terms
``r`` (unsigned 16-bit) and ``q`` (signed 16-bit), the derivative rows are:

======= =========== ========= =========== =====
row     h[0]        h[1]      h[2]        h[3]
======= =========== ========= =========== =====
r-phi   ONE         r         q           0
z       0           0         ONE         r
======= =========== ========= =========== =====

Each measurement has its value ``m`` (signed 16-bit) and inverse
resolution ``s`` (``s_phi`` or ``s_z``, unsigned 16-bit, 8 fractional
bits).

Residual
--------

For each measurement, with the parameters of the current pass::

    pred = (h[0]*p[0] + h[1]*p[1] + h[2]*p[2] + h[3]*p[3]) >> 22
    res  = sat18(m - pred)
    u    = sat18((res * s) >> 2)            normalized residual, 6 fractional bits
    g[i] = sat18((h[i] * s) >> 10)          scaled row, i = 0..3
    a    = |u|                              0 to 131072
    k    = step(a)                          weight step, 0 to 63

``|u|`` is taken on the 18-bit value, so ``|-131072|`` is 131072. The step
covers the whole range of ``a`` (1/64 sigma a unit): steps of 1/8 sigma
below 2 sigma, 1/4 sigma below 4 and 1/2 sigma below 8, then four steps an
octave up to 2048 sigma. With ``e = bitlen(a) - 1``::

    a < 128          k = a >> 3                          0 to 15
    128 <= a < 256   k = 16 + ((a - 128) >> 4)           16 to 23
    256 <= a < 512   k = 24 + ((a - 256) >> 5)           24 to 31
    512 <= a         k = min(32 + 4*(e - 9) + ((a >> (e - 2)) & 3), 63)

Step k holds the magnitudes ``low(k) <= a < high(k)``, and step 63 also
131072; its centre is ``(low(k) + high(k)) / 128`` sigma:

========= ======================== ======================== ============
k         low(k)                   high(k)                  width, sigma
========= ======================== ======================== ============
0 to 15   8 k                      8 k + 8                  1/8
16 to 23  128 + 16 (k - 16)        144 + 16 (k - 16)        1/4
24 to 31  256 + 32 (k - 24)        288 + 32 (k - 24)        1/2
32 to 63  (4 + j) << (e - 2)       (5 + j) << (e - 2)       2^(e - 8)
========= ======================== ======================== ============

where, for k of 32 to 63, ``e = 9 + (k - 32) / 4`` and ``j = (k - 32) % 4``
(integer division): 8 to 10 sigma is step 32, 1792 to 2048 sigma step 63.
A table holds Huber weights ``min(1, c / |u|)`` or Tukey weights, which are
0 beyond c, for any tuning constant, since no step reaches past 2048 sigma,
where u saturates.

Weight
------

In pass t (0 to 3) the weight is ``w = W[{t, k}][15:0]``, read from the
lane's weight bank, unsigned with 15 fractional bits.

Accumulation
------------

Each pass starts with sixteen 40-bit accumulators at 0, and adds for each
measurement::

    wg[i] = sat18((w * g[i]) >> 15)         i = 0..3
    wu    = sat18((w * u) >> 15)
    A[i][j] += wg[i] * g[j]                 0 <= i <= j <= 3, ten terms
    b[i]    += wg[i] * u                    i = 0..3
    chi2    += wu * u
    wsum    += w

Additions wrap modulo 2^40, so the order in which products are added does
not change the sums.

Solve
-----

At the end of each pass the sums are solved for the step ``x`` in the
square-root-free Cholesky form ``A = L D L^T``, on the upper triangle
``A[i][j]``, i <= j, read as the symmetric matrix.

Normalization. With ``dmax`` the largest of the four diagonal terms as
signed numbers, ``n = max(0, bitlen(dmax) - 22)``, or 0 when ``dmax <= 0``.
Then ``a[i][j] = sat24(A[i][j] >> n)`` and ``c[i] = sat24(b[i] >> n)``.

Factorization, for j = 0 to 3 in turn, with ``E[i][k]`` (i >= k) kept::

    E[i][j] = sat24(a[j][i] - sum over k < j of ((L[i][k] * E[j][k]) >> 16))    i = j..3
    D[j]    = E[j][j]
    singular if D[j] < D_min: stop, and leave p unchanged for this pass
    e[j]    = bitlen(D[j]) - 1
    R[j]    = floor(2^44 / (D[j] << (22 - e[j])))
    L[i][j] = sat24((E[i][j] * R[j]) >> (6 + e[j]))                           i = j+1..3

The pivot threshold ``D_min`` is 256 from release 1.1 on, and was 64 in
release 1.0.

The terms of each sum are shifted one by one and added to the unsaturated
running value, and only the final value is saturated. L has 16 fractional
bits. ``R[j]`` is the exact quotient, between 2^21 and 2^22.

Substitution::

    y[i] = sat24(c[i] - sum over k < i of ((L[i][k] * y[k]) >> 16))      i = 0..3
    z[i] = sat24((y[i] * R[i]) >> (8 + e[i]))                           i = 0..3
    x[3] = z[3]
    x[i] = sat24(z[i] - sum over k > i of ((L[k][i] * x[k]) >> 16))      i = 2, 1, 0

Update: ``p[i] = sat24(p[i] + x[i])``.

With the scales above, ``x`` comes out directly in the units of ``p``: a
residual of one unit of ``m`` at a row term of ``ONE`` moves ``p[0]`` by 256.

Passes and result
-----------------

A candidate runs exactly four passes, t = 0 to 3, each with the parameters
that the previous pass left. The singular flag is set if any pass stopped
on a pivot. The result reports the parameters after the fourth update, and
the fourth pass's sums as::

    chi2_out = 0 if chi2 < 0, else min(chi2 >> 8, 2^24 - 1)
    wsum_out = min(wsum >> 5, 65535)

A candidate with no hits has all sums at 0, so every pass is singular and
it returns its first-fit parameters with chi-square and weight sum 0.
