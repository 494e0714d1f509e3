Attribute decoder specification
===============================

The attribute decoder reconstructs the colors of MPEG G-PCC point cloud
slices with the predicting transform. It sits in the XR headset processor
between the geometry decoder and the entropy decoder. For each slice it
takes the geometry as a stream of points in Morton order, builds the levels
of detail, and then, for each point in decoding order, finds its three
nearest neighbors among the points decoded before it, predicts the point's
color from them, adds the residual from the entropy decoder, clips the sum
to 10 bits and sends the color out with its point index.

The block is one flat hardened level, ``attr_decoder``, in ASAP7 at
1.0 GHz, with eleven SRAM macros. Its ports, registers and protocols are
given in the interface document. This document gives the function that the
reference model and the RTL both follow, then the architecture, floorplan
and clocking.

Function
--------

A slice has ``N`` points (1 to 2,048), ``L`` levels of detail (1 to 16), a
base node size ``2^B`` (``B`` from 0 to 15) and a spread threshold ``T``
(0 to 1,023). Points are numbered in the order in which they arrive
(index ``i`` from 0 to ``N-1``). Coordinates are 16-bit unsigned, and a
color has three 10-bit components.

Levels of detail
~~~~~~~~~~~~~~~~

Level ``l`` subsamples the cloud on octree nodes of edge ``2^(B-l)``. A
point opens a node of edge ``2^s`` when it is the first point of that node
in Morton order, so point ``i`` opens a node of edge ``2^s`` exactly when
``h >= s``, where ``h`` is the position of the highest set bit of
``(x_i ^ x_(i-1)) | (y_i ^ y_(i-1)) | (z_i ^ z_(i-1))``. A point's level
is the first level at which it opens a node:

* point 0 has level 0;
* a point equal to its predecessor (a duplicated point) has level ``L-1``;
* any other point has level ``min(L-1, max(0, B-h))``.

Points that open no node down to the finest level join the last level,
so ``L`` levels always hold the whole slice. When ``L-1`` is larger than
``B``, the levels from ``B+1`` to ``L-2`` stay empty, which is valid. The block does not check
that the geometry is in Morton order. Other orders give valid but poorer
levels.

Decoding order
~~~~~~~~~~~~~~

The count of a point is the number of earlier points of its own level.
The base of level ``l`` is the number of points in all coarser levels.
A point's decoding rank is ``r = base(level) + count``. Points are
predicted, and their colors sent out, in rank order. Residuals arrive in
the same order.

Parent
~~~~~~

The parent of a point of level ``l > 0`` is the latest earlier point (by
index) whose level is below ``l``. That point opened the node of edge
``2^(B-l+1)`` that holds the point. A point of level 0 is its own parent.

Candidates
~~~~~~~~~~

The candidates of the point at rank ``r``, with parent index ``q``, are the
union of two sets of at most 16 points each:

* the history: the points at ranks ``r-16`` to ``r-1`` that are not below
  rank 0, which are the points decoded just before this one and hold its
  earlier siblings;
* the parent window: the points with an index ``j`` from ``8*floor(q/8) - 8``
  to ``8*floor(q/8) + 7`` (the aligned group of eight that holds the parent,
  and the group before it) with ``0 <= j < N`` and a rank below ``r - 16``.

The rank bound on the parent window keeps the two sets apart, so no point
is a candidate twice. Every candidate was decoded before the point, and
words in memory that belong to a longer earlier slice are never used,
because their index is at least ``N``.

The two sets together are the "parent and sibling nodes" of the
requirements. The last level also collects every finer and every
duplicated point, so a node can hold more than eight points of the last
level. Its earlier points outside the last 16 ranks are not candidates.

Nearest three
~~~~~~~~~~~~~

The squared distance of a candidate is
``d = (x - xc)^2 + (y - yc)^2 + (z - zc)^2`` (34 bits). Candidates are
ordered by ``d`` and then by rank, lower first, and the first three are the
neighbors ``n0``, ``n1`` and ``n2``. A point has ``k = min(3, candidates)``
neighbors. Only the point at rank 0 has none.

Weights
~~~~~~~

The weights are the normalized inverse squared distances, as in G-PCC, in
this fixed-point form. The requirements' inverse distance is read as
G-PCC's, which weights by the inverse of the squared distance. Weights ``w0``, ``w1`` and ``w2`` are 17-bit
fractions of 65,536.

* With no neighbor, every weight is 0.
* If ``d0 = 0`` (a duplicated point), ``w0 = 65536`` and the others are 0,
  so the nearest neighbor at distance zero takes the whole weight.
* Otherwise ``q0 = 32768``, ``qk = floor(32768 * d0 / dk)`` for each other
  neighbor that exists and 0 for one that does not,
  ``S = q0 + q1 + q2``, ``v = floor(2^31 / S)`` and
  ``wk = floor(qk * v / 32768)``.

For example, two neighbors at squared distances 1 and 4 give
``q1 = 8192``, ``S = 40960``, ``v = 52428``, ``w0 = 52428`` and
``w1 = 13107``.

Prediction
~~~~~~~~~~

The weighted prediction of component ``c`` is
``floor((w0*a0[c] + w1*a1[c] + w2*a2[c] + 32768) / 65536)``, where ``ak`` is
the reconstructed color of neighbor ``k`` (0 for a missing one). With the
example above and colors 0 and 300 it is 60.

The spread is the largest, over the three components, of the difference
between the largest and the smallest component value of the neighbors. It
is 0 with fewer than two neighbors. The residual carries a predictor index
``p`` (0 to 3). If the spread is at most ``T``, or ``p`` is 0, or ``p`` is
larger than ``k``, the weighted prediction is used. Otherwise the color of
neighbor ``p-1`` is the prediction.

Reconstruction
~~~~~~~~~~~~~~

Each component of the color is the prediction plus the 14-bit signed
residual, clipped to 0 to 1,023. The color is stored for later points and
sent out with the point's index, level and a last-point flag.

Reference model
---------------

The reference model, ``model/attr_model.py``, follows the function above
with Python integers and floor division only. You check a case file with
``python3 model/attr_model.py tests/cases/NAME.memh``. It decodes the
slice again and exits with 1 when any expected color differs, or when the
file has a malformed line, the wrong word count or reserved bits set. Add
``--dump`` to print, for each rank, the index, level, count, parent,
neighbor ranks, distances, weights, spread, predictor choice, prediction
and color, which you compare against the RTL when a case fails.

The case files in ``tests/cases`` are written by ``python3
model/gen_cases.py`` from fixed seeds and must not be edited by hand.
Each holds a header, the geometry by index, the residuals by rank and the
expected colors by rank, with random values in the ignored bits.

``python3 -m unittest model/test_model.py`` checks the model against
values worked out by hand from the definitions. These cover the weight
example, the level rule and its clamps, ties, several neighbors at
distance zero, clipping, each predictor index, rank 0, the window's rank
bound and the siblings case. It also re-decodes every case file and
checks that each case has the property it exists for.
