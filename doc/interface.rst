sanya-bfrx interface
====================

sanya-bfrx sits between the FFT and channel estimator on one side and the demapper on the
other, with a 32-bit link in each direction to the MAC. This document gives what can be seen
at its ports: signals, number formats, packets, registers, resets and the outcome wherever
two requests can meet. A testbench can be written from it alone.

Ports
-----

Every stream is valid/ready. A transfer happens at a rising edge of its clock where valid and
ready are both high. A source holds valid and its data until the transfer.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 137.5 MHz (7.2727 ns)
   * - ``clk_mac``
     - in
     - 1
     -
     - MAC clock, 100 MHz, asynchronous to ``clk_core``
   * - ``rst_core_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``rst_mac_n``
     - in
     - 1
     - async
     - MAC reset, active low
   * - ``fft_valid``, ``fft_ready``
     - in, out
     - 1, 1
     - core
     - received tone handshake
   * - ``fft_data``
     - in
     - 48
     - core
     - received tone: [11:0] branch 0 real, [23:12] branch 0 imaginary, [35:24] branch 1 real, [47:36] branch 1 imaginary
   * - ``fft_tag``
     - in
     - 13
     - core
     - [10:0] tone, [12:11] slot
   * - ``est_valid``, ``est_ready``
     - in, out
     - 1, 1
     - core
     - sounding estimate handshake
   * - ``est_data``
     - in
     - 64
     - core
     - channel estimate of one group, matrix layout below
   * - ``est_tag``
     - in
     - 10
     - core
     - [7:0] group, [9:8] slot
   * - ``dmp_valid``, ``dmp_ready``
     - out, in
     - 1, 1
     - core
     - combined tone handshake
   * - ``dmp_data``
     - out
     - 48
     - core
     - combined tone, stream 0 in [23:0], stream 1 in [47:24], same layout as ``fft_data``
   * - ``dmp_scale``
     - out
     - 16
     - core
     - LLR scale: [7:0] stream 0, [15:8] stream 1
   * - ``dmp_tag``
     - out
     - 13
     - core
     - ``fft_tag`` of the tone, unchanged
   * - ``mac_rx_valid``, ``mac_rx_ready``
     - in, out
     - 1, 1
     - mac
     - configuration packet handshake
   * - ``mac_rx_first``
     - in
     - 1
     - mac
     - high on the first word (header) of a packet
   * - ``mac_rx_data``
     - in
     - 32
     - mac
     - packet word
   * - ``mac_tx_valid``, ``mac_tx_ready``
     - out, in
     - 1, 1
     - mac
     - report handshake
   * - ``mac_tx_first``
     - out
     - 1
     - mac
     - high on the first word (header) of a report
   * - ``mac_tx_data``
     - out
     - 32
     - mac
     - report word
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     -
     - held high for scan: clock gates open, reset synchronizers bypassed, SRAMs disabled
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     -
     - scan chains 0 to 6 on ``clk_core``, chain 7 on ``clk_mac``

``test_mode`` and ``scan_en`` are held low in functional operation.

Number formats
--------------

Tone samples are 12-bit two's complement. A tone belongs to group ``tone[10:3]``, so the
2,048 tones of a symbol form 256 groups of eight.

A 2x2 complex matrix (channel estimate, tracked channel, codebook precoder, combining matrix)
is one 64-bit word of eight 8-bit two's complement values:

.. list-table::
   :header-rows: 1

   * - bits
     - [7:0]
     - [15:8]
     - [23:16]
     - [31:24]
     - [39:32]
     - [47:40]
     - [55:48]
     - [63:56]
   * - element
     - m11 re
     - m11 im
     - m12 re
     - m12 im
     - m21 re
     - m21 im
     - m22 re
     - m22 im

The channel is ``r = H x``: ``h_ij`` couples transmit stream ``j`` into receive branch ``i``.

.. list-table::
   :header-rows: 1

   * - matrix
     - format
     - value of code ``c``
     - range
   * - channel estimate E, tracked channel H
     - Q1.6
     - c / 64
     - -2 to 1.984
   * - codebook precoder V
     - Q1.6
     - c / 64
     - -2 to 1.984
   * - combining matrix W
     - Q2.5
     - c / 32
     - -4 to 3.969

W carries two integer bits because it holds the inverse singular values (``W = S^-1 U^H``),
so a weak stream is amplified up to four times.

Combining
---------

For a tone ``r`` of slot ``s`` and group ``g``, the combiner uses the W word and the scale word
that C and L hold for ``(s, g)``. Each stream ``i`` is

``y_i = sat12((sum over j of w_ij * r_j + 16) >>> 5)``

computed separately for the real and imaginary parts of the complex products (``re = wr*rr -
wi*ri``, ``im = wr*ri + wi*rr``), with the sum at full width and ``sat12`` clamping to
-2048..2047.

The scale word holds ``scale_0`` in [7:0] and ``scale_1`` in [15:8], unsigned. With the slot's
LLR gain ``gain_s`` the product ``p_i = scale_i * gain_s`` is 16 bits wide and

- revision A0: ``dmp_scale_i = p_i[14:7]``, which wraps when ``p_i`` reaches 32,768;
- revision A1: ``dmp_scale_i = p_i[14:7] | {8{p_i[15]}}``, which saturates at 255.

Until the first tracking of slot ``s`` has completed since the core reset, tones of slot ``s``
leave with W = identity (``w11 = w22 = 32``, the rest 0) and both scales 0.

Latency and throughput
----------------------

With ``dmp_ready`` high, a tone accepted at edge T leaves at edge T+8 exactly (``dmp_valid``
high in the cycle before T+8). ``fft_ready`` is never high in two adjacent cycles, so the
combiner takes at most one tone every two cycles, and a 2,048-tone symbol offered every cycle
passes in at most 4,104 cycles from first input transfer to last output transfer.

When ``dmp_ready`` is low, tones queue inside. ``fft_ready`` falls as soon as the tones in
flight could overflow the output queue, and no tone is ever lost or reordered.

Channel tracking
----------------

Each slot ``s`` has a tracking shift ``k`` (0 to 7). An estimate E of group ``g`` in slot ``s``
updates the tracked channel H of ``(s, g)`` element by element (each real and each imaginary
part on its own):

``d = E - H`` (9 bits), ``c = (d + 2^(k-1)) >>> k`` for ``k > 0``, ``c = d`` for ``k = 0``,
and if ``c = 0`` while ``d != 0`` then ``c = sign(d)`` (one LSB toward E).

``H' = H + c``. The rounding keeps the filter unbiased, and the one-LSB step removes the dead
zone that rounding alone leaves, in which H would never reach an estimate within
``2^(k-1)`` LSB of it.

Until slot ``s`` has received a complete sounding after the core reset, every estimate of
slot ``s`` writes ``H' = E``. A sounding is complete at every 256th estimate accepted for a
slot (the groups may come in any order). A completed sounding starts the tracking of its
slot when tracking is enabled.

Two estimates of one group in flight hold ``est_ready`` low until the first one is written,
so each update reads the H that the previous one wrote.

Tracking a slot
---------------

Tracking slot ``s`` runs every group ``g`` of ``s`` through both Jacobi passes on an engine:

1. SVD of H by complex Jacobi rotation, giving the right singular vectors as two angles.
2. Quantization of the angles to the feedback index (3 bits theta, 3 bits phi), written to
   the feedback memory, and read-back of the precoder V from the slot's codebook at
   ``{book, index}``.
3. SVD of the effective channel ``H V``, giving ``U`` and the singular values ``sigma_i``.
4. ``W = S^-1 U^H`` and the two LLR scales, written to C and L at ``(s, g)``.

The arithmetic, bit for bit, is given in the algorithm description. A slot completes when
all 256 of its combining words are written. Each group takes at most 200 cycles from dispatch
to its write, and a slot completes at most 12,800 cycles after it starts.

MAC link
--------

Packet formats, the registers, the reports and the reset behaviour of the MAC link are
given below.

.. The sections below are completed with the configuration decoder.

Packets
~~~~~~~

Reports
~~~~~~~

Status word
~~~~~~~~~~~

Resets
------

Shared resources
----------------
