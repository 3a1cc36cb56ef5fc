Ratline-MIMO datapath
=====================

This page defines the detector's arithmetic bit by bit. The reference model
in ``model/`` follows it exactly, and the RTL must give the same bits at every
internal word named here: the R word, the vector word, the survivor list and
the LLR word. How the hardware schedules the work is free as long as these
results match.

Notation: ``>>>`` is an arithmetic shift right (floor), ``sat_n(v)`` clamps
``v`` to the n-bit two's complement range, ``usat_n(v)`` clamps to
``0 .. 2^n - 1``, and ``abs`` is the absolute value. All values are integers.

Channel matrix and column order
-------------------------------

For each tone the front end holds ``H``, four columns ``h[.][c]`` of four
complex entries each, as received. ``NSS = NSS_M1 + 1`` streams are active:
columns ``0 .. NSS-1``.

Each column's norm is the L1 sum over its entries,
``n[c] = sum over a of abs(I) + abs(Q)`` (15 bits). The column order ``perm``
lists the active columns by increasing ``n[c]`` (on equal norms, the lower
index first), followed by the absent columns in increasing index. Position
``p`` of the QR takes column ``perm[p]``. The weakest active stream is thus
detected last, and the absent columns occupy the last positions, which are
searched first and carry no metric. A single stream is placed at position 0,
where its R entry combines all four antennas.

``perm`` is coded in five bits as its Lehmer code,
``code = 6*l0 + 2*l1 + l2``, where ``l_p`` counts the entries after position
``p`` that are smaller than ``perm[p]``.

CORDIC arithmetic
-----------------

The QR works on 18-bit signed values with two fractional bits: an input
sample ``s`` enters as ``s << 2``. Every angle has seven micro-rotations,
``i = 0 .. 6``. A micro-rotation with direction ``d`` on a pair ``(x, y)``
gives::

    d = 1:  x' = x + (y >>> i),  y' = y - (x >>> i)
    d = 0:  x' = x - (y >>> i),  y' = y + (x >>> i)

In vectoring, ``d = 1`` when ``y >= 0`` before the step. In rotation, ``d``
is the stored direction. Both members of a pair use their values from before
the step.

The gain of seven micro-rotations, 1.6465, is taken out after every angle by
``comp(v) = (256*v + 64*v - 8*v - v + 256) >>> 9``, which multiplies by
311/512. Every value that an angle rotates is compensated once, and the
value zeroed by a vectoring is set to exactly 0.

Phase angle. A complex entry ``(x, y)`` is first turned by 90 degrees:
``q = 1`` if ``y < 0``. With ``q = 0`` the pair becomes ``(y, -x)``, with
``q = 1`` it becomes ``(-y, x)``. The seven vectoring steps follow, and the
entry becomes ``(comp(x7), 0)``. Every other complex entry ``(a, b)`` of the
same row gets the same quarter turn and the seven stored directions, and
becomes ``(comp(a7), comp(b7))``. The angle stores eight bits:
``q, d0 .. d6``.

Givens angle between pivot row ``p`` and row ``r`` at column ``k``. Both
``A[p][k]`` and ``A[r][k]`` are real at this point. The vectoring pair is
``(A[p][k].re, A[r][k].re)``, with no quarter turn, and afterwards
``A[p][k] = comp(x7)`` and ``A[r][k] = 0``. For every column ``j > k`` the
pairs ``(A[p][j].re, A[r][j].re)`` and ``(A[p][j].im, A[r][j].im)`` are
rotated by the stored directions and compensated. The angle stores seven
bits: ``d0 .. d6``.

QR schedule
-----------

With ``A = H[.][perm]`` in internal units, the sixteen angles are taken in
this order. Angles on one line are independent.

.. list-table::
   :header-rows: 1

   * - Step
     - Angles
   * - 1
     - Phase of ``A[0][0]``, ``A[1][0]``, ``A[2][0]``, ``A[3][0]``, each turning the rest of its row (columns 1 to 3)
   * - 2
     - Givens (2, 3) and Givens (0, 1) at column 0
   * - 3
     - Givens (0, 2) at column 0
   * - 4
     - Phase of ``A[1][1]``, ``A[2][1]``, ``A[3][1]`` (columns 2 and 3)
   * - 5
     - Givens (2, 3) at column 1
   * - 6
     - Givens (1, 2) at column 1
   * - 7
     - Phase of ``A[2][2]``, ``A[3][2]`` (column 3)
   * - 8
     - Givens (2, 3) at column 2
   * - 9
     - Phase of ``A[3][3]``

A phase angle touches only its own row. In steps 2 and 3, columns 1 to 3
are rotated; in steps 5 and 6, columns 2 and 3; in step 8, column 3. The
upper triangle of ``A`` is then ``R`` with a real, non-negative diagonal.

The angle word (128 bits) is, from bit 0 upwards: the ten phase angles at
eight bits each and the six Givens angles at seven bits each, all in the
order of the table and, within a line, in the order written; then one spare
bit (0) at bit 122 and the Lehmer code of ``perm`` in bits 127 to 123. Within
an angle the first stored bit is the lowest (``q`` or ``d0``). The phase
angles take bits 0 to 79 and the Givens angles bits 80 to 121.

Seven micro-rotations leave up to 0.9 degrees of each angle unresolved. The
128-bit budget does not allow eight steps and the quarter-turn bit for all
sixteen angles together with the column order, so every angle has seven. The
model's own test measures the loss against a floating-point QR at 256-QAM.

R word
------

Each column of ``R`` is scaled by the amplitude of its stream's
constellation, so that the lane's symbols are odd integers. Because the
amplitude of 256-QAM is only 0.077, each column is also raised by a power of
two ``2^e`` that gives every modulation about the range of QPSK, and the lane
takes that power out again. Without it a 256-QAM diagonal keeps only 5 to 25 levels
of its 12 bits, and the rounding alone holds the bit error rate above 2% at
any SNR. With ``A`` and ``e`` from the table below for the stream ``perm[j]``
at position ``j``::

    Rt[i][j] = (R[i][j] * A * 2^e + 2^14) >>> 15      for each real part

The diagonal is held as ``usat_12``, and the real and imaginary parts of the
off-diagonal entries as ``sat_12``. The shift of 15 takes out the 12 bits of
``A`` and the step from internal units (1/4 LSB) to detector units (2 LSB,
eight internal LSBs). An entry of column ``j`` is thus in units of
``2^-e`` detector units.

.. list-table::
   :header-rows: 1

   * - Modulation
     - Levels per real dimension ``M``
     - ``A`` (``2^12 / sqrt(2(M^2-1)/3)``)
     - ``e``
     - ``A * 2^e``
   * - absent
     - 1
     - 0
     - 0
     - 0
   * - QPSK
     - 2
     - 2896
     - 0
     - 2896
   * - 16-QAM
     - 4
     - 1295
     - 1
     - 2590
   * - 64-QAM
     - 8
     - 632
     - 2
     - 2528
   * - 256-QAM
     - 16
     - 314
     - 3
     - 2512

The 192-bit R word holds, from bit 0: the diagonal ``Rt[0][0]`` to
``Rt[3][3]`` at 12 bits each (bits 47 to 0), then the off-diagonal entries in
the order (0,1), (0,2), (0,3), (1,2), (1,3), (2,3), each as the real part in
the low 12 bits and the imaginary part in the high 12 bits of a 24-bit field.

Vector word
-----------

The rotator takes a received vector ``y`` (four complex samples, internal
units) through the sixteen stored angles in the order of the QR schedule:
a phase angle turns ``y[i]`` of its row, and a Givens angle (p, r) rotates the
pairs ``(y[p].re, y[r].re)`` and ``(y[p].im, y[r].im)``, each followed by
``comp``. The result is scaled to detector units:
``yt[i] = sat_14((y[i] + 4) >>> 3)`` for each part.

The 128-bit vector word holds ``yt[0]`` to ``yt[3]`` from bit 0, each as the
real part in the low 14 bits and the imaginary part in the high 14 bits of a
28-bit field (bits 111 to 0); ``perm`` in bits 119 to 112 as four 2-bit
entries, ``perm[p]`` at ``[113+2p:112+2p]``; and the tone's lane address
``t div 4`` in bits 127 to 120.

Real-valued tree
----------------

The lane searches eight real layers, numbered 8 down to 1 in search order.
Layer ``2p+2`` is the quadrature part of position ``p`` and layer ``2p+1`` its
in-phase part. Layer 8 is searched first. With
``Rt[p][q] = a + jb`` for ``p < q``, the real matrix ``G`` (rows and columns
indexed by layer) has::

    G[2p+1][2q+1] = a     G[2p+1][2q+2] = -b
    G[2p+2][2q+1] = b     G[2p+2][2q+2] = a
    G[2p+1][2p+1] = G[2p+2][2p+2] = Rt[p][p]

and zero elsewhere, so ``G`` is upper triangular. The lane works in fine
units of 1/8 detector unit (one internal LSB of the QR). Each entry of ``G``
in the columns of position ``q`` is therefore taken as the stored value
shifted left by ``3 - e`` of that position, and the received values are
``z[2p+1] = yt[p].re << 3`` and ``z[2p+2] = yt[p].im << 3``. All residuals,
distances and metrics below are in fine units.

A path that holds symbols ``v[j]`` for the layers ``j > L`` has, for each
layer ``i <= L``, the partial residual ``b[i] = z[i] - sum over j > L of
G[i][j] * v[j]`` (20 bits signed, never overflowing). Symbols are odd
integers ``-(M-1) .. M-1``, or 0 on a layer of an absent position.

Children of a path at layer L
-----------------------------

Let ``b = b[L]``, ``r = G[L][L]`` and ``M`` the level count of the position.
On an absent position (``p >= NSS``) the path has exactly one child, symbol 0,
with distance 0. Otherwise:

1. ``m = abs(b)``. ``u`` is the number of ``k`` in ``1 .. M/2-1`` with
   ``m >= 2*k*r``.
2. The first child is ``v0 = 2u+1`` if ``b >= 0``, else ``-(2u+1)``. Its
   distance is ``d0 = abs(m - (2u+1)*r)``.
3. Let ``e0 = m - (2u+1)*r`` (signed). The remaining children form two runs
   in the sign-folded domain. The outer run has magnitudes ``2u+3, 2u+5,
   .. M-1`` with the sign of ``v0``; its first distance is ``abs(2r - e0)``.
   The inner run continues from ``v0`` towards zero and across it
   (``v0 - 2``, ``v0 - 4``, .. for positive ``v0``) down to ``-(M-1)`` for
   positive ``v0`` (``+(M-1)`` for negative); its first distance is
   ``e0 + 2r``. Each further child of a run adds ``2r`` to that run's
   distance. Run distances are exact (19 bits unsigned), not saturated.
4. The children after the first are taken in order of distance, the smaller
   first. On equal distances the outer child comes first.

A child's metric is the parent's metric plus ``min(d, 32767)``. Metrics are
18 bits unsigned and never overflow (8 times 32767 is 262136). The child's
partial residuals are the parent's, less ``G[i][L] * v`` for each ``i < L``.

Selection
---------

A layer has ``K`` parent slots. At layer 8, slot 0 holds the root path (metric
0, ``b[i] = z[i]``) and the other slots are empty. At every other layer, slot
``k`` holds survivor ``k`` of the layer above, or is empty if that survivor is
empty.

The layer gives ``K`` survivors in ``K`` steps. In each step the slot whose
next child has the smallest metric wins, the lowest slot index on equal
metrics. Its child is the step's survivor, and the slot moves on to its next
child. A slot that is empty or has run out of children takes no part. A step
with no slot taking part gives an empty survivor. Survivors are therefore in
order of metric, and survivor 0 is the best.

Engine A searches layers 8 to 5 and engine B layers 4 to 1. Engine B's slots
at layer 4 take engine A's survivors of layer 5.

LLRs
----

The final list is the survivors of layer 1 in order, empty ones left out.
For position ``p``, with stream ``s = perm[p]`` and ``2m`` bits per symbol, a
path's bits are the Gray codes ``g = w ^ (w >> 1)`` of the level indices
``w = (v + M - 1) / 2`` of its in-phase symbol (layer ``2p+1``) and quadrature
symbol (layer ``2p+2``), most significant first.

With ``S`` the PPDU's ``SCALE`` and ``P`` the first path:

1. Each path's scaled metric is ``metric * S`` (30 bits).
2. For each bit of each active position, the counter-hypothesis is the first
   path in the list whose bit differs from ``P``'s. The magnitude is
   ``min(31, (scaled_c - scaled_P + 2048) >>> 12)``, or 31 if no path
   differs.
3. The LLR is that magnitude if ``P``'s bit is 0 and its negative if 1. It is
   placed at ``i = 8s + n`` in the LLR word, ``n`` counting the stream's bits
   as in the output stream's definition.

A list that is empty (every survivor empty, which a valid channel never
gives) yields an all-zero LLR word.

Search settings
---------------

The settings word that opens a PPDU on the R bus carries ``NSS_M1`` in bits
1 to 0, ``MOD`` in bits 9 to 2 and ``SCALE`` in bits 21 to 10. The lane
derives each position's level count from ``MOD[perm[p]]`` and marks positions
``p >= NSS`` absent.
