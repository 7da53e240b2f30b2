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
     - scan shift enable; also turns every clock gate on
   * - ``test_mode``
     - in
     - 1
     -
     - held high for scan: reset synchronizers bypassed, SRAMs disabled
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
- revisions A1 and A2: ``dmp_scale_i = p_i[14:7] | {8{p_i[15]}}``, which saturates at 255.

In revision A2 a tone with ``p_0[15]`` or ``p_1[15]`` set also sets the saturated bit of status
word 2 (see Status word).

Until the first tracking of slot ``s`` has completed since the core reset, tones of slot ``s``
leave with W = identity (``w11 = w22 = 32``, the rest 0) and both scales 0.

Latency and throughput
----------------------

With ``dmp_ready`` high, a tone accepted at edge T leaves at edge T+8 exactly (``dmp_valid``
high in the cycle before T+8). ``fft_ready`` is never high in two adjacent cycles, so the
combiner takes at most one tone every two cycles, and a 2,048-tone symbol offered every cycle
passes in at most 4,104 cycles from first input transfer to last output transfer.

When ``dmp_ready`` is low, tones queue inside. ``fft_ready`` falls as soon as the tones in
flight could overflow the output queue, and no tone is ever lost or reordered. After
back-pressure a tone accepted at edge T again leaves at edge T+8 exactly, provided the tone
accepted before it has left by edge T+7 and ``dmp_ready`` is high at T+8.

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
slot ``s`` writes ``H' = E``, the 256th included. Every 256th estimate accepted for a slot
ends a sounding (the groups may come in any order). The sounding completes once that estimate
has been written, so the tracking that it starts reads every estimate of it. A completed
sounding starts the tracking of its slot when tracking is enabled.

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

The arithmetic, bit for bit, is given in the algorithm description. A slot completes at the
``clk_core`` edge after its 256th combining write. Each group takes at most 200 cycles from
dispatch to its write, and a slot completes at most 12,800 cycles after it starts.

MAC link
--------

Both directions of the MAC link carry packets of 32-bit words on ``clk_mac``. The first word
of every packet is its header, marked by ``mac_rx_first`` (or ``mac_tx_first``) high, and
the opcode in header bits [31:28] sets the packet's kind and length. The link has no end
marker, so a packet ends with its last word and a new header is the only way to start the
next one.

The block executes the packets one at a time and in the order they arrive, each at the
``clk_core`` edge at which the decoder takes its last word (the fifth edge after that word's
transfer when the receive FIFO is empty and the decoder idle). The words cross to
``clk_core`` through a receive FIFO that holds eight words and its output register a ninth,
and ``mac_rx_ready`` is high whenever that FIFO has room. The decoder takes one word per
``clk_core`` cycle, so the link runs at the full ``clk_mac`` rate except where the decoder
waits. It waits for a codebook entry while the quantizer holds the codebook port, and for a
status or feedback request while the report queue is full (see Reports).

Framing
~~~~~~~

The decoder treats every word by the rules below. A packet is open from its header until
its last word. After a reset, an unknown opcode or a cut packet, no packet is open and the
decoder waits for the next header.

.. list-table::
   :header-rows: 1

   * - word
     - state
     - outcome
     - error count
   * - header, known opcode
     - no packet open, or the last one complete
     - starts the packet (a one-word packet is executed at once)
     - unchanged
   * - header, unknown opcode
     - no packet open, or the last one complete
     - discarded with every word up to the next header
     - +1
   * - header
     - codebook load open
     - the load is cut and the header starts a new packet
     - +1
   * - first low
     - codebook load open
     - next half of a codebook entry
     - unchanged
   * - first low
     - the last packet complete
     - the packet was too long, the word and every word up to the next header are discarded
     - +1
   * - first low
     - no packet open
     - discarded
     - unchanged

For example, a slot configuration header followed by two words with ``mac_rx_first`` low
configures the slot and adds one to the error count. A codebook load of three entries that
is cut by a new header after its third word writes its first entry only, adds one to the
error count, and the new header is decoded as usual.

The error count saturates at 255 and only the core reset clears it.

Packets
~~~~~~~

.. list-table::
   :header-rows: 1

   * - opcode
     - packet
     - words
     - header fields
   * - 0x1
     - slot configuration
     - 1
     - [25:24] slot, [23:16] LLR gain, [9:8] codebook, [2:0] tracking shift k
   * - 0x2
     - control
     - 1
     - [0] tracking enable, [1] automatic feedback reports, [2] clear the saturated bit
       (revision A2)
   * - 0x3
     - codebook load
     - 1 + 2N
     - [7:0] first entry address {book, index}, [15:8] N - 1 (N = 1 to 256)
   * - 0x4
     - status request
     - 1
     - none
   * - 0x5
     - feedback request
     - 1
     - [25:24] slot

Fields not listed must be zero and are ignored. Every register that these packets write is
0 after the core reset, so tracking is off and every slot has gain 0, codebook 0 and k = 0.

A slot configuration is executed at the edge at which the decoder takes its header, and the
tracker, the engines and the combiner use the new values from the next cycle on. An estimate
or a tone already inside the block may still see the old ones, and so may the one group job
that can be waiting at the engines' job port.

A codebook load writes N consecutive entries from the first address, wrapping from 255 to 0.
Each entry is a V matrix word (Q1.6, matrix layout) sent as two words, bits [31:0] first and
bits [63:32] second, and it is written at the first ``clk_core`` edge after the decoder
takes its second word at which the quantizer does not hold the codebook port. A load that is
cut by a new header or by a reset keeps the entries already written. The quantizer has
priority on the codebook port, so a load during tracking waits for free cycles, and each
quantizer read returns either the whole old or the whole new entry. Firmware loads the books
before it enables tracking, and again after every core reset, because the codebook memory is
not cleared.

While tracking is enabled, every completed sounding is a slot start, which marks its slot
pending. Once no slot is being tracked, a pending slot begins its tracking at the ``clk_core``
edge after the one at which it was marked pending or at which the running slot's tracking
ended, so status word 1 can show it pending with none running for one cycle.
A slot whose sounding completes while another slot (or the slot itself) is being tracked
therefore waits until that slot completes. When several slots are pending, the first one
after the slot tracked last, in the order 0, 1, 2, 3, 0, begins next. A tracking dispatches
groups 0 to 255 of its slot in order. Clearing tracking enable clears the pending bits, and a
slot already being tracked still completes.

A status or feedback request queues a report. With automatic feedback reports enabled, the
completion of every slot also queues the feedback report of that slot.

Reports
~~~~~~~

.. list-table::
   :header-rows: 1

   * - opcode
     - report
     - words
     - content
   * - 0x8
     - status
     - 3
     - header, then status words 1 and 2
   * - 0x9
     - feedback
     - 65
     - header with [25:24] slot, then 64 words: byte ``i`` of word ``w`` is the feedback
       index of group ``4w + i`` in its bits [5:0], with bits [7:6] zero. Groups that no
       tracking of the slot has written since power-up show undefined indices.

Header bits other than the opcode and the slot are zero. Reports leave in the order in which
they were requested or triggered. The report queue holds four reports that have not started,
and a report leaves it when its header enters the transmit FIFO. That FIFO holds eight words
and its output register a ninth, and a status report starts only when all three of its words
fit. With ``mac_tx_ready`` held low, for example, three status reports start and four more
wait in the queue before the decoder waits at the next request, so ``mac_rx_ready`` stays
low after 16 one-word requests. An automatic report that finds the queue full is not sent.
In the cycle in which a slot completion queues its automatic report the decoder takes no
request, so a request that reaches the decoder then is queued after that report. From the
cycle in which the core sees the MAC side's alive flag fall until its FIFO halves are up again
(see Handshake between the domains), a slot completion queues no automatic report.

The two status words are taken in one ``clk_core`` cycle, after every packet that the
decoder took before the request has been executed. A status report that follows another
packet therefore shows its effect, which makes a status request a convenient way to wait for
a configuration.

A feedback report reads the 256 feedback words of the memory and keeps the byte lane of its
slot. Each feedback word is read once the transmit FIFO has room for the report word that it
fills, so a group shows the index current at that read. With ``mac_tx_ready`` held low that
can be an index that a tracking wrote after the request. The quantizer has priority on that
memory, so when the slot is being tracked each group of the report shows the index either from
before or from after that group's new write.

Status word
~~~~~~~~~~~

.. list-table:: Status word 1
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - [15:0]
     - slot time
     - ``clk_core`` cycles from the edge at which the last completed slot began its tracking
       to the edge after its 256th combining write, at which the slot completes, saturating
       at 65,535
   * - [19:16]
     - valid
     - bit ``s`` is ``slot_valid``: slot ``s`` has completed a tracking since the core reset
   * - [23:20]
     - pending
     - bit ``s``: slot ``s`` has started and waits for its tracking
   * - [24]
     - running
     - a slot is being tracked
   * - [26:25]
     - tracked slot
     - the slot being tracked, or the one tracked last (3 after the core reset)
   * - [28:27]
     - completed slot
     - the last completed slot, whose times this report carries (0 before the first)
   * - [29]
     - tracking enable
     - as written by the control packet
   * - [30]
     - automatic reports
     - as written by the control packet
   * - [31]
     - overrun
     - reads 0 in revision A0

.. list-table:: Status word 2
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - [15:0]
     - longest group
     - the largest dispatch-to-write time of the groups of the last completed slot, in
       ``clk_core`` cycles from the job transfer edge to the combining write edge,
       saturating at 65,535
   * - [23:16]
     - errors
     - packets discarded or cut since the core reset (see Framing), saturating at 255
   * - [24]
     - saturated
     - an LLR scale has saturated since the last clear, reads 0 in revisions A0 and A1
   * - [31:25]
     -
     - zero

Both times are 0 until the first slot completes after the core reset. In revision A1 the
overrun bit is set when a slot starts while a slot is being tracked, which is the case in
which the started slot is queued. It stays set until the core reset, so a report lost to a
MAC reset cannot clear it.

In revision A2 the saturated bit shows whether a slot's LLR gain drives the scales into
saturation. A tone accepted at edge T sets it at edge T+7, as the tone enters the output
queue, when either of its scale products is 32,768 or more, which are exactly the tones whose
scale byte is forced to 255. A status report requested after such a tone has left the block
shows the bit unless a clear has executed in between. The rules are:

.. list-table::
   :header-rows: 1

   * - event
     - saturated bit
   * - saturated tone
     - set
   * - control packet with bit [2] set
     - cleared at the edge at which the decoder executes the packet
   * - saturated tone and clearing control packet at the same edge
     - set
   * - control packet with bit [2] clear, status report, feedback report
     - unchanged
   * - ``rst_core_n``
     - cleared
   * - ``rst_mac_n``, and a report that it cuts or drops
     - unchanged

A control packet also writes tracking enable and automatic reports, so firmware sends their
current values with bit [2]. Bit [2] is ignored in revisions A0 and A1. A status report
requested after a clearing control packet shows the clear, unless a tone has saturated since.
One requested before it
can show the bit from before or from after the clear, because its words are taken when the
report starts, which can be after a control packet sent right behind the request has
executed. Firmware therefore waits for a status report to arrive before it sends the clear.

Firmware checks a gain by sending a control packet with bit [2] set, letting at least one
slot's tones pass and then requesting a status report. A saturation that happens after the
status words of firmware's last report were taken and before its clear executes is not
reported, because the clear erases it.

Resets
------

``rst_core_n`` and ``rst_mac_n`` are asynchronous and active low. Each asserts at once and
is released on the second rising edge of its own clock. The core reset clears the whole
block apart from the memories, and ``fft_ready`` and ``est_ready`` rise within eight
``clk_core`` cycles of its release. The MAC reset clears the MAC link only, and the core goes
on working through it.

.. list-table::
   :header-rows: 1

   * - state
     - ``rst_core_n``
     - ``rst_mac_n``
   * - both halves of both CDC FIFOs, the open packet, the report queue
     - cleared
     - cleared
   * - report being sent
     - cut
     - cut
   * - slot and control registers, error count
     - cleared
     - kept
   * - slot valid flags, pending bits, tracking in progress, status times
     - cleared
     - kept
   * - overrun and saturated bits
     - cleared
     - kept
   * - tracker, engines, combiner
     - cleared
     - kept
   * - memory contents
     - kept, apart from the words below
     - kept

The core reset clears the registers that drive each SRAM's enable, write enable and address,
so a core reset that asserts within the setup or hold time of an SRAM clock edge can upset the
access at that edge. We take each SRAM input in that window as either its old or its new
value, since the SRAM's data sheet gives no behaviour for a violation. A read then stays a
read, apart from a quantizer read of CB, and a word can be corrupted only as below.

.. list-table::
   :header-rows: 1

   * - memory
     - access at that edge
     - words that can be corrupted
   * - T_s
     - estimate update write
     - the word being written, and any word whose address mixes the bits of that group with
       those of the last estimate accepted, since the reset turns the bank's address to that
       estimate's group
   * - C_s and L_s
     - result write
     - the word being written
   * - CB
     - load entry write
     - the entry being written
   * - CB
     - quantizer read
     - any entry whose address mixes the bits of the read address with those of the last
       entry loaded, because the reset turns the port into a write of that entry's data
   * - FB
     - quantizer write
     - the slot's byte lane of the word being written, and of any word whose address mixes
       the bits of that group with those of the group that a feedback report read last

Nothing relies on these words after a core reset. Firmware loads the codebooks again, the
tracker writes E into T until the slot's next complete sounding, and the slot's first
tracking writes C and L before any tone uses them. A slot's feedback lane is rewritten by its
next tracking, and until then a feedback report can show such a group's index undefined.

A codebook entry whose second word the decoder has taken is written even when a MAC reset
follows at once. Words still in the receive FIFO or its output register are lost, including
those of complete packets that the decoder had not yet reached. The MAC repeats every packet
that it is not sure the block has executed, and a status report received after a packet
shows that the packet was executed.

Handshake between the domains
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each domain learns of the other's reset through a two-flop synchronizer. The MAC side
passes an "alive" flag to the core, which is low from the assertion of ``rst_mac_n`` until
one ``clk_mac`` edge after its release. The core brings its FIFO halves up one edge after it
sees that flag high, and passes its own link flag back. The MAC side brings its FIFO halves
up one edge after it sees the core's link flag high, and only then can ``mac_rx_ready`` and
``mac_tx_valid`` rise. Either side stops using the FIFOs in the cycle in which it sees the
other's flag fall, and takes its own halves down at the next edge.

The FIFO pointers cross through three flops, one more than the flags, so that the cleared
pointers of a side in reset never reach the other side before its flag does.

A word that enters an empty receive FIFO while the decoder is idle is taken at the fifth
``clk_core`` edge after its ``clk_mac`` transfer (three edges for the pointer, one for the
FIFO's output register and one for the decoder). The core sees the alive flag fall at the
second ``clk_core`` edge after ``rst_mac_n`` asserts, so a MAC reset loses such a word unless
it asserts after the third ``clk_core`` edge that follows the transfer.

At the MAC ports this gives the following behaviour:

- ``rst_mac_n`` or ``rst_core_n`` low: ``mac_rx_ready`` and ``mac_tx_valid`` fall at once,
  because the MAC side's reset synchronizer takes both reset ports. No word is accepted
  while the core is in reset.
- Both ports stay low until both resets have ended and the handshake has completed, at most
  100 ns (10 ``clk_mac`` cycles) after the later release. A word offered in the first cycle
  after a reset ends waits for ``mac_rx_ready``.

With ``test_mode`` high the synchronizers are bypassed, and the FIFO halves follow the two
reset ports directly.

Both sides of the link
~~~~~~~~~~~~~~~~~~~~~~

The block and the MAC agree on packet boundaries after a reset of either domain because
both keep to the rules below, which rely only on the first flags.

.. list-table::
   :header-rows: 1

   * - reset
     - MAC
     - block
   * - ``rst_mac_n`` alone
     - starts its next packet with a header and drops the report it was receiving
     - drops the open packet, discards words until a header, starts its next report with a
       header and never continues a cut report
   * - ``rst_core_n`` alone
     - may go on with the packet it was sending, and drops a report that a new header cuts
       before its last word
     - discards the rest of that packet, since no packet is open after the reset, and
       counts no error for it

For example, a core reset in the middle of a 17-word codebook load leaves the MAC sending
the remaining words. The block discards them, executes the next packet from its header,
and the error count (cleared by the reset) stays 0.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

A MAC reset alone must not end before the core has taken its FIFO halves down, or the MAC
side could come up and meet the core side's old pointers. The core needs up to three of its
own edges to see the flag fall (the synchronizer's two flops and one edge lost to
metastability) and a fourth to take its halves down, so ``rst_mac_n`` lasts at least four
``clk_core`` periods. The core reset reaches the MAC side directly, but we hold it to the
same rule (four ``clk_mac`` periods) so that the MAC side's flags and pointers have settled
before either side is released:

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - in periods
   * - ``rst_core_n``
     - 40 ns
     - 4 ``clk_mac`` periods (5.5 ``clk_core`` periods)
   * - ``rst_mac_n``
     - 29.1 ns
     - 4 ``clk_core`` periods (2.9 ``clk_mac`` periods)

The resetting domain's own release adds at least two of its edges, which is the margin for
setup at the flags. When both resets overlap, each still meets its own minimum, and the
link comes up once the later one has ended.

Shared resources
----------------

Each memory has one port, so the block settles every meeting of two users on it as below.
The outcome never depends on anything the ports can't see, and no request is ever lost.

.. list-table::
   :header-rows: 1

   * - resource
     - users
     - priority
     - outcome when they meet
   * - C_s and L_s (combining and scale banks of slot ``s``)
     - tone read, engine result write
     - tone read
     - A tone accepted at edge T reads both banks of its slot together at edge T+1. A result
       for slot ``s`` is written to both banks at one edge, in any cycle in which no tone
       reads slot ``s``. A tone uses the pair written at any edge up to T and never a mix,
       and since ``fft_ready`` is never high twice in a row, a result waits at most one cycle
       for tones. Each engine holds its result in a one-entry buffer, and the buffers are
       granted round-robin.
   * - T_s (tracked channel of slot ``s``)
     - engine read, estimate update
     - engine read
     - An engine read is always taken and answered three cycles later. The tracker reads
       and writes only in cycles free of engine reads, holding ``est_ready`` low while it
       waits. An engine gets the whole H of the last update written before its read, old or
       new, never a mix. Estimates are applied in the order they were accepted.
   * - same group, two estimates
     - estimate updates
     - order of acceptance
     - ``est_ready`` stays low while an accepted estimate's group still has an update in
       flight, so the second update reads what the first wrote.
   * - CB (codebooks)
     - quantizer read, codebook load
     - quantizer read
     - A load entry is written only in a cycle without a quantizer read, so each read returns
       the whole old or the whole new entry. Which one is free: firmware loads codebooks
       before it enables tracking.
   * - FB (feedback indices)
     - quantizer write, report read
     - quantizer write
     - A quantizer write touches only its slot's byte lane, and a report reads the whole
       word but sends only its slot's lane. A report read during tracking of the same slot
       returns the old or the new index of each group, group by group.
   * - slot start
     - completed soundings
     - running slot first
     - A slot whose sounding completes while another slot's jobs are still running is marked
       pending (one bit a slot) and starts after the running slot's 256th result. Pending
       slots start in round-robin order from the slot after the last one started.
