Pechora-OFDM specification
==========================

Pechora-OFDM turns coded bits from the channel encoder into the four-times
oversampled complex baseband of one all-digital AM transmitter. Each symbol
period it takes one OFDM symbol of 200 subcarriers, reduces its peaks by tone
reservation and sends 1,080 complex samples to the up-converter. The block is
``pechora_ofdm``, one flat level on IHP SG13G2 built from the approved cell
list. It runs on a 115 MHz core clock (``core_clk``) with a 50 MHz AHB-Lite
fabric clock (``fabric_clk``) for its registers, and it holds eight
RM_IHPSG13_1P_512x64_c2_bm_bist SRAMs.

The ports, registers and the outcome of every collision between requests are
given in the interface document (Pechora-OFDM interface). This document gives
the symbol format, the arithmetic, the data flow, the clocking and the
physical plan. The reference model in ``model/`` follows it bit for bit, and
so does the RTL.

Data flow
---------

Bits arrive in 16-bit beats tagged with a layer. The interleaver stores a
frame of 32 symbols in one SRAM while the mapper reads the previous frame out
of the other. For each symbol the mapper writes the frequency-domain symbol,
in bit-reversed order, into the next-symbol region of the four PAPR bank
SRAMs. A symbol strobe starts the symbol: the transform engine runs the IFFT,
then up to 32 clip and projection iterations, then a final pass into one of
the two output SRAMs. During the following symbol period the output stage
sends that buffer with its cyclic prefix and taper.

.. table:: Units

   ======================== ======================================================= =============
   unit                     modules                                                 SRAMs
   ======================== ======================================================= =============
   interleaver              ``interleaver``                                         IL0, IL1
   mapper                   ``mapper``
   transform engine         ``transform_engine``, ``butterfly``, ``twiddle_rom``,   B0 to B3
                            ``bank_crossbar``, ``bank_port``
   peak unit                ``peak_unit``
   output stage             ``output_stage``                                        OB0, OB1
   control                  ``symbol_controller``
   configuration            ``ahb_registers``, ``config_sync``
   wrappers                 ``sram_512x64``, ``clock_gate``, ``sync_cell``,
                            ``reset_sync``
   ======================== ======================================================= =============

The sizing parameter is ``BUTTERFLIES`` in ``pechora_pkg``. The peak unit has
one clip lane for each butterfly. The trial synthesis gave 35,327 logic
cells with one butterfly and 56,097 with two, so ``BUTTERFLIES`` is 1, the
count nearest the planned 32,000. The plan's estimates are corrected below
from module-level syntheses of the units (a guide only, since the flat
netlist merges and buffers across them):

.. table:: Cells by unit

   ======================================= ============= ===============
   unit                                    one butterfly two butterflies
   ======================================= ============= ===============
   transform engine with peak unit         23,322        41,802
   output stage                            4,979         4,979
   mapper                                  993           993
   interleaver                             755           755
   configuration crossing                  804           804
   AHB-Lite registers                      245           245
   symbol controller                       252           252
   ======================================= ============= ===============

The plan had estimated 28,000 cells for the engine and peak unit with two
butterflies, and 2,500 for the output stage, whose 8-entry FIFO and two taper
multipliers double it.

Symbol format
-------------

Grid and subcarriers
~~~~~~~~~~~~~~~~~~~~

The transform size is N = 1,024 bins, four times the 256-bin grid of the
transmitted band. The occupied bins are k = -100 to -1 and 1 to 100. We number
the occupied subcarriers c = 0 to 199 in ascending frequency, so subcarrier c
sits at k = c - 100 for c < 100 and at k = c - 99 otherwise. Bin k is stored
at bin index k mod 1024.

.. table:: Subcarrier roles (by subcarrier number c)

   ================ ===== ==========================================================
   role             count subcarriers
   ================ ===== ==========================================================
   reference (BPSK) 8     12, 37, 62, 87, 112, 137, 162, 187
   reserved tone    24    3, 10, 19, 27, 33, 45, 51, 58, 70, 76, 84, 95,
                          104, 116, 121, 129, 141, 148, 155, 166, 174, 180, 192, 197
   data             168   all others
   ================ ===== ==========================================================

The data subcarriers are numbered d = 0 to 167 in ascending c. Partition p is
d / 21 (integer division), so there are 8 partitions of 21. Layer 0 feeds
partitions 0 to 3 and layer 1 partitions 4 to 7. Within a layer the local
subcarrier number is d - 84 x layer.

Each partition has a level bit from the ``LEVELS`` register: 0 gives 16-QAM
(4 bits a subcarrier), 1 gives 64-QAM (6 bits). Reserved tones and every bin
outside the occupied band are zero in the data-tone region.

Constellations
~~~~~~~~~~~~~~

A data subcarrier takes its bits b0, b1, ... in interleaver order (see
below). 16-QAM takes I from (b0, b1) and Q from (b2, b3). 64-QAM takes I from
(b0, b1, b2) and Q from (b3, b4, b5). The first bit of each group is the most
significant, and the groups are Gray coded:

.. table:: Gray levels

   ======== ===== ========= =====
   16-QAM   level 64-QAM    level
   ======== ===== ========= =====
   00       -3    000       -7
   01       -1    001       -5
   11       +1    011       -3
   10       +3    010       -1
   \                110       +1
   \                111       +3
   \                101       +5
   \                100       +7
   ======== ===== ========= =====

Each component is the level times the unit: 6,760 for 16-QAM and 3,300 for
64-QAM. Both give the same mean power within 1%, and the largest component
magnitude (23,100) stays below the 16-bit limit after any twiddle rotation,
which is what lets the IFFT run its first two stages unscaled.

Reference subcarriers
~~~~~~~~~~~~~~~~~~~~~

Reference subcarrier r (r = 0 to 7 in ascending c) carries bit r of an 8-bit
word for symbol s (0 to 31) of the frame:

.. table:: Reference word

   ===== ==========================================================
   bit   content
   ===== ==========================================================
   0     bit s of the sync pattern 0x3A5CE127 (bit 0 for symbol 0)
   1..5  the symbol index s, most significant bit in bit 1
   6     the level bit of partition (s mod 8), from the frame's levels
   7     even parity: the XOR of bits 0 to 6
   ===== ==========================================================

A 0 bit is sent as I = +21,400 and a 1 bit as I = -21,400, with Q = 0. Over
eight symbols the reference subcarriers therefore carry every partition level
of the frame.

Interleaver
-----------

A frame is 32 symbols. For each layer L the encoder sends a block of
B_L = 32 x K_L bits, where K_L = 21 x (sum of the bits a subcarrier over the
layer's four partitions). A block is 672 beats when its four partitions are
16-QAM and 1,008 beats when they are 64-QAM. Bit i of the beat with index b
within its layer block is block bit j = 16b + i (``enc_data[i]``).

Block bit j belongs to symbol s = j mod 32 and to position k = j / 32 within
that symbol's K_L bits of the layer. For each symbol, the layer's positions
are handed out in ascending local subcarrier order, 4 or 6 bits each by the
partition's level. So the bits of one encoder beat are spread over 16
symbols.

Each half of the interleaver is one SRAM. Layer L's block starts at word
256 L, and block bit j is bit (j mod 64) of word 256 L + j / 64. A beat
therefore writes 16 bits of one word through the bit mask. When the mapper
reads symbol s, the two positions k = 2m and 2m + 1 lie in word 256 L + m at
bits s and 32 + s.

Frame rules
~~~~~~~~~~~

The write half opens empty and accepts beats as follows:

* Until a beat with ``enc_first`` arrives, every beat is accepted, dropped and
  counted in ``ENC_DROPS``. This holds after a core reset and each time a
  half opens.
* The ``enc_first`` beat latches the partition levels from the core's
  configuration snapshot into the half. They size both layer blocks and later
  serve the mapper and the reference subcarriers of that frame.
* A beat for a layer whose block is full is dropped and counted in
  ``ENC_DROPS``.
* When both blocks are full the half is complete.
* A beat with ``enc_first`` that arrives while a block is short completes the
  half. The missing bits of each short block read as zero, and ``ENC_PADS``
  counts one. The beat is held, with the levels latched at its acceptance,
  and becomes the first beat of the next half when that half opens.

The halves swap when the write half is complete and the mapper has finished
with the read half (or the read half is empty). The beat held by the
``enc_first`` rule is then written first. ``enc_ready`` is low while a half
is complete and waiting for the swap, while a beat is held, during core
reset, and after a core reset until the core holds a valid configuration.

Mapper
------

The mapper builds one symbol at a time from the read half, starting at symbol
0 of the frame. It writes all 512 words of the next-symbol region N, so stale
contents never survive. Storage position q holds bin bitrev10(q) (the 10-bit
bit reversal). Word w holds positions 2w and 2w + 1, and at most one of the
two bins is occupied.

The mapper runs only while the transform engine is idle and the
next-symbol-complete flag is clear. After its last word it sets the flag.
The mapper takes at most 1,922 core cycles from its start to the flag
(1,754 plus 21 for each 64-QAM partition), and nothing stalls it once it has
started.
After symbol 31 it releases the read half. Starting a symbol clears the flag,
as does a core reset.

Samples and storage
-------------------

A sample is 32 bits, I in bits 31:16 and Q in bits 15:0, each a two's
complement integer. Word w of a 512-word region holds sample 2w in bits 31:0
and sample 2w + 1 in bits 63:32. The same format is used on ``iq_data``.

PAPR banks
~~~~~~~~~~

The four PAPR banks B0 to B3 each hold 128 words of four regions: the working
copy W (region code 0), the partner P (1) and two regions (2 and 3) that act
as the data-tone region D and the next-symbol region N. D and N swap at each
symbol start. After a core reset region 2 is N.

Word w of a region sits in bank 2 (parity(w) XOR isP) + w[0] at local address
{region code, w[8:2]}, where parity(w) is the XOR of all nine bits of w and isP
is 1 for region P only.

Transform
---------

Both transforms work in place on 1,024 complex samples v[0..1023] held in
storage order. A stage with half-span h pairs positions s and s + h for every
s whose bit log2(h) is 0. The twiddle factor for index t (0 to 511) uses

    C(t) = round(16384 cos(2 pi t / 1024)),  S(t) = round(16384 sin(2 pi t / 1024))

with halves rounded away from zero. The twiddle ROM holds C for t = 0 to 256
and derives the rest by symmetry.

rnd(x, n) is (x + 2^(n-1)) >> n with an arithmetic shift (x unchanged for
n = 0), and sat16 limits to -32,768 to 32,767. Every stage result is
saturated to 16 bits per component.

FFT (decimation in frequency)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Stages e = 1 to 10 use h = 512 >> (e - 1), t = (s mod h) x 2^(e-1), and a
scale bit sc = 1 for e <= 4 and 0 after. With a = v[s], b = v[s + h]:

    A = sat16(rnd(a + b, sc))
    d = a - b
    B_re = sat16(rnd(d_re C(t) + d_im S(t), 14 + sc))
    B_im = sat16(rnd(d_im C(t) - d_re S(t), 14 + sc))

Input in natural order gives output in bit-reversed order.

IFFT (decimation in time)
~~~~~~~~~~~~~~~~~~~~~~~~~

Stages e = 1 to 10 use h = 1 << (e - 1), t = (s mod h) x 2^(10-e), and
sc = 0 for e <= 2 and 1 after. With a = v[s], b = v[s + h]:

    p_re = b_re C(t) - b_im S(t),  p_im = b_re S(t) + b_im C(t)
    A = sat16(rnd(16384 a + p, 14 + sc))
    B = sat16(rnd(16384 a - p, 14 + sc))

per component. Input in bit-reversed order gives output in natural order.

The two transforms scale by 2^-4 and 2^-8 in total. An IFFT of a full
64-QAM symbol has an RMS of about 780 per component (1,110 complex), about
32 dB below full scale. The first two IFFT stages combine bins that are at least 256 apart, of
which at most one is occupied, so they cannot overflow.

Projection
~~~~~~~~~~

The IFFT of the partner region applies the projection to its input. A sample
at storage position q is kept only if bin bitrev10(q) is a reserved tone, and
a kept sample is multiplied by 4 (sat16 per component). Every other sample
becomes zero. Together with the 2^-12 scaling of FFT and IFFT, a gain of 4
makes the round trip an exact projection of the clipping residue onto the
reserved tones.

Peak unit
---------

The clip pass reads the working copy x and the partner r at the same position
n and writes two results back:

    e = sat16(x - r)                  (per component, written to W)
    m = e_I^2 + e_Q^2                 (unsigned, at most 2^31)
    residue = 0 when m <= T^2         (written to P)

T is the threshold latched at symbol start. When m > T^2 the residue is
e (1 - T / \|e\|), computed as follows:

1. n = floor(log2 m) and q = n >> 1 (0 to 15).
2. idx = m >> (2q - 4) for q >= 2, or m << (4 - 2q) for q < 2. idx lies in
   16 to 63.
3. RS[idx] = round(65536 / sqrt((idx + 0.5) / 16)), a 16-bit table.
4. g = (T x RS[idx]) >> (q + 1), an estimate of 32768 T / \|e\|.
5. s = 32768 - g, or 0 when g >= 32768.
6. residue = (e x s + 16384) >> 15 per component (arithmetic shift).

The final pass computes sat16(x - r) per component and writes it to the
output buffer being filled. The first pass of a symbol that reads P takes r
as 0: the first clip pass, or the final pass when the iteration count is 0.
So a stale or uninitialised partner region never reaches the output.

Symbol schedule
---------------

A started symbol runs, with T and the iteration count I latched at the start:

1. IFFT of D into W. Stage 1 reads D and writes W, stages 2 to 10 run in
   place on W.
2. I times (I = 0 to 32): a clip pass, an FFT of P in place, and an IFFT of P
   in place with the projection at stage 1.
3. The final pass into the output buffer chosen at the start.

Bank schedule
~~~~~~~~~~~~~

A stage reads one pair of words (a group) per cycle and writes them back,
after a fixed latency of 9 cycles from the read to the write. The 9 cycles
are: read, SRAM output register, read crossbar, three arithmetic stages,
butterfly output, write crossbar and bank write register. Three registered
planning stages come before the read: the operation decode, the word pair,
and the parity, bank numbers and local addresses. They add cycles only at
the start of each operation, not to the read-to-write latency.

* For h >= 2 the group is words w and w XOR (h / 2), with w taking every
  value whose bit log2(h / 2) is 0. Lane 0 takes the first sample of each
  word and lane 1 the second.
* For h = 1 the group is words w and w XOR 1, and each word holds one
  butterfly.
* Stages whose pair differs in word bit 1 or above visit groups in counting
  order of w. The two stages that pair through word bit 0 (h = 1 and h = 2)
  visit them in Gray order: the g-th group has base word 2 gray(g), where
  gray(g) = g XOR (g >> 1).
* A stage starts only when the previous stage's last write is done.

Under these rules every cycle has two reads and two writes in four different
banks. The clip and final passes read W and P of the same word in one cycle,
which lie in different banks, and walk w in counting order.

With one butterfly each group takes two cycles and the butterfly's
read-to-write latency is 10 cycles, because one serial lane cannot merge the
two samples' arithmetic into the 9-cycle slot. Reads and writes then share
cycles, but the writes trail the reads by five groups, so they always fall in
the other pair of banks. The requirements bound the butterfly path at 10
cycles, since each stage reads what the last one wrote.

The clip and final passes have a read-to-write latency of 15 cycles for
either butterfly count, because the clip arithmetic holds three multiplies
in a row (the squared magnitude, T times the table value, and e times s) and
each takes two register stages at 115 MHz. 15 is odd, so with two butterflies
a pass's writes never meet its reads in a bank (w[0] differs), and with one
butterfly a pass reads in even cycles and writes in odd ones. The longer
latency costs 6 cycles of stall at the end of each pass. With one butterfly
the 15 cycles count from the group's read, so the second sample of a group,
which enters the lane a cycle later, has one stage fewer.

From the strobe to the last write of the final pass, a 32-iteration symbol
takes 372,910 cycles with one butterfly (bench run ``+test=workload``) and
189,647 with two (the engine's unit bench), under their targets of 400,000
and 200,000.

Symbol strobe and output
------------------------

Strobe
~~~~~~

Every core cycle in which ``sym_strobe`` is sampled high is one strobe. At a
strobe two things happen, in this order:

1. An output period is queued. It is the buffer of the symbol started at the
   previous strobe if that symbol's final pass has finished. Otherwise it is
   1,080 zero samples, and ``SYM_MISSES`` counts one. A symbol gets only
   this one chance: if it finishes later it is discarded. A strobe
   ``SYMBOL_CYCLES`` - 1 or more core cycles after the strobe that started
   the symbol finds its final pass finished.
2. A symbol starts if the next-symbol-complete flag is set, the
   configuration is valid and the engine is idle. D and N swap, the flag
   clears, T and I are latched, and the symbol takes the output buffer that
   the previous symbol did not use.

The first strobe after a core reset therefore always queues a zero period.
In steady state, the samples of a symbol leave during the period after the
one in which it was computed.

Output periods
~~~~~~~~~~~~~~

From the final-pass result y[0..1023], an output period is

* i = 0 to 55: taper(y[968 + i], ramp[i])
* i = 56 to 1,023: y[i - 56]
* i = 1,024 to 1,079: taper(y[i - 56], ramp[1079 - i])

with ramp[k] = floor(16384 (1 - cos(pi (k + 0.5) / 56)) + 0.5) for k = 0 to
55 and taper(v, w) = (v w + 16384) >> 15 per component (arithmetic shift). A
zero period is 1,080 samples of 0.

Queued periods leave in order. A period that is still draining when a later
strobe arrives may go on for 2,050 core cycles after the first such strobe.
At that cut-off the samples not yet offered are dropped and counted in
``IQ_DROPS``. The next period starts once the samples already read out have
left, at most 4 core cycles after the cut-off, and a strobe until then still
drops it whole. A sample already offered on ``iq_data`` (with
``iq_valid`` high) is never dropped; it waits for ``iq_ready``. The cut-off
lies before the earliest final pass of the symbol started at that strobe
(2,650 cycles later with two butterflies), so the buffer being drained is
never overwritten. At most one period waits behind the one draining; if a
strobe queues a period while another still waits, the waiting one is dropped
whole and its 1,080 samples are counted in ``IQ_DROPS``.

Output peak
~~~~~~~~~~~

Software sets the threshold and the iteration count, and ``PEAK`` tells it
what they achieved. For each output period the output stage keeps the
largest magnitude max(\|I\|, \|Q\|) of the samples transferred on the
up-converter link, cyclic prefix and taper included. The magnitude is a
16-bit unsigned number, so a component of -32,768 gives 0x8000. A zero
period gives 0.

A period ends at the rising edge that transfers its last sample. The
absolute values of each transferred sample are registered at its transfer
edge and compared with each other and with the running maximum at the next
core clock edge, so the period's largest
magnitude becomes the core's ``PEAK`` value one core cycle after the period
ends, and the running maximum starts again from 0 for the next period at
that same edge. A cut-off changes which sample is the last one:

* If the sample on ``iq_data`` at the cut-off belongs to the cut period and
  is not transferred in that cycle, it becomes the period's last sample.
* If every sample that the cut period sent is transferred by the cut-off
  cycle, the period ends at the cut-off, with the largest magnitude of the
  samples it sent (0 if it sent none).
* Periods end in order. If the last sample of the period before is still
  waiting in the output register or the skid at the cut-off, the cut period
  has sent nothing. It then ends at the same edge as that sample, and
  ``PEAK`` takes 0.

A waiting period that is dropped whole never starts and does not change
``PEAK``. With the iteration count at 0, ``PEAK`` shows the unreduced peak
of each symbol.

The value reaches the fabric in the status snapshot with ``SYMBOL_CYCLES``,
so ``PEAK`` reads the value of the last period that ended a few fabric
cycles before the read. A core reset clears the core's value and the running
maximum, and the fabric register reads 0 once the status crossing has run
after the reset. A fabric reset clears the fabric register, which takes the
core's value again with the next status capture. Release 1.0 has no ``PEAK``
register, and its ``ID`` reads 0x504F4631.

Error counters
~~~~~~~~~~~~~~

``ENC_DROPS``, ``ENC_PADS``, ``SYM_MISSES`` and ``IQ_DROPS`` are 16-bit
counters in the core domain that stop at 65,535. A core reset clears them.
They reach the registers through the status crossing, a few fabric cycles
late.

Configuration
-------------

The AHB-Lite registers hold the threshold, the iteration count and the
partition levels in the fabric domain. They reach the core as one snapshot
through a four-phase handshake:

* Holding registers without reset keep the snapshot on the crossing bus. The
  fabric side loads them only when its request is low and the synchronized
  acknowledge is low, and then raises the request.
* The core captures the bus when its synchronized request is high and its
  acknowledge is low, sets the configuration-valid flag, and raises the
  acknowledge. The fabric drops the request when it sees the acknowledge, and
  the core drops the acknowledge when it sees the request low.
* A register write marks the snapshot dirty. So does a core request, which
  the core raises while its configuration is not valid.

A core reset clears the acknowledge and the valid flag, and the core requests
a new snapshot. A fabric reset returns the registers to their defaults and
drops the request, but not the holding registers, so the core takes either
the whole snapshot in flight or none, and keeps its last one. ``STATUS.CFG_PENDING`` is 1 from a register write until the core
has acknowledged the snapshot that carries it.

The interleaver takes the levels at each ``enc_first`` beat. The symbol
controller takes T and I at each symbol start. So a register write never
tears a frame or a symbol.

The core's counters, valid flag, symbol cycle count and peak return to the
fabric the same way, by a second handshake that runs continuously. After a core reset the core waits
15 core cycles before it first reloads the status holding registers. The
reset can drop the status request after the fabric has already decided to
capture, and the faster core would otherwise reload the bus in the middle of
that capture. The opposite case needs no guard, because the fabric reset
synchronizer holds the fabric side for at least 40 ns, longer than a core
capture window.

Clocks, resets and modes
------------------------

.. table:: Clocks

   ============== ============== ============================== ================= ================
   clock          port           period                         setup uncertainty hold uncertainty
   ============== ============== ============================== ================= ================
   ``core_clk``   ``core_clk``   8.695 ns (func), 40 ns (shift) 0.25 ns           0.05 ns
   ``fabric_clk`` ``fabric_clk`` 20 ns (func), 40 ns (shift)    0.6 ns            0.05 ns
   ============== ============== ============================== ================= ================

The clocks are asynchronous. Every crossing goes through a ``sync_cell``
(two flip-flops) or is data held stable under such a handshake. In the
``shift`` mode ``scan_en`` and ``test_mode`` are 1 and both clocks run at
25 MHz.

Every unit's clock passes through a ``clock_gate`` (sg13g2_slgcp_1) that is
open while the unit has work or is in reset, and forced open by
``scan_en``, which therefore also reloads the registers that use their gate
as a load enable (interface, test signals). Opening the gates during reset lets the clock reach every
register while its reset is asserted, so that a reset that was already low
at power-up, and so never fell, still clears registers behind an idle gate
in simulation. The registers
that capture port events (the strobe, both handshakes of each link and the
AHB address phase) run on the free-running clocks, so a one-cycle event is
never lost behind a closed gate.

``core_rst_n`` and ``fabric_rst_n`` are asserted asynchronously and released
through a two-stage ``reset_sync`` in their own domain. ``fabric_rst_n`` is
the bus reset of the AHB-Lite master and is released synchronously to
``fabric_clk`` with the bus idle (integration notes, resets). ``test_mode``
bypasses the synchronizer so that scan controls the resets directly.

A core reset alone returns every core unit to idle, drops the frame being
written and the frame being read, clears the next-symbol flag, the output
queue, the counters, the peak and the valid flag, and holds ``enc_ready`` and
``iq_valid`` low. It does not disturb the fabric registers. After it, the
core fetches a fresh snapshot, and until that arrives no encoder beat is
accepted and every strobe queues a zero period.

A fabric reset alone returns the registers to their defaults, the status
copies (counters, ``SYMBOL_CYCLES`` and ``PEAK``) to 0, and leaves the core
running on its last snapshot. The AHB address-phase capture registers
are reset by ``fabric_rst_n`` directly and not through the synchronizer, so a
transfer that arrives in the first cycle after ``fabric_rst_n`` rises is
captured. ``ahb_hreadyout`` stays low until the synchronized reset ends, and
the transfer then completes. This relies on the release rule for
``fabric_rst_n`` above, and the release is timed at these registers against
``fabric_clk``.

Physical plan
-------------

The core area is the synthesized cell area after scan replacement plus the
SRAM area (8 x 784.48 x 191.34 um, 1.201 mm2), divided by 0.56, in a
1.4:1 rectangle with a 10 um margin to the die edge. The SRAMs stand in four
rows of two, flush with the west and east core edges:

.. code-block:: text

              north edge: core_clk, core_rst_n at the centre
     +-----------------------------------------------------------+
     | IL0  R0, pins down       |        | OB0  R0, pins down    |  row A
     |  north channel: IL0 and OB0 port registers                 |
     | B0   R0, pins down       | centre | B1   R0, pins down    |  row B
   W |  central channel: bank ports, crossbars, butterflies,      | E
     |  peak unit, controller, AHB at the west end                |
     | B2   MX, pins up         | strip  | B3   MX, pins up      |  row C
     |  south channel: IL1 and OB1 port registers                 |
     | IL1  MX, pins up         |        | OB1  MX, pins up      |  row D
     +-----------------------------------------------------------+
              south edge: scan ports at the centre

All four PAPR banks face the central channel, where the transform engine sits
between them. The north and south channels hold only the port registers of
IL0, OB0, IL1 and OB1, so they are a halo plus a few rows. The central
channel takes the rest of the height. The encoder and AHB pins sit on the
west edge within the central channel's span, and the up-converter and strobe
pins on the east edge. Channel heights follow each unit's synthesized area
at no more than 55% local density before the clock tree and repair. The
floorplan document (Pechora-OFDM floorplan and clocking) derives the sizes
from the trial synthesis.

Timing budget at the slow corner
--------------------------------

.. table:: Budgets

   ===================== =========================================================================
   path                  budget
   ===================== =========================================================================
   SRAM clock to DOUT    6.42 to 6.66 ns access, 6.99 ns with the 5% derate, plus 0.36 ns setup
   register              and 0.25 ns uncertainty, which leaves about 1.1 ns for wire and skew.
                         No logic is allowed on this path.
   register to SRAM      setup up to 0.85 ns (MEN, WEN) and an SRAM clock lead of up to 1.0 ns,
   inputs                so about 6 ns remain for logic and wire
   SRAM input hold       1.05 ns (DIN, BM) and 0.85 ns (ADDR) at slow, 0.41 and 0.34 ns at fast
   register to register  8.695 - 0.25 - 0.29 clock-to-Q - 0.36 setup, less 5% derate: about 7.4 ns
   ===================== =========================================================================

The SRAM clock pins are clocked 0.6 to 1.0 ns ahead of the mean register
arrival at the slow corner and at least 0.25 ns ahead at the fast corner.
The PAPR banks and output buffers write whole words with their bit masks
tied high, so only DIN, ADDR, MEN, WEN, REN and the interleaver's bit mask
need hold buffers.
