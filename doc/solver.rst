Solver
======

The solver (``agv_solver``) turns one sample of matches into a model for the
lanes. It contains one pipelined FP32 fused multiply-add, a sequencer with a
microcode ROM, a register file of 32 FP32 registers and the logic that reads
and writes the 64x64 scratch macro (``u_scratch``). For a fundamental matrix
(F) it takes 8 matches, for a homography (H) it takes 4. It builds an 8x9
linear system in normalized coordinates, finds its null space by Gauss-Jordan
elimination with partial pivoting, enforces rank two on F by a 3x3 Jacobi
eigen-decomposition, and hands the model to the lanes in block floating point.
At the end of a job it also denormalizes the best model back to pixel
coordinates.

Every arithmetic result of the solver is defined in this chapter down to the
bit. A reference model that follows the operation lists below in the order
given reproduces ``sol_bfp``, ``sol_fp``, ``sol_degenerate`` and ``dn_result``
exactly. The schedule of the hardware (which operations overlap in the
pipeline) never changes a result.

Ports
-----

All ports are on ``core_clk``. Every output except ``scr_ren`` and
``scr_raddr`` is driven from a register. The scratch read port is decoded
from the sequencer's registers in the cycle of the read.

================== ===== ======= ===========================================
Port               Dir   Width   Description
================== ===== ======= ===========================================
``clk``            in    1       ``core_clk``, ungated
``rst_n``          in    1       synchronous reset, active low
``scan_en``        in    1       test enable of the solver's clock gate
``job_model_h``    in    1       0 for F from 8 matches, 1 for H from 4
``norm_cx1``       in    16      centroid x of image 1, signed
``norm_cy1``       in    16      centroid y of image 1, signed
``norm_cx2``       in    16      centroid x of image 2, signed
``norm_cy2``       in    16      centroid y of image 2, signed
``norm_shift``     in    5       normalization shift k
``smp_valid``      in    1       sample beat valid
``smp_ready``      out   1       sample beat taken when both are high
``smp_data``       in    64      match word
``smp_last``       in    1       marks the last beat of a sample
``sol_valid``      out   1       model valid, held until ``sol_ready``
``sol_ready``      in    1       model taken when both are high
``sol_degenerate`` out   1       the sample gave no usable model
``sol_bfp``        out   144     9 x 16-bit mantissas, coefficient i at
                                 [16i+15:16i]
``sol_fp``         out   288     9 x FP32 in normalized coordinates,
                                 coefficient i at [32i+31:32i]
``dn_start``       in    1       start a denormalization (one-cycle pulse)
``dn_coef``        in    288     normalized model to denormalize
``dn_done``        out   1       one-cycle pulse, ``dn_result`` is valid
``dn_result``      out   288     denormalized model, coefficient i at
                                 [32i+31:32i]
``scr_ren``        out   1       scratch read enable
``scr_raddr``      out   6       scratch read address
``scr_rdata``      in    64      scratch read data, valid the cycle after
                                 ``scr_ren`` and held otherwise
``scr_wen``        out   1       scratch write enable
``scr_waddr``      out   6       scratch write address
``scr_wdata``      out   64      scratch write data
``scr_wmask``      out   64      scratch bit write mask, 1 writes the bit
================== ===== ======= ===========================================

Coefficients are numbered in row-major order of the 3x3 matrix, so
coefficient 3r+c is the entry in row r and column c. The match word holds
x1 in [15:0], y1 in [31:16], x2 in [47:32] and y2 in [63:48], each a signed
16-bit integer. ``job_model_h`` must be stable during a job, and the four
centroids and ``norm_shift`` must be stable while the solver works on a
sample or a denormalization.

Operation
---------

After reset the solver waits for a sample with ``smp_ready`` high. It takes
one beat, lowers ``smp_ready`` while it writes that match into the linear
system, and raises it again for the next beat. With ``smp_valid`` held high,
a beat is taken every 11 cycles for F and every 20 cycles for H. A sample is
exactly s beats (s = 8 for F and 4 for H), counted by the solver.
``smp_last`` is not used to end the sample. After the s-th beat
``smp_ready`` stays low until the model has been placed on the ``sol_*``
outputs.

The model is presented with ``sol_valid`` and held until ``sol_ready``.
``smp_ready`` rises again in the cycle after the model is taken, so the
solve time of a sample never includes the wait for the lanes. The lanes hold
a second model in their back buffer, so the next pass still follows the
current one without a gap as long as a solve is shorter than a pass. When a
solve is longer than a pass, passes of consecutive samples that are not
degenerate start at most the solve budget plus 8 cycles apart. A degenerate sample is reported with
``sol_degenerate`` high and all mantissas of ``sol_bfp`` and all words of
``sol_fp`` zero. An H sample is degenerate when three of its points are
collinear in either image (see Collinearity test), when elimination fails
on two columns, or when its model is zero.

A denormalization is started by ``dn_start`` while no sample is in flight and
``sol_valid`` is low. A ``dn_start`` at any other time is ignored. The solver
lowers ``smp_ready`` until ``dn_done``, and ``dn_result`` is held until the
next ``dn_start``.

The solver registers its own copy of ``rst_n`` first, so its registers
enter reset at the second clock edge at which ``rst_n`` is low and leave it
at the second edge at which ``rst_n`` is high again. In reset, ``smp_ready``,
``sol_valid`` and ``dn_done`` are low and the scratch macro is neither read
nor written. The clock of the solver is gated off while it is idle, and the
gate enable includes the reset, so the solver also resets while idle.

Number format
-------------

Every value is IEEE 754 binary32 (FP32). The following rules replace the
usual special cases.

* An input whose exponent field is zero (zero or subnormal) is read as zero.
* Every arithmetic operation is one fused multiply-add
  FMA(a, b, c) = RNE(a * b + c). The exact product and sum are rounded once,
  to nearest with ties to even, to a 24-bit significand with an unbounded
  exponent.
* A result whose rounded magnitude is below 2^-126 is +0.0. Every zero result
  is +0.0, including an exact cancellation.
* A result whose rounded magnitude is 2^128 or more is the largest finite
  value (0x7F7FFFFF) with the sign of the exact result.
* Inf and NaN never occur.

A plain product is FMA(a, b, +0.0) and a plain sum is FMA(a, 1.0, c). Besides
the multiply-add, the solver uses only exact operations:

* negation (-x) and absolute value (\|x\|), where the negation of a zero is
  +0.0,
* comparison of magnitudes,
* conversion of an integer of at most 24 bits to FP32,
* the seed tables of the Newton-Raphson sequences.

Constant operands are written as decimal values (1.0, 0.5, 0.375, 2^-k).

Newton-Raphson sequences
------------------------

The reciprocal and the reciprocal square root are computed on the
multiply-add from table seeds with a fixed number of steps. Both work with
cubic convergence, so one step brings an 8-bit seed close to full precision
(measured relative error below 2^-22 for the reciprocal and 2^-21 for the
reciprocal square root).

In the seed rules, e is the biased exponent field of the input and f its
23-bit fraction field. A seed is an FP32 value with the given exponent field,
the table entry in fraction bits [22:15] and zeros in bits [14:0].

Reciprocal seed SR(d):

* If e = 0 or e >= 253, SR(d) = +0.0.
* Otherwise the sign is the sign of d, the exponent field is 253 - e and the
  fraction entry is R[i] with i = f[22:16].
* R[i] = floor(131072 / (257 + 2i) + 1/2) - 256, for i = 0 to 127.

Reciprocal square root seed SQ(x), which ignores the sign of x:

* If e = 0, SQ(x) = +0.0.
* Otherwise the sign is positive and i = f[22:17]. For odd e the exponent
  field is 126 - (e - 127)/2 and the entry is Q0[i]. For even e the exponent
  field is 126 - (e - 128)/2 and the entry is Q1[i].
* Q0[i] = round(4096 * sqrt(2 / (129 + 2i))) - 256 and
  Q1[i] = round(4096 / sqrt(129 + 2i)) - 256, for i = 0 to 63. No entry is
  a tie.

The tables in hexadecimal, 16 entries a line from index 0:

.. code-block:: text

   R   fe fa f6 f2 ef eb e7 e4 e0 dd d9 d6 d2 cf cc c9
       c6 c2 bf bc b9 b6 b3 b1 ae ab a8 a5 a3 a0 9d 9b
       98 96 93 91 8e 8c 8a 87 85 83 80 7e 7c 7a 78 75
       73 71 6f 6d 6b 69 67 65 63 61 5f 5e 5c 5a 58 56
       54 53 51 4f 4e 4c 4a 49 47 45 44 42 40 3f 3d 3c
       3a 39 37 36 34 33 32 30 2f 2d 2c 2b 29 28 27 25
       24 23 21 20 1f 1e 1c 1b 1a 19 17 16 15 14 13 12
       10 0f 0e 0d 0c 0b 0a 09 08 07 06 05 04 03 02 01
   Q0  fe fa f6 f3 ef eb e8 e4 e1 de db d7 d4 d1 ce cb
       c9 c6 c3 c0 be bb b8 b6 b3 b1 af ac aa a8 a5 a3
       a1 9f 9d 9b 99 97 95 93 91 8f 8d 8b 89 87 86 84
       82 80 7f 7d 7b 7a 78 77 75 74 72 71 6f 6e 6c 6b
   Q1  69 66 63 61 5e 5b 59 57 54 52 50 4d 4b 49 47 45
       43 41 3f 3d 3b 39 37 36 34 32 30 2f 2d 2c 2a 28
       27 25 24 22 21 1f 1e 1d 1b 1a 19 17 16 15 14 12
       11 10 0f 0d 0c 0b 0a 09 08 07 06 05 04 03 02 01

Reciprocal RECIP(d), with s = SR(d):

#. e = FMA(-d, s, 1.0)
#. p = FMA(e, e, e)
#. RECIP(d) = FMA(s, p, s)

Reciprocal square root RSQRT(x), with y = SQ(x):

#. t = FMA(x, y, +0.0)
#. e = FMA(-y, t, 1.0)
#. p = FMA(e, 0.375, 0.5)
#. m = FMA(y, e, +0.0)
#. RSQRT(x) = FMA(m, p, y)

Both sequences return +0.0 for a zero input.

Normalization
-------------

Each coordinate of a match is centred and scaled by the job's parameters:

   u1 = FP32(x1 - cx1) * 2^-k, v1 = FP32(y1 - cy1) * 2^-k,
   u2 = FP32(x2 - cx2) * 2^-k, v2 = FP32(y2 - cy2) * 2^-k,

where k is ``norm_shift`` and the centroids are ``norm_cx1`` to
``norm_cy2``. The difference is a 17-bit signed integer, so the conversion is
exact, and the scaling only changes the exponent. These values are exact.

Linear system
-------------

The system A has 8 rows and 9 columns, numbered from 0. Its unknown vector
is the model in row-major order (f00, f01, f02, f10, ... f22), so that
x2' F x1 = 0 for F and x2 ~ H x1 for H, with x = (u, v, 1).

For F, match i (in the order taken, from 0) gives row i:

   [ u2*u1, u2*v1, u2, v2*u1, v2*v1, v2, u1, v1, 1.0 ]

For H, match i gives rows 2i and 2i+1:

   [ -u1, -v1, -1.0, +0.0, +0.0, +0.0, u2*u1, u2*v1, u2 ]

   [ +0.0, +0.0, +0.0, -u1, -v1, -1.0, v2*u1, v2*v1, v2 ]

Each product a*b in these rows is FMA(a, b, +0.0). All other entries are
exact.

Collinearity test
-----------------

Three collinear points among the four of an H sample, in either image, make
the homography singular. Such a sample still gives A of rank 8 when the
points are collinear in one image only, so elimination would return a
singular H and the lanes would score it like any other model. With the
three points collinear in image 2, H maps image 1 onto their line; with them
collinear in image 1, H has rank one. For H the solver therefore tests every triple of the
sample's points in each image once the fourth beat is written, before
elimination, and marks the sample degenerate if any triple is collinear. F
samples are not tested.

The test reads the normalized coordinates of the matches in the order taken,
(u1, v1) for image 1 and (u2, v2) for image 2. Image 1 is tested first,
then image 2. In each image the triples (a, b, c) are taken in the order
(0, 1, 2), (0, 1, 3), (0, 2, 3) and (1, 2, 3), and for a triple, with
(u, v) the coordinates in that image:

#. pu = FMA(-u[a], 1.0, u[b]) and pv = FMA(-v[a], 1.0, v[b])
#. qu = FMA(-u[a], 1.0, u[c]) and qv = FMA(-v[a], 1.0, v[c])
#. t = FMA(pv, qu, +0.0)
#. d = FMA(-pu, qv, t)

The triple is collinear if the biased exponent field of d is 0, or if
E(d) + 24 <= E(t), where E is the biased exponent field. The sample is
degenerate if any of the eight triples is collinear. The verdict does not
depend on the order in which the operations are issued. Near the bound the
verdict depends on the rounding of t as well as on the exact cross product,
so a triple with a smaller cross product can be unmarked
while one with a larger cross product is marked.

The bound follows from the exactness of the normalization and from the
rounding of t. Each coordinate is an integer times 2^-k of magnitude below
2^(16-k), so each difference is an integer times 2^-k of at most 18
significant bits and is exact. The exact value of d is t - pu qv, and
pu qv - pv qu is the cross product of the two sides, twice the signed area
of the triangle.

* Exactly collinear points give pu qv = pv qu, so d is the rounding error
  of t, which the fused operation forms without a further rounding. Its
  magnitude is at most half a unit in the last place of t, 2^(E(t) - 151), so
  d is zero or E(d) <= E(t) - 24, and the triple is always marked. Two equal
  points give pu = pv = 0 or qu = qv = 0, so t and d are +0.0 and the triple
  is marked as well.
* A marked triple has |d| below 2^-23 |t|. The rounding of t adds at most
  2^-24 |t| and that of d at most 2^-24 |d|, so the cross product is below
  2^-22 |pv qu|. Because |pv qu| is at most the product of the two sides'
  lengths, a triple whose angle at point a has a sine of 2^-22 or more is
  never marked. A sample whose triples all meet this (every sample with its
  points more than about 2.4e-7 rad off a common line, seen from each
  point) is never rejected.
* Centring is exact and the scale 2^-k is a power of two, and no product
  falls below 2^-126 (a nonzero product is at least 2^-2k, and k is at most
  31) or reaches 2^128. Every quantity of the test is therefore its value in
  pixel coordinates times an exact power of two, so the verdict does not
  depend on the centroids or on k, and it is the same as the test would give
  on the integer pixel coordinates.

A rejected sample leaves the solver as a degenerate sample, with
``sol_degenerate`` high and ``sol_bfp`` and ``sol_fp`` zero, like a sample
that fails two columns of elimination. The control unit counts it as a
degenerate hypothesis (see Hypothesis loop in the datapath chapter), so a
scene whose every sample is rejected ends at the stopping rule or MAX_HYP
with status NO_MODEL.

Elimination
-----------

The null space is found by Gauss-Jordan elimination on A in place, column by
column, with the pivot row normalized and eliminated from every other row.
The state is the matrix, a used flag per row (all clear at the start), the
count of pivots and the free column (none at the start). For each column c
from 0 to 8, while fewer than 8 pivots have been found:

#. Pivot search. The pivot row p is the unused row whose entry A[p][c] has
   the largest magnitude. Among equal magnitudes the lowest row number wins.
#. Reference. Let E be the largest biased exponent field of A[r][c] over all
   eight rows, used rows included, and e the biased exponent field of
   A[p][c].
#. Acceptance. The pivot is acceptable if A[p][c] is not zero and
   e >= E - 14.
#. Failure. If the pivot is not acceptable and no column is free yet, c
   becomes the free column and the next column follows with no change to
   the matrix. If a column is already free, the sample is degenerate and
   elimination stops.
#. Normalization. With r = RECIP(A[p][c]), for j = c+1 to 8 in order,
   A[p][j] = FMA(A[p][j], r, +0.0). A[p][c] is left as it is and is never
   read again. Row p is marked used.
#. Elimination. For every row i other than p, in increasing order and used
   rows included, with m = A[i][c] read before the row is updated, for
   j = c+1 to 8 in order, A[i][j] = FMA(-m, A[p][j], A[i][j]).

Columns left of c are never updated, so the entries of the free column stay
as they were when it became free. This treats the small entries of a free
column in the rows pivoted later as zero.

If all 8 pivots are found before column 8, column 8 is the free column.
The solution vector x is then:

* x[f] = 1.0 for the free column f,
* x[c] = -A[p][f] for each pivot column c < f with pivot row p,
* x[c] = +0.0 for each pivot column c > f.

A second failed column is the only degenerate case of elimination. Two equal
columns in A (for example pure forward motion, x2 - cx2 = s (x1 - cx1) and
y2 - cy2 = s (y1 - cy1) with a scale s of each match, which makes columns 1
and 3 equal, or pure sideways motion,
y2 - cy2 = y1 - cy1, which makes columns 5 and 7 equal) cost exactly one
column, so eight general matches still give one model. A repeated match leaves A with rank 7,
and the second failure marks the sample degenerate before any reciprocal of
a zero pivot is formed. An H sample with a triple that the
collinearity test marks never reaches elimination. Points that are nearly
collinear but not marked, for example points of a line rounded to whole
pixels, still do. For H the model is x.

Rank-two step
-------------

For F the model x = (f00 ... f22) is reduced to rank two. Write F[r][c] for
x[3r+c].

Gram matrix. G = F'F has six distinct entries g00, g11, g22, g01, g02, g12,
with gij = gji. Each is computed in the order (0,0), (1,1), (2,2), (0,1),
(0,2), (1,2) as

   t = FMA(F[0][i], F[0][j], +0.0), t = FMA(F[1][i], F[1][j], t),
   gij = FMA(F[2][i], F[2][j], t).

The matrix V starts as the identity (1.0 on the diagonal, +0.0 elsewhere).

Jacobi sweeps. Four sweeps run, each over the pairs (p, q) = (0, 1), (0, 2)
and (1, 2) in that order, with k the remaining index. One rotation is:

#. hq = FMA(gqq, 0.5, +0.0)
#. a = FMA(-gpp, 0.5, hq). Let n be true if a is negative.
#. aa = FMA(a, a, +0.0)
#. h = FMA(gpq, gpq, aa)
#. y = RSQRT(h)
#. rh = FMA(h, y, +0.0)
#. w = FMA(\|a\|, 1.0, rh)
#. d = FMA(-\|a\|, 1.0, rh)
#. bb = FMA(gpq, gpq, +0.0)
#. h2 = FMA(w, w, bb)
#. y2 = RSQRT(h2)
#. c = FMA(w, y2, z), where z = 1.0 if h2 is zero and +0.0 otherwise
#. s = FMA(b, y2, +0.0), where b = -gpq if n and gpq otherwise
#. gpp = FMA(dp, 1.0, gpp), where dp = d if n and -d otherwise
#. gqq = FMA(dq, 1.0, gqq), where dq = -d if n and d otherwise
#. gpq = +0.0
#. With the old values of gkp and gkq:
   gkp = FMA(c, gkp, FMA(-s, gkq, +0.0)) and
   gkq = FMA(c, gkq, FMA(s, gkp, +0.0))
#. For each row i from 0 to 2, with the old values of V[i][p] and V[i][q]:
   V[i][p] = FMA(c, V[i][p], FMA(-s, V[i][q], +0.0)) and
   V[i][q] = FMA(c, V[i][q], FMA(s, V[i][p], +0.0))

Here (c, s) is the rotation that zeroes gpq, chosen with an angle of at most
45 degrees. The diagonal update uses d = rh - \|a\|, which is the
magnitude of t * gpq for the tangent t of the rotation, so no division is
needed. When gpq and
a are both zero, h2 is zero and the rotation is the identity.

Projection. After the sweeps, v is column m of V, where m is the index of
the diagonal entry gmm of smallest magnitude (lowest index on a tie). Then
for each row r from 0 to 2:

   t = FMA(F[r][0], v0, +0.0), t = FMA(F[r][1], v1, t),
   z = FMA(F[r][2], v2, t),

and for c from 0 to 2, F[r][c] = FMA(-z, vc, F[r][c]) with the F of before
this step. The result F(I - vv') is the model.

Block floating point
--------------------

If all nine coefficients of the model are zero, the sample is degenerate.
Otherwise let E be the largest biased exponent field among the nine. A
coefficient with exponent field e and 24-bit significand M (fraction with the
hidden bit) gives the magnitude M >> (E - e + 9), which is the coefficient
times 2^(141 - E) truncated toward zero. The mantissa is that magnitude with
the coefficient's sign, in 16-bit two's complement. A zero coefficient gives
0. The largest magnitude is therefore in [2^14, 2^15). The shared exponent is
dropped because both lane tests are homogeneous in the model's scale.

``sol_fp`` carries the nine FP32 coefficients of the model and ``sol_bfp``
the nine mantissas.

Denormalization
---------------

``dn_start`` converts a model M = ``dn_coef`` (M[r][c] = coefficient 3r+c)
from normalized to pixel coordinates with

   T = [[2^-k, 0, -2^-k cx], [0, 2^-k, -2^-k cy], [0, 0, 1]]

for each image. The result is F_pixel = T2' F T1 for an F job and
H_pixel = inverse(T2) H T1 for an H job, where
inverse(T2) = [[2^k, 0, cx2], [0, 2^k, cy2], [0, 0, 1]]. The centroids are
converted to FP32 exactly (X1 = FP32(cx1) and so on), and S = 2^-k and
K = 2^k are exact constants.

First N = M T1. For each row r from 0 to 2:

   N[r][0] = FMA(M[r][0], S, +0.0), N[r][1] = FMA(M[r][1], S, +0.0),
   t = FMA(-X1, N[r][0], M[r][2]), N[r][2] = FMA(-Y1, N[r][1], t).

Then for F, P = T2' N. For each column c from 0 to 2:

   P[0][c] = FMA(N[0][c], S, +0.0), P[1][c] = FMA(N[1][c], S, +0.0),
   t = FMA(-X2, P[0][c], N[2][c]), P[2][c] = FMA(-Y2, P[1][c], t).

For H, P = inverse(T2) N. For each column c from 0 to 2:

   t = FMA(N[0][c], K, +0.0), P[0][c] = FMA(X2, N[2][c], t),
   t = FMA(N[1][c], K, +0.0), P[1][c] = FMA(Y2, N[2][c], t),
   P[2][c] = N[2][c].

``dn_result`` is P in row-major order.

Cycle counts
------------

The schedule of the sequencer is fixed, so the cycle count of a sample
depends only on the model type, on which column becomes free, and on whether
elimination stops early. The longest case is a sample with no failed column.
The counts below run from the cycle in which the first beat is taken to the
cycle in which ``sol_valid`` rises, with ``smp_valid`` high whenever
``smp_ready`` is high and ``sol_valid`` low at the start.

============== ============ ===========
Model          Cycles       Budget
============== ============ ===========
F (8 matches)  1,995        2,500
H (4 matches)  772          1,500
============== ============ ===========

A sample with a free column before column 8, and a degenerate sample, finish
sooner. Of the F count, 1,188 cycles are the twelve rotations. Of the H
count, 38 cycles are the collinearity test, and an H sample that the test
rejects takes 125 cycles. A
denormalization takes 37 cycles or fewer from ``dn_start`` to ``dn_done``.

Datapath and microcode
----------------------

The multiply-add has four pipeline stages behind its operand register, so a
dependent operation can issue five cycles after the one it depends on. The
stages are the multiply and alignment, the addition, the absolute value with
leading-zero count, and the normalization with rounding. There is no
accumulate loop, and independent operations issue every cycle.

The sequencer issues at most one operation a cycle, in program order. A
scoreboard holds an operation until its source registers have been written.
The elimination loops and the beat handling are counters in hardware. The
Newton-Raphson sequences, the Gram matrix, the rotation, the projection and
the denormalization are microcode. A microcode word names one multiply-add:

========== =====================================================
Field      Content
========== =====================================================
dest       register, output word, scratch half or none
a          register, seed of operand c, match coordinate, scratch
           half or held pivot, with negate and absolute value
b          register, seed of operand c or constant
c          register, seed, scratch half or constant
flags      capture the sign or zero flag of the result
last       end of the sequence
========== =====================================================

While the beats of an H sample are written, the entries -u1 and -v1 of row
2i and u2 and v2 of rows 2i and 2i+1 also go to registers 4i to 4i+3, and
the collinearity test reads the points there. Image 1 is thus held negated,
which negates pu, pv, qu and qv and leaves t and d unchanged, so the verdict
is the one defined above.

Register numbers of the rotation are given relative to the pair (p, q) and
mapped to G and V registers by the sequencer, so one rotation program serves
all three pairs.

Scratch use
-----------

A[r][j] is kept at scratch address 8r + floor(j/2), in bits [31:0] for even
j and [63:32] for odd j. Addresses 40 to 44 hold the F model during the
rank-two step in the same layout (coefficient i at address 40 + floor(i/2)).
The remaining words are unused. The 72 entries of the system would cost
2,304 flops and three 72-way read multiplexers in registers, so they stay in
the macro. Writes use the bit mask, so one FP32 half is written at a time. A
read and a write of the same address in one cycle never occur, because the
sequencer delays the read by one cycle.
