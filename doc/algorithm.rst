Jacobi engine algorithm
=======================

Each group of a tracked slot is processed by one Jacobi engine. The engine reads the tracked
channel H of the group, finds the right singular vectors of H as two angles, quantizes the
angles to the six-bit feedback index and reads the precoder V at that index from the slot's
codebook. It then forms the effective channel G = H V, applies the left rotation that
triangularizes G and writes the combining matrix W = S^-1 U^H and the two LLR scales. This
document gives that arithmetic bit for bit. The bit-accurate model in the ``model`` folder
(``group_result`` in the model's entry point) computes exactly these steps, and the engine
RTL is checked against it bit for bit.

All values are two's complement integers. ``>>`` is an arithmetic shift right (rounding
toward minus infinity), ``bitlen(x)`` is the number of bits of a non-negative ``x`` without
leading zeros (``bitlen(0) = 0``), ``sat(x, lo, hi)`` clamps ``x`` into ``[lo, hi]`` and
``round(x, s) = (x + 2^(s-1)) >> s`` for ``s > 0`` and ``x`` for ``s = 0``.

Inputs and outputs
------------------

.. list-table::
   :header-rows: 1

   * - value
     - format
     - meaning
   * - ``h11`` .. ``h22``
     - 8-bit codes, Q1.6
     - tracked channel, matrix layout of the sanya-bfrx interface
   * - ``book``
     - 2 bits
     - codebook of the slot
   * - ``v11`` .. ``v22``
     - 8-bit codes, Q1.6
     - codebook word at address ``{book, index}``
   * - ``index``
     - 6 bits
     - feedback index, ``index[5:3]`` theta and ``index[2:0]`` phi
   * - ``w11`` .. ``w22``
     - 8-bit codes, Q2.5
     - combining matrix W, matrix layout
   * - ``scale_0``, ``scale_1``
     - 8 bits unsigned
     - LLR scales, 32 sigma squared, scale word ``{scale_1, scale_0}``

A complex element is written ``x = (x.re, x.im)``.

Pass 1: angles of the right singular vectors
--------------------------------------------

The right singular vectors of H are the eigenvectors of ``A = H^H H``. We compute A exactly
from the codes:

.. code-block:: text

   a11  = h11.re^2 + h11.im^2 + h21.re^2 + h21.im^2
   a22  = h12.re^2 + h12.im^2 + h22.re^2 + h22.im^2
   b.re = h11.re*h12.re + h11.im*h12.im + h21.re*h22.re + h21.im*h22.im
   b.im = h11.re*h12.im - h11.im*h12.re + h21.re*h22.im - h21.im*h22.re

Here ``b = a12 = conj(h11) h12 + conj(h21) h22``. Each value fits in 18 signed bits.
With ``b = |b| e^(j phi)`` and ``tan(2 theta) = 2 |b| / (a11 - a22)``, the matrix

.. code-block:: text

   V(theta, phi) = [ cos theta              -sin theta e^(j phi) ]
                   [ sin theta e^(-j phi)    cos theta           ]

diagonalizes A with the larger eigenvalue first, for ``2 theta`` in ``[0, pi]``.

CORDIC vectoring
~~~~~~~~~~~~~~~~

Both angles come from the same vectoring CORDIC. Its x and y registers are 22 bits wide
and its angle register z is 16 bits wide, in units of ``pi / 2^14`` (so ``pi`` is 16384).
It runs twelve iterations, one in each clock cycle. For an input ``(x, y)``:

.. code-block:: text

   if x < 0:  x = -x, y = -y, z = 16384     (pre-rotation by pi)
   else:      z = 0
   for i in 0 .. 11:
       if y >= 0:  x, y, z = x + (y >> i), y - (x >> i), z + atan[i]
       else:       x, y, z = x - (y >> i), y + (x >> i), z - atan[i]

All three updates use the values from before the iteration. The arctangent table is
``atan[i] = floor(atan(2^-i) * 16384 / pi + 0.5)``:

.. list-table::
   :header-rows: 1

   * - i
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
   * - ``atan[i]``
     - 4096
     - 2418
     - 1278
     - 649
     - 326
     - 163
     - 81
     - 41
     - 20
     - 10
     - 5
     - 3

The result is the final ``x`` (the magnitude times the CORDIC gain K = 1.646760) and the
final ``z`` (the angle of the input). No register overflows for any channel.

Phase of b, gain compensation and 2 theta
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The inputs carry two guard bits.

.. code-block:: text

   (m, phi)       = vector(b.re << 2, b.im << 2)
   twice_b        = (m * 1244 + 512) >> 10
   (_, two_theta) = vector((a11 - a22) << 2, twice_b)

The constant 1244 is ``2 / K`` in Q1.10, so ``twice_b`` is ``2 |b|`` with the same guard
bits as ``a11 - a22``. This single multiply is the whole gain compensation, because only
the angle of the second vectoring is used. ``phi`` lies within about ``-pi/2`` to
``3 pi/2`` and ``two_theta`` within about 0 to ``pi``, both as signed 16-bit values.

Feedback index
--------------

The quantizer grid is uniform: theta in eight steps of ``pi/14`` from 0 to ``pi/2`` (both
ends on the grid) and phi in eight steps of ``pi/4``.

.. code-block:: text

   theta_index = sat((7 * two_theta + 8192) >> 14, 0, 7)
   phi_index   = ((phi + 2048) >> 12) & 7
   index       = theta_index * 8 + phi_index

That is ``theta_index = round(theta / (pi/14))`` and ``phi_index = round(phi / (pi/4))``
modulo 8. When ``b = 0`` the phase is that of a zero vector and comes out as whatever the
iterations leave, which is harmless because pass 2 absorbs any column phase of V.

The index is written into byte lane ``slot`` of word ``group`` of the feedback memory as
``{2'b00, index}``. The other lanes keep their values.

Codebooks
---------

The codebook memory holds four books of 64 entries at address ``{book, index}``. Firmware
loads them, and any contents are allowed. The reference books, which the testbench loads,
quantize ``V(theta, phi)`` element by element to Q1.6 with
``code = sat(floor(64 x + 0.5), -128, 127)``, on the grid ``theta = (index >> 3) pi/14``,
``phi = (index & 7) pi/4``:

.. list-table::
   :header-rows: 1

   * - book
     - content
   * - 0
     - ``V(theta, phi)`` on the quantizer's grid
   * - 1
     - book 0 with its second column turned by ``e^(-j phi)``, so the first row is real and
       the phase sits on the second row (same subspaces, other column phase)
   * - 2
     - a coarse 4 x 4 grid for two-bit angles: ``theta = (theta_index >> 1) pi/6``,
       ``phi = (((phi_index + 1) >> 1) & 3) pi/2``
   * - 3
     - book 0 with its two columns exchanged, so stream 0 rides on the weaker mode

Pass 2: combining matrix and scales
-----------------------------------

Effective channel
~~~~~~~~~~~~~~~~~

.. code-block:: text

   raw_ij = sum over k of h_ik * v_kj          (complex, exact, 2^-12 units)
   g_ij.re = sat((raw_ij.re + 8) >> 4, -2047, 2047)
   g_ij.im = sat((raw_ij.im + 8) >> 4, -2047, 2047)

G is in Q3.8 (units of 1/256). The saturation is symmetric so that every element can be
negated in 12 bits. It only acts for codebook words far outside the unit circle.

Left rotation
~~~~~~~~~~~~~

Let ``g1 = (g11, g21)`` be the first column of G and ``n = |g1|``. The complex Givens
rotation ``U^H`` with first row ``conj(g1)^T / n`` and second row
``e^(-j psi) (-g21, g11) / n``, where ``psi = arg(det G)``, turns G into

.. code-block:: text

   U^H G = R = [ n    r12   ]      sigma_1 = n,  sigma_2 = |det G| / n
               [ 0    sigma_2 ]

with both diagonal elements real and positive. When V is exact, ``r12 = 0`` and R is the
diagonal S of singular values. With a quantized V, ``r12`` is the part of stream 1 that
leaks into stream 0. Then ``W = S^-1 U^H`` has the closed form

.. code-block:: text

   row 1 = (conj(g11), conj(g21)) / n^2
   row 2 = (-g21, g11) / det G

so that ``W G`` has exactly 1 on its diagonal and 0 below it, which puts both streams at
unit gain. The engine computes these two rows with its multipliers and two reciprocals
instead of forming U explicitly.

.. code-block:: text

   nn     = g11.re^2 + g11.im^2 + g21.re^2 + g21.im^2                (2^-16 units, < 2^24)
   det.re = g11.re*g22.re - g11.im*g22.im - g12.re*g21.re + g12.im*g21.im
   det.im = g11.re*g22.im + g11.im*g22.re - g12.re*g21.im - g12.im*g21.re

Reciprocals
~~~~~~~~~~~

Both reciprocals act on a 12-bit mantissa ``M`` in ``[2048, 4095]`` (or 0):

.. code-block:: text

   recip(M) = 2047                        if M = 0
              floor((2^22 - 1) / M)       otherwise, in [1024, 2047]

The engine computes it by restoring division, two quotient bits a cycle.

Row 1
~~~~~

.. code-block:: text

   e1 = bitlen(nn) - 12
   M1 = nn >> e1  (nn << -e1 when e1 < 0)
   R1 = recip(M1)
   s1 = max(0, 9 + e1)
   w11.re = sat(round(  g11.re * R1,  s1), -128, 127)
   w11.im = sat(round(-(g11.im * R1), s1), -128, 127)
   w12.re = sat(round(  g21.re * R1,  s1), -128, 127)
   w12.im = sat(round(-(g21.im * R1), s1), -128, 127)

Row 2
~~~~~

The determinant is brought to 12 bits in sign and magnitude, with one exponent for both
parts, and its squared magnitude to a 12-bit mantissa.

.. code-block:: text

   e2 = bitlen(|det.re| | |det.im|) - 11
   D.re = sign(det.re) * (|det.re| >> e2)    (<< -e2 when e2 < 0), likewise D.im
   P  = D.re^2 + D.im^2                      (0, or 2^20 to 2^23 - 1)
   e3 = max(9, bitlen(P) - 12)
   M2 = P >> e3
   R2 = recip(M2)
   Z.re = round(  D.re * R2,  11)
   Z.im = round(-(D.im * R2), 11)           (Z is 1/det in 12-bit mantissa form)
   s2 = max(0, e2 + e3 - 2)
   w21.re = sat(round(-g21.re*Z.re + g21.im*Z.im, s2), -128, 127)
   w21.im = sat(round(-g21.re*Z.im - g21.im*Z.re, s2), -128, 127)
   w22.re = sat(round( g11.re*Z.re - g11.im*Z.im, s2), -128, 127)
   w22.im = sat(round( g11.re*Z.im + g11.im*Z.re, s2), -128, 127)

Each sum is formed at full width before it is rounded.

LLR scales
~~~~~~~~~~

The scales are ``32 sigma_i^2``, rounded and saturated to 8 bits, so a stream with
``sigma = 1`` has scale 32 and the scale saturates at ``sigma^2 = 255/32``.

.. code-block:: text

   scale_0 = sat((nn + 1024) >> 11, 0, 255)
   s3      = 32 + e1 - e3 - 2 * e2
   scale_1 = sat(round((M2 >> 1) * R1, s3), 0, 255)     (for s3 <= 0: x << -s3)

``scale_1`` is ``|det|^2 / nn`` in the same units. Its product is either 0 or at least
2^20, so the RTL saturates directly for ``s3 <= 12`` and gives 0 for ``s3 >= 23``, which
is the same result.

Special cases
~~~~~~~~~~~~~

A zero channel gives ``index = 0x22`` (the phase of the zero vector, see above), W = 0 and
both scales 0. A channel of rank one gives row 2 and ``scale_1`` equal to 0. When
``sigma_1`` is below about 0.18, ``M1`` is small and row 1 saturates. A weak stream with
``sigma_2`` below 0.25 drives its row of W into saturation, because Q2.5 ends at 3.97.

Example
-------

For ``H = [[1, 0.25j], [-0.25, 0.5]]`` (word ``0x002000f010000040``) and book 0:

.. list-table::
   :header-rows: 1

   * - value
     - result
   * - a11, a22, b
     - 4352, 1280, (-512, 1024)
   * - m, phi, twice_b, two_theta
     - 7544, 10610, 9165, 3342
   * - index
     - theta 1, phi 3, ``0x0b``
   * - V (codebook word)
     - ``0x003ef6f6f60a003e``
   * - g11, g12, g21, g22
     - (258, -10), (40, 22), (-82, -20), (114, 10)
   * - nn, e1, M1, R1, s1
     - 73788, 5, 2305, 1819, 14
   * - det, e2, D, P, e3, M2, R2
     - (32352, 4044), 4, (2022, 252), 4151988, 10, 4054, 1034
   * - Z, s2, s3
     - (1021, -127), 12, 19
   * - W word, scale word
     - ``0xf640021502f7011d``, ``0x0724``

Accuracy
--------

The model's floating-point check (``python3 model/sanya_model.py accuracy``) builds
channels ``H = U diag(sigma_1, sigma_2) V^H`` with random unitary U and V, quantizes them
to Q1.6 and compares the engine's W, V and scales with exact arithmetic. For 4,000
channels per book with ``sigma_1`` from 0.5 to 1.6 and ``sigma_2`` from 0.3 to
``sigma_1`` (W within the Q2.5 range):

.. list-table::
   :header-rows: 1

   * - book
     - mean abs(diag(W H V) - 1)
     - largest
     - mean abs((W H V)_21)
     - mean abs((W H V)_12)
     - mean scale_0 error
     - mean scale_1 error
   * - 0
     - 0.0104
     - 0.040
     - 0.013
     - 0.050
     - 0.51
     - 0.31
   * - 1
     - 0.0105
     - 0.041
     - 0.013
     - 0.050
     - 0.50
     - 0.32
   * - 2
     - 0.0103
     - 0.038
     - 0.012
     - 0.117
     - 1.61
     - 0.49
   * - 3
     - 0.0104
     - 0.043
     - 0.008
     - 0.213
     - 0.42
     - 1.32

The scale errors are in scale LSB against ``32 sigma_i^2`` of the quantized channel (book
3 against the exchanged pair). The diagonal stays within 4% of unit gain. The upper
element is the leakage ``r12 / sigma_1`` left by the quantized precoder, and it grows with
a coarser book. For ``H = diag(1, 0.5) V^H`` with V on every point of the book-0 grid, the
worst element of ``W H V - I`` is 0.017 and the scales are 32 and 8. Over 4,000 further
channels, 5 feedback indices differ from the rounding of the exact angles, all with an
angle on a rounding edge.

Engine timing
-------------

The engine has one CORDIC at one iteration a cycle, two 12 x 12 multipliers that feed one
accumulator, one rounding lane and one divider. The step counter's next value is decoded into
registers, so every operand select, sign and strobe leaves a flop at the start of its step.
An issue then passes four register stages: the operands, the partial products (each product
as two on the halves of its second factor), the sum of both products, and the accumulator. The
finishing stage, four cycles after the issue, rounds, normalizes or stores the accumulated
value. The rounding lane takes one more cycle, with the shift and the clamp to 11 bits in the
first and the rounding increment and saturation in the second, so the W and scale 1 targets
land five cycles after their issue.

A few steps are arranged around these latencies. A negated product is formed by negating its
second factor, which is 13 bits wide so that -2048 can be negated, and the signs of D enter
1/det the same way, so the normalizer keeps only the magnitudes of D. The gain compensation
takes two issues: the low part of the magnitude with the rounding constant 512, then the high
part times 2488 while the accumulator shifts the first sum down by 10 bits. Each vectoring
spends one cycle on the pre-rotation before its twelve iterations. The divider finds both
quotient bits of a step from four trial differences formed side by side.

A group takes 41 cycles for pass 1 and 57 for pass 2. With the T read answered three cycles
after its grant and the quantizer two cycles after its grant, a group takes 107 cycles from
start to the result transfer when no port waits.

We chose two multipliers and a single-iteration CORDIC to keep an engine near 8,200 cells,
because four multipliers and a two-iteration CORDIC came to 11,500 cells an engine for 67
cycles a group, which the cycle budget does not need. Measured on the array's unit bench with
a T read latency of 3 and the write port free only in every other cycle (and then in three
cycles of four), the longest dispatch-to-write time of any group was:

.. list-table::
   :header-rows: 1

   * - engines
     - longest group (cycles)
     - slot of 256 groups (cycles)
   * - 3
     - 127
     - 9,552
   * - 4
     - 129
     - 7,116
   * - 5
     - 130
     - 5,782

The top-level workload at three engines reports ``group_cycles`` 115 and ``slot_cycles``
9,550, within the bounds of 200 and 12,800.

The register-to-register paths were measured on the engine alone, synthesized with the flow's
synthesis script and timed at the slow corner with 0.22 ns of uncertainty and a 5% late
derate. The synthesized netlist is timed as it is, and again after its buffers are removed and
the fanout is repaired on a trial placement, where the buffer trees are still of the smallest
size. The last figure comes from timing repair on that placement with a target of 5.5 ns. The
earlier engine, which decoded its schedule in the step itself and finished three cycles after
each issue, is given for comparison:

.. list-table::
   :header-rows: 1

   * - longest path
     - earlier engine (ns)
     - this engine (ns)
   * - synthesized netlist
     - 7.2
     - 5.8
   * - after buffer removal and fanout repair
     - 9.9
     - 7.2
   * - same, after timing repair on the trial placement
     - 6.5
     - 5.8

The longest paths left are the partial products of the multipliers, which start at operand
registers with a wide fanout, and one CORDIC iteration (22-bit shifter and carry-select add).

Engine array ports
------------------

The array and the quantizer talk over one request port and one response port. A request
carries the engine number as its tag. The response is a pulse with that tag, high in the
second cycle after the edge that accepted the request.

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - direction
     - meaning
   * - ``quantize_valid``, ``quantize_ready``
     - 1, 1
     - array to quantizer, back
     - request handshake; the quantizer is ready in every cycle after reset
   * - ``quantize_slot``, ``quantize_group``
     - 2, 8
     - array to quantizer
     - feedback byte lane and word
   * - ``quantize_book``, ``quantize_index``
     - 2, 6
     - array to quantizer
     - codebook address ``{book, index}`` and the index written
   * - ``quantize_tag``
     - 3
     - array to quantizer
     - engine number
   * - ``precoder_valid``
     - 1
     - quantizer to array
     - one-cycle pulse with the precoder
   * - ``precoder_tag``, ``precoder_matrix``
     - 3, 64
     - quantizer to array
     - engine number and the codebook word V

The quantizer uses CB and FB in the cycle after it accepts a request. A codebook load or a
feedback read is accepted only in a cycle that carries no request, so the quantizer always
goes first. ``result_done`` is high in the cycle after the write transfer, together with
``result_cycles``, the number of clock edges from the job transfer to the write transfer.
