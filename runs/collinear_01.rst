Collinearity test of H samples in the model and testbench
=========================================================

Release 1.2 adds a collinearity test to the solver. Before elimination it
tests every triple of the four points of an H sample in each image and marks
the sample degenerate if any triple is collinear (Solver, "Collinearity
test"). The reference model now runs the same test on the multiply-add rules
of the chapter, in the same order, and a rejected sample leaves the model as a
degenerate hypothesis with a zero model. ``agv_collinear`` returns whether a
sample is rejected together with the first collinear (image, triple) in test
order, and every hypothesis of the model's trace carries that pair
(``collinear_image``, ``collinear_triple``, -1 when the sample passes).

The testbench expects 772 cycles for an H sample with no failed column (734
before) and 125 cycles for a rejected one. It checks the first of these
whenever a job has a general sample, as before, and the second whenever every
sample of an H job, drained ones included, is rejected. The sample
classification that picks these checks now counts rejected samples apart,
because they never reach elimination.

Model self-test
---------------

``tests/model_selftest.sv`` gains direct cases of the test. Triples are given
in pixels and checked with ``agv_triple_collinear``. Whole samples are checked
with ``agv_collinear`` and ``agv_solve`` under centroids (37, -21) and
(-250, 140) with shift 9, and again in plain pixels, because the verdict must
not depend on the normalization. The cases are: a collinear triple in each of
the four positions of each image with the other points general, a repeated
match, two equal points in image 2, a general sample, and the near-collinear
triples of the table below. A rejected sample must come out of ``agv_solve``
degenerate with all coefficients zero.

A triple is marked when E(d) + 24 <= E(t), which for these values means
|d| < 2^(E(t) - 150). The pairs were found by an exact search in rational
arithmetic and then checked in the model.

.. list-table::
   :header-rows: 1

   * - p = b - a
     - q = c - a
     - Cross product
     - t (rounded)
     - d
     - E(t), E(d)
     - Verdict
   * - (24929, 4096)
     - (4096, 673)
     - 1
     - 2^24 (exact)
     - -1
     - 151, 127
     - marked
   * - (2569, 9979)
     - (2742, 10651)
     - 1
     - 27362418 (exact)
     - -1
     - 151, 127
     - marked
   * - (2173, 9979)
     - (2742, 12592)
     - -2
     - 27362418 (exact)
     - 2
     - 151, 128
     - not marked
   * - (1994, 2608)
     - (8304, 10861)
     - 2
     - 21656832 (exact)
     - -2
     - 151, 128
     - not marked
   * - (6955, 13315)
     - (5225, 10003)
     - -10
     - 69570872 (from 69570875)
     - 7
     - 153, 129
     - marked
   * - (6040, 12205)
     - (6185, 12498)
     - -5
     - 75487928 (from 75487925)
     - 8
     - 153, 130
     - not marked
   * - (2581, 4717)
     - (4727, 8639)
     - 0
     - 22297260 (from 22297259)
     - 1
     - 151, 127
     - marked

The example (0, 0), (24929, 4096), (4096, 673) holds as given. Once t is
rounded, the cross product alone no longer decides: in the table a cross
product of -10 is marked and one of -5 is not, because the rounding of t moves
d by up to half a unit of t. The self-test was seen to fail with the bound
moved to 23 and to 25, with < in place of <=, without the zero term and with
the triple positions reversed.

New run ``+test=collinear``
---------------------------

The run has five scenes. Each one seeds the bench's own random numbers, so
``+scene=positions``, ``bound``, ``line``, ``lane`` or ``axis`` repeats one
scene alone. The axis scene is described under "Rows, columns and repeated
points".
Every job is compared with the model as in the other runs (packet, job
registers, the last four count-log entries, PERF registers). In addition the
whole count log of each job is read back and compared entry by entry.

.. list-table::
   :header-rows: 1

   * - Scene
     - Set
     - Assertion beyond the model comparison
   * - positions
     - 40 matches, two in five on a line in image 1, two in five on another
       line in image 2, MAX_HYP 40. The bench takes the first seed from
       0xC100 whose samples cover all eight cases in the model (0xC105).
     - Each of the 8 (image, triple) cases is the first collinear triple of
       at least one hypothesis whose count-log entry from the design has the
       degenerate bit. 20 of 40 hypotheses were rejected.
   * - bound
     - 96 spread matches, MAX_HYP 24. Seven samples drawn by the model's
       sampler with disjoint matches are overwritten with the triples of the
       table, at stated positions (image 1 (0,1,2), (0,1,3), (0,2,3) and
       image 2 (0,1,3), (1,2,3)).
     - The model gives the stated verdict and (image, triple), and the
       design's degenerate bit for that hypothesis equals the verdict. The
       verdicts are printed.
   * - line
     - 32 matches with every image-1 point on one line, MAX_HYP 12.
     - Status NO_MODEL after 12 hypotheses, all 12 entries degenerate with a
       count of 0, PERF_SOLVE exactly 125.
   * - lane
     - 160 matches: a lane marking of 88 points on one line of image 1 that
       moves with a road homography, and 72 points of another plane,
       threshold 0x1000, MAX_HYP 60.
     - None beyond the model. The bench prints the status, the best count,
       the best hypothesis, the relative determinant of the returned model
       and what elimination alone makes of the first rejected sample.

Change in an existing run
-------------------------

The degenerate run changes in one job. Set 2 (12 matches, seed 0x0202)
places every image-1 point on a line with a random slope and rounds the
points to pixels, so the line is not exact in pixels and no image-1 triple is
marked. Hypothesis 5 is rejected for image 2, triple (0,1,2). Its image-2
points are (55, 1), (-83, -35) and (239, 49), so that p = (-138, -36) and
q = (184, 48) = -4/3 p, an exactly collinear triple that arose from the
rounding. Release 1.1 scores that sample (count 0) and release 1.2 marks it
degenerate, so LOG_DATA of hypothesis 5 changes from 0x00050000 to
0x00051000. The updated model gives the same entry, and the run passes.

Results
-------

The RTL under test is the working tree on commit bc0f27a, whose
``rtl/agv_solver.sv`` (md5 3d471546) holds the release 1.2 solver, and the
release 1.1 RTL of commit a572a38. Both ran with the current bench in the
simulator with two threads.

.. list-table::
   :header-rows: 1

   * - Run
     - Release 1.2 RTL
     - Release 1.1 RTL
   * - collinear
     - BENCH PASS
     - BENCH FAIL, stopped after 12 errors in the positions scene
   * - collinear, bound scene alone
     - BENCH PASS
     - BENCH FAIL, 8 errors
   * - collinear, line scene alone
     - BENCH PASS
     - BENCH FAIL, 1 error (PERF_SOLVE 465)
   * - collinear, lane scene alone
     - BENCH PASS
     - BENCH FAIL, 6 errors
   * - degenerate
     - BENCH PASS
     - BENCH FAIL, 9 errors
   * - homography
     - BENCH PASS, ``solve4_cycles`` 772
     - not run
   * - small_sets
     - BENCH PASS
     - not run

The sign-off bench check (lock, design and bench) then built the bench in
the sign-off simulator and ran all nine runs on the release 1.2 RTL. It passed
14 of 14 items, with ``bench_solve4_cycles`` 772 and every other figure as
before. The runs took 16.6 s of processor time together, of which the new run
took 1.3 s, against the limit of 40 s. The first build of that check failed
on a real raised to an integer power in the bench, which is now scaled step by
step.

Lines from the release 1.1 runs::

   BENCH FAIL collinear at 37253.808 ns: LOG_DATA of hypothesis 36 is 00240000, model 00241000
   BENCH FAIL collinear at 37519.656 ns: PERF_SOLVE 734, expected exactly 772 after 20 samples with no failed column
   BENCH FAIL collinear at 39721.680 ns: 18 of 40 count-log entries differ from the model
   [39721.680 ns] collinear positions: seed 0000c105, 2 of 40 hypotheses rejected, cases hit 00010001
   BENCH FAIL collinear at 39721.680 ns: no sample was rejected for a collinear triple (0,1,3) in image 1

   BENCH FAIL collinear at 24718.824 ns: hypothesis 0 (cross product 1, t exact, E(d) + 24 = E(t)) has the degenerate bit 0, expected 1
   BENCH FAIL collinear at 24718.824 ns: hypothesis 2 (cross product -10, t rounded, E(d) + 24 = E(t)) has the degenerate bit 0, expected 1

   BENCH FAIL collinear at 7982.940 ns: PERF_SOLVE 465, expected exactly 125 after 12 samples that the collinearity test rejected

   BENCH FAIL degenerate at 13628.448 ns: LOG_DATA of hypothesis 5 is 00050000, model 00051000
   BENCH FAIL degenerate at 20264.616 ns: PERF_SOLVE 734, expected exactly 772 after 6 samples with no failed column

On release 1.1 the samples whose four image-1 points all lie on the line were
already degenerate, because elimination fails on two columns. The line scene
therefore differs only in PERF_SOLVE, and the positions scene hit only the two
cases (0,1,2) in which such samples come first.

Dominant line on both releases
------------------------------

.. list-table::
   :header-rows: 1

   * - Lane scene
     - Release 1.2
     - Release 1.1
   * - Status
     - OK
     - OK
   * - Best inlier count (of 160)
     - 63, from hypothesis 36
     - 63, from hypothesis 36
   * - Degenerate count-log entries (of 60)
     - 25
     - 5
   * - Relative determinant of the returned model
     - 0.19
     - 0.19
   * - Singular H as the best model
     - no
     - no

The relative determinant is taken with coordinates in units of 512 pixels and
divided by the cube of the Frobenius norm. The packets of both releases are
equal. Of the 25 samples that release 1.2 rejects, release 1.1 scores 20 (19
with one inlier and one with none), and the other five have all four image-1
points on the line. Elimination alone gives a rank-one model for such a
sample. For hypothesis 4 the relative determinant is -1.4e-14 and the largest
2x2 minor is 1.1e-7 of the squared norm. Such a model, H = y4 l' with l the
line and y4 the image-2 point of the fourth match, maps every point off the
line to y4 and the points of the line to zero. The lanes find no inlier on the
line, whose D is 0, and count only matches near y4. In this scene no singular
H won a pass on release 1.1. The test still saves the scoring passes of 20
samples.

Rows, columns and repeated points
---------------------------------

A triple on one row of an image has pv = qv = 0, one on a column has
pu = qu = 0, and a triple whose point a equals b or c has pu = pv = 0 or
qu = qv = 0. In all three t and d are +0.0, so E(d) + 24 <= E(t) is false and
only the zero term of the test marks the triple. The first four scenes have
sloped lines and distinct points, so they hit no such triple, and a solver
that drops the zero term passed the collinear, degenerate and homography
runs. When b equals c instead, t is nonzero and d is +0.0, and the bound
marks the triple on its own.

The axis scene covers these cases with 40 matches and MAX_HYP 40:

* two in five matches on the row y = 57 of image 1,
* two in five on the column x = -133 of image 2,
* the rest in pairs that share their image-2 point.

The repeated points are placed in image 2. Two equal image-1 points, and
four points on one line in either image, make elimination fail as well, so
the degenerate bit would not show a missed mark. The bench takes the first
seed from 0xC500 whose samples make each case the first collinear triple of
some sample, with the fourth point of that sample off the row or column
(0xC500 itself). Besides the model comparison with the whole count log, it
requires each case to be the first collinear triple, in the model, of a
hypothesis whose entry from the design has the degenerate bit. It checks that
t and d of that triple are both +0.0 and prints the verdict, which is always
marked::

   collinear axis: hypothesis 0, image 1 triple (0,1,2), three points on one row of image 1, t and d +0.0: marked
   collinear axis: hypothesis 14, image 2 triple (0,1,3), three points on one column of image 2, t and d +0.0: marked
   collinear axis: hypothesis 38, image 2 triple (0,1,2), point a repeated in image 2, t and d +0.0: marked
   collinear axis: seed 0000c500, 8 of 40 hypotheses rejected, cases hit 111

The scene was run on the working tree RTL and on a copy of it whose test
marks a triple only when E(d) + 24 <= E(t). Both ran in the simulator with
two threads.

.. list-table::
   :header-rows: 1

   * - Run
     - Release 1.2 RTL
     - Without the zero term, bench before the axis scene
     - Without the zero term, bench with the axis scene
   * - collinear
     - BENCH PASS
     - BENCH PASS
     - BENCH FAIL, 8 errors, all in the axis scene
   * - collinear, axis scene alone
     - BENCH PASS
     - not run
     - BENCH FAIL, 8 errors
   * - degenerate
     - BENCH PASS
     - BENCH PASS
     - not run
   * - homography
     - BENCH PASS, ``solve4_cycles`` 772
     - BENCH PASS
     - not run

Lines from the run without the zero term::

   BENCH FAIL collinear at 132833.688 ns: LOG_DATA of hypothesis 0 is 00000001, model 00001000
   BENCH FAIL collinear at 133054.392 ns: LOG_DATA of hypothesis 4 is 00040001, model 00041000
   BENCH FAIL collinear at 134983.044 ns: 6 of 40 count-log entries differ from the model
   [134983.044 ns] collinear axis: seed 0000c500, 2 of 40 hypotheses rejected, cases hit 000
   BENCH FAIL collinear at 134983.044 ns: no sample was rejected for three points on one row of image 1 as the first collinear triple
   BENCH FAIL collinear at 134983.044 ns: no sample was rejected for three points on one column of image 2 as the first collinear triple
   BENCH FAIL collinear at 134983.044 ns: no sample was rejected for point a repeated in image 2 as the first collinear triple

That solver still rejects the two samples with all four image-1 points on the
row, through elimination, and scores the six others. Two more of its lines
(hypotheses 36 and 38) come from the comparison of the last four count-log
entries.

The sign-off bench check (lock, design and bench) passed 14 of 14 items with
the axis scene, with every figure as before. The nine runs took 12.2 s of
processor time together and the collinear run 1.6 s, against 1.3 s in the
earlier check, so the axis scene adds about 0.3 s.

Unchecked
---------

* The release 1.1 runs of homography, small_sets and the other runs were not
  made, because only the solver changed.
* A singular H that wins on release 1.1 was not produced. The lane scene gives
  rank-one models, which cannot score the line. A rank-two model, as from
  three collinear points in image 2 only, was not scored in any scene.
* The axis scene was not run on release 1.1 RTL. A row in image 2, a column
  in image 1 and a repeated point in image 1 are not hit in the axis scene.
* The solver without the zero term was run only in the three runs of the
  table.
* The near-collinear cases cover triple positions (0,1,2), (0,1,3) and (0,2,3)
  in image 1 and (0,1,3) and (1,2,3) in image 2. The other positions are
  covered only by exactly collinear triples.
