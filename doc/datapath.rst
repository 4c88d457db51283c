Datapath arithmetic
===================

The datapath of Arauca-GV is made of five core units on ``core_clk``. The load
unit (``u_load``) stores the matches and derives the normalization, the
sampler (``u_sampler``) draws the samples and fetches them for the solver, the
lanes (``u_lane_0`` ...) score every match against each model, the tracker
(``u_tracker``) keeps the counts, masks and best model and sends the result
packet, and the control unit (``u_ctrl``) sequences the job. This chapter
fixes every value that these units compute, so that a model written from it,
from the chapter "Solver" and from the chapter "Arauca-GV interface" gives the
same result packet, count log and register values bit for bit.

Notation
--------

All values are integers unless stated otherwise. ``floor(v / 2^n)`` is an
arithmetic right shift, so it rounds toward minus infinity. ``trunc`` rounds a
quotient toward zero. ``sat_n(v)`` clamps v to the signed n-bit range
[-2^(n-1), 2^(n-1) - 1]. ``bitlength(v)`` of a positive v is the position of
its highest one plus one (``bitlength(1)`` = 1). ``L`` is ``NUM_LANES`` and
``s`` is the sample size (8 for F, 4 for H). Match m of a set has the
coordinates x1, y1, x2, y2 of its match word, as signed 16-bit values.

Load statistics
---------------

Each beat taken by the load unit is counted, and the first 2,048 beats of a
set are stored and summed. Beats past the 2,048th are taken and dropped: they
change neither the banks nor the sums nor N, and they set the overflow flag of
the job. N is the number of stored matches (1 to 2,048).

.. list-table::
   :header-rows: 1

   * - Sum
     - Definition over the stored matches
     - Width
   * - ``sum_x1``, ``sum_y1``, ``sum_x2``, ``sum_y2``
     - sum of the coordinate
     - 27 bits, signed
   * - ``sum_q1``
     - sum of x1^2 + y1^2
     - 43 bits, unsigned
   * - ``sum_q2``
     - sum of x2^2 + y2^2
     - 43 bits, unsigned

No sum can overflow, because 2,048 values of at most 2^15 in magnitude need 27
signed bits and 2,048 values of at most 2^31 need 43 unsigned bits.

Normalization
-------------

Normalization runs once per job, after the last beat and before the first
hypothesis, and uses one serial divider for six quotients. The centroids are
the truncated means, which always fit 16 signed bits:

* ``cx1 = trunc(sum_x1 / N)``, ``cy1 = trunc(sum_y1 / N)``,
  ``cx2 = trunc(sum_x2 / N)``, ``cy2 = trunc(sum_y2 / N)``

The spread of image i (1 or 2) is ``V_i = floor(sum_qi / N) - cxi^2 - cyi^2``.
V_i is never negative, because the truncated centroid is no larger in
magnitude than the true mean. Both images share one power-of-two scale, set by
the larger spread:

* ``V = max(V_1, V_2, 1)``
* ``k = floor((bitlength(V) - 1) / 2)``, from 0 to 15

A normalized coordinate is ``u = (x - cx) * 2^-k``, so the root-mean-square
radius of the wider image lies in [1, 2). The solver receives the centroids as
``norm_cx1``, ``norm_cy1``, ``norm_cx2``, ``norm_cy2`` and k as
``norm_shift``. These inputs change only when the next job is normalized,
which waits until the solver has denormalized the best model of the previous
job.

The threshold register t (THRESHOLD, 24 bits, 8 fraction bits, squared
coordinate units) is reduced once per job to a 17-bit mantissa ``tm`` and an
exponent ``et``:

* if ``bitlength(t) <= 17`` (or t = 0): ``tm = t``, ``et = 0``
* otherwise: ``et = bitlength(t) - 17``, ``tm = floor(t / 2^et)``

The exponent of the comparison in the lanes is then ``E = et + C - 2k``, with
C = 17 for F and C = 21 for H, and it is split into a left shift of the error
``lambda = max(-E, 0)`` (0 to 13) and a left shift of the bound
``pi = max(E, 0)`` (0 to 28). The derivation of C is given under Lanes.

Sampler
-------

The sampler holds a 32-bit xorshift generator. At the first beat of a set the
state is loaded from the SEED configuration, with 0 taken as 0x2545_F491. Each
draw first steps the state:

* ``r = r ^ (r << 13)``, then ``r = r ^ (r >> 17)``, then ``r = r ^ (r << 5)``
  (logical shifts on 32 bits)

and then takes the index ``floor(r[31:16] * N / 2^16)``, which lies in
[0, N - 1]. A draw equal to an index already drawn for the same sample is
rejected, and the next draw is made. Every draw steps the state once, rejected
ones included. Samples are drawn in hypothesis order, and the indices of a
sample are sent to the solver in the order in which they were accepted, as
``s`` beats of the stored match word with ``smp_last`` on the last. Drawing
stops at MAX_HYP samples (0 taken as 1) or when the job stops, and a sample
whose first beat has been offered to the solver is always completed.

Bank schedule
~~~~~~~~~~~~~

Match m is held in bank m mod 8 at address m div 8. A slot counter sigma
counts ``core_clk`` cycles modulo 8. Lane l reads only in cycles with sigma = 0
or 4, and read k of a pass (k from 0) goes to bank
``l + (k mod (8 / L)) * L`` at address ``floor(k * L / 8)``, so lane l scores
matches l, l + L, l + 2L and so on. A pass starts at sigma = 0. Bank b is
therefore reserved for its lane at sigma = ``4 * (floor(b / L) mod 2)`` with
L = 2 or 4, and at sigma = 0 and 4 with L = 8. A sample fetch may use a bank in
any other cycle and waits for such a cycle, so the lanes never wait. The
reservation holds whether or not the lane reads in that cycle, so a bank has
seven fetch slots in eight cycles with L = 2 or 4 and six with L = 8.

A pass makes ``K = ceil(N / L)`` reads on each lane, one every four cycles, so
its first and last reads are ``4K - 3`` cycles apart inclusive. Reads of
matches at or past N are made and their results are dropped by the tracker.

Lanes
-----

A lane tests one match every four cycles against the model of the pass. The
model arrives from the solver as nine signed 16-bit mantissas m0 to m8
(row-major, ``sol_bfp``, coefficient i in bits [16i+15:16i]) whose shared
exponent is dropped, because both tests are homogeneous in the scale of the
model. The largest magnitude among them is in [2^14, 2^15).

Lane coordinates
~~~~~~~~~~~~~~~~

The coordinates of the match are centred and scaled to signed 18-bit values
with 12 fraction bits of the normalized coordinate:

* ``nrm(d) = sat_18(floor(d * 2^12 / 2^k))``
* ``a1 = nrm(x1 - cx1)``, ``b1 = nrm(y1 - cy1)``, ``a2 = nrm(x2 - cx2)``,
  ``b2 = nrm(y2 - cy2)``

The difference d is exact in 17 bits. A coordinate saturates beyond 32 in
normalized units, which is 16 times the largest root-mean-square radius.

Epipolar lines and homography image
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both models start with the product of the model and the first point, where the
homogeneous 1 is 2^12:

* ``l0 = sat_18(floor((m0*a1 + m1*b1 + m2*2^12) / 2^14))``
* ``l1 = sat_18(floor((m3*a1 + m4*b1 + m5*2^12) / 2^14))``
* ``l2 = sat_18(floor((m6*a1 + m7*b1 + m8*2^12) / 2^14))``

The sums are exact in 35 signed bits. For F these are the line l = F x1, and
the line of the second point uses the transposed model:

* ``g0 = sat_18(floor((m0*a2 + m3*b2 + m6*2^12) / 2^14))``
* ``g1 = sat_18(floor((m1*a2 + m4*b2 + m7*2^12) / 2^14))``

For H, (l0, l1, l2) is the image h = H x1 of the first point.

Sampson error (F)
~~~~~~~~~~~~~~~~~

* ``r = sat_18(floor((a2*l0 + b2*l1 + l2*2^12) / 2^9))``, sum exact in 37
  signed bits
* ``err = r^2`` (at most 2^34)
* ``D = l0^2 + l1^2 + g0^2 + g1^2`` (at most 2^36)
* ``Dt = min(floor(D / 2^19), 2^17 - 1)``

The test r^2 < t (l0^2 + l1^2 + l'0^2 + l'1^2) in normalized units becomes
``err < 2^(17 + et - 2k) * tm * Dt``, because r carries 2^3 times the residual
in line units, Dt is D / 2^19, and t is tm * 2^(et - 8 - 2k) in normalized
units. This gives C = 17.

Transfer error (H)
~~~~~~~~~~~~~~~~~~

* ``e1 = sat_18(floor((a2*l2 - l0*2^12) / 2^6))``
* ``e2 = sat_18(floor((b2*l2 - l1*2^12) / 2^6))``, both sums exact in 36
  signed bits
* ``err = e1^2 + e2^2`` (at most 2^35)
* ``D = l2^2`` (at most 2^34)
* ``Dt = min(floor(D / 2^17), 2^17 - 1)``

The test (u2 h3 - h1)^2 + (v2 h3 - h2)^2 < t h3^2 becomes
``err < 2^(21 + et - 2k) * tm * Dt``, because e1 and e2 carry 2^6 times the
residual and Dt is D / 2^17. This gives C = 21.

Comparison
~~~~~~~~~~

With ``P = tm * Dt`` (unsigned, below 2^34), the match is an inlier when

* ``err * 2^lambda < P * 2^pi``

which is an exact integer comparison. The lane evaluates it on 50 bits: the
left side is below 2^49, and a right side of 2^50 or more is clamped to
2^50 - 1, which does not change the result. A threshold of 0 makes no match an inlier.

Precision
~~~~~~~~~

All rounding is in the floor shifts of l, g, r, e and Dt, in the 17-bit
threshold mantissa and in the saturations. With a 1280 x 960 image (k = 8)
and a 1-pixel residual, r and e are about 2^9 to 2^11, while the rounding of
l0, l1 and l2 moves them by up to about 2^5, so a match whose error is within
about 10% of the threshold can be classified either way. Dt keeps about 12 significant
bits for ordinary models. A line coefficient saturates only for a point more
than about 8 normalized units from the centroid. A saturated r or e (a
residual of roughly a quarter of a normalized unit or more) makes the match an
outlier unless the threshold is larger than that residual.

Lane pipeline
~~~~~~~~~~~~~

A lane has six 18 x 18 signed multipliers, each followed by a register and
used once a cycle over a four-cycle schedule: three for the ten products of
l, l2 and g, two for the products of r or e and the squares of D, and one for
err and P. The coefficients of the pass are held in the lane and loaded from a
broadcast register, so a pass of at least 8 reads a lane can follow the
previous one with no gap when K is even, and four cycles later when K is
odd, because a pass starts at sigma = 0. A shorter pass starts only after the previous
hypothesis has finished, which leaves the stopping check time between
finishes. The result of a read is ready 15 cycles after the read.

Hypothesis loop
---------------

Hypotheses are numbered j = 0, 1, 2 ... in drawing order, degenerate ones
included. Hypothesis j is finished when the solver has marked its sample
degenerate (``sol_degenerate``), or when all N matches have been scored
against its model. Finishing is in order of j. The count ``c_j`` of a scored
hypothesis is its number of inliers among matches 0 to N - 1, and a degenerate
hypothesis has ``c_j`` = 0. A degenerate model leaves the model buffer at once,
so the next model can start its pass, but its hypothesis still finishes after
the pass before it.

``B_j`` is the best count over hypotheses 0 to j. A count strictly greater
than the best so far replaces it, so the first of equal counts is kept, and
the best model and mask are those of that hypothesis.

Stopping rule
~~~~~~~~~~~~~

After hypothesis j is finished, the job stops if

* ``j + 1 >= K_s(i)`` with ``i = min(floor(64 * B_j / N), 63)``, or
* ``j + 1 >= MAX_HYP`` (0 taken as 1)

and reports j + 1 hypotheses. Samples already drawn or solved beyond j are
discarded: they are not counted, logged or scored, and they cannot change the
best model. The rule depends only on the counts, so it does not depend on the
timing of the pipeline.

``K_s(i) = ceil(log(0.01) / log(1 - (i/64)^s))``, saturated to 65,535, with
``K_s(0)`` = 65,535. The table below is generated by
``scripts/stopping_table.py`` and is the one held in the RTL.

.. list-table::
   :header-rows: 1

   * - i
     - F
     - H
     - i
     - F
     - H
     - i
     - F
     - H
     - i
     - F
     - H
   * - 0
     - 65535
     - 65535
     - 16
     - 65535
     - 1177
     - 32
     - 1177
     - 72
     - 48
     - 44
     - 13
   * - 1
     - 65535
     - 65535
     - 17
     - 65535
     - 923
     - 33
     - 920
     - 63
     - 49
     - 37
     - 11
   * - 2
     - 65535
     - 65535
     - 18
     - 65535
     - 734
     - 34
     - 724
     - 56
     - 50
     - 31
     - 10
   * - 3
     - 65535
     - 65535
     - 19
     - 65535
     - 591
     - 35
     - 574
     - 50
     - 51
     - 26
     - 9
   * - 4
     - 65535
     - 65535
     - 20
     - 50633
     - 481
     - 36
     - 458
     - 44
     - 52
     - 22
     - 9
   * - 5
     - 65535
     - 65535
     - 21
     - 34270
     - 395
     - 37
     - 367
     - 39
     - 53
     - 19
     - 8
   * - 6
     - 65535
     - 59614
     - 22
     - 23620
     - 328
     - 38
     - 296
     - 35
     - 54
     - 16
     - 7
   * - 7
     - 65535
     - 32177
     - 23
     - 16551
     - 274
     - 39
     - 240
     - 32
     - 55
     - 14
     - 6
   * - 8
     - 65535
     - 18861
     - 24
     - 11774
     - 231
     - 40
     - 196
     - 28
     - 56
     - 11
     - 6
   * - 9
     - 65535
     - 11774
     - 25
     - 8493
     - 196
     - 41
     - 161
     - 25
     - 57
     - 10
     - 5
   * - 10
     - 65535
     - 7724
     - 26
     - 6205
     - 167
     - 42
     - 132
     - 23
     - 58
     - 8
     - 5
   * - 11
     - 65535
     - 5275
     - 27
     - 4588
     - 144
     - 43
     - 109
     - 21
     - 59
     - 7
     - 4
   * - 12
     - 65535
     - 3724
     - 28
     - 3429
     - 124
     - 44
     - 90
     - 19
     - 60
     - 6
     - 4
   * - 13
     - 65535
     - 2703
     - 29
     - 2589
     - 107
     - 45
     - 75
     - 17
     - 61
     - 5
     - 3
   * - 14
     - 65535
     - 2009
     - 30
     - 1974
     - 94
     - 46
     - 63
     - 15
     - 62
     - 4
     - 3
   * - 15
     - 65535
     - 1524
     - 31
     - 1518
     - 82
     - 47
     - 53
     - 14
     - 63
     - 3
     - 2

Tracker
-------

Count log
~~~~~~~~~

Every finished hypothesis writes one entry of the count log (``u_count_log``)
at address j mod 256, so the log holds the last 256 hypotheses of the job.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [11:0]
     - ``c_j``
   * - [12]
     - 1 when the sample was degenerate
   * - [15:13]
     - 0
   * - [31:16]
     - j (low 16 bits)

Mask store
~~~~~~~~~~

The mask store (``u_mask_store``) holds four buffers of 64 words. Buffer q
takes addresses 64q to 64q + 63, and bit i of its word w is the inlier bit of
match 32w + i. A pass writes its mask into the current buffer. When the pass
replaces the best, the current and best buffers swap roles, so the mask is
never copied. Buffer 0 is current and buffer 1 is best at the start of a job,
and buffers 2 and 3 are spare. Words past the end of the set are not written,
so stale bits there are removed when the packet is sent.

Best model
~~~~~~~~~~

The tracker keeps the FP32 model ``sol_fp`` of the best hypothesis, in the
normalized coordinates of the solver. When the job stops with a best count of
at least 1, the control unit starts the denormalization of the solver with
``dn_coef`` set to that model, and the result ``dn_result`` (coefficient i in
bits [32i+31:32i]) replaces it.

Result packet
~~~~~~~~~~~~~

The packet is the one of the chapter "Arauca-GV interface".

.. list-table::
   :header-rows: 1

   * - Beat
     - Source
   * - 0
     - status, overflow flag, model type, N, best count B and hypothesis count
       of the job
   * - 1 to 5
     - ``dn_result``, c(2j-2) in [31:0] and c(2j-1) in [63:32] of beat j;
       zero with status SHORT or NO_MODEL
   * - 6 to 5 + ceil(N/64)
     - words 2j and 2j + 1 of the best buffer in [31:0] and [63:32] of beat
       6 + j, with the bits of matches at or past N cleared; zero with status
       SHORT or NO_MODEL

The status is SHORT when N < s, NO_MODEL when B = 0 at the stop, and OK
otherwise. A SHORT job draws no sample and reports 0 hypotheses and a best
count of 0.

Control
-------

Job sequence
~~~~~~~~~~~~

A job runs these steps:

#. Load. The first beat of a set captures the configuration (CONFIG,
   THRESHOLD, MAX_HYP, SEED), seeds the sampler and clears the performance
   registers. ``match_ready`` falls in the cycle after the beat with
   ``match_last`` is taken.
#. Normalize. The centroids, k and the threshold terms are computed, once the
   solver has finished the denormalization of the previous job.
#. Hypothesis loop. It starts when the last beat of the previous result packet
   has been taken. The sampler, solver, lanes and tracker run until the
   stopping rule holds. The loop then drains: the sampler completes a sample
   that it has begun to send, and the models that the solver still returns
   are taken and dropped.
#. Finish. The best model is denormalized, and JOB_HYP, JOB_BEST and the
   status fields of STATUS are updated.
#. Result. The tracker sends the packet.

Jobs finish, and update STATUS, JOB_HYP and JOB_BEST, in the order of their
sets. The banks are free again when the loop has drained, and ``match_ready`` then
rises, so the next set loads during the finish and result steps of the job
before it.

A set with N < s skips normalization and the loop, and its packet (status
SHORT) follows the previous packet.

BIST grant
~~~~~~~~~~

A BIST start, from BIST_CTRL or from the TAP, is granted when no set is
loading, no job is running and no result packet is pending, and when no first
beat is taken in the same cycle. Otherwise it is refused. Starts from both
sources in one cycle give one run. ``match_ready`` is 0 from the cycle after
the grant until the end of the run. The TAP's request is a toggle in the
``tck`` domain, synchronized with two flops and taken on each change.

Performance registers
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Register
     - Measured value
   * - PERF_SOLVE
     - the largest number of cycles from a cycle in which the solver takes the
       first beat of a sample to the cycle in which ``sol_valid`` rises for
       that sample, over the job, saturated to 65,535
   * - PERF_PASS
     - 4K - 3 for the last pass whose reads all completed (K as under Bank
       schedule)
   * - PERF_MATCHES
     - N for that pass
   * - PERF_INTERVAL
     - the largest number of cycles between the first reads of pass p - 1
       and pass p over p >= 2, saturated to 65,535

A pass that is cut short by the stop of the job counts for PERF_INTERVAL only.

Events
~~~~~~

The control unit sends ``evt_job_done`` to the AHB slave two cycles after the
last beat of a packet is taken, and ``evt_bist_done`` one cycle after the
BIST controller ends a run. Each is a one-cycle pulse.
