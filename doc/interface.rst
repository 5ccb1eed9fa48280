Pechora-OFDM interface
======================

This is what the rest of the chip sees of ``pechora_ofdm``: its ports, the
three links and the register map, with the outcome wherever two requests can
meet. The data formats and the arithmetic behind the samples are in the
specification (Pechora-OFDM specification).

Ports
-----

.. table:: Ports

   ================= ===== ===== ============== ======================================================
   port              dir   width clock          function
   ================= ===== ===== ============== ======================================================
   ``core_clk``      in    1                    core clock, 115 MHz
   ``core_rst_n``    in    1     async          core reset, active low
   ``enc_valid``     in    1     core_clk       encoder beat valid
   ``enc_ready``     out   1     core_clk       beat accepted when high with ``enc_valid``
   ``enc_data``      in    16    core_clk       16 block bits, ``enc_data[i]`` is bit 16b + i
   ``enc_layer``     in    1     core_clk       layer of the beat
   ``enc_first``     in    1     core_clk       first beat of an interleaver frame
   ``sym_strobe``    in    1     core_clk       symbol strobe, high for one cycle a period
   ``iq_valid``      out   1     core_clk       output sample valid
   ``iq_ready``      in    1     core_clk       up-converter takes the sample
   ``iq_data``       out   32    core_clk       I in bits 31:16, Q in bits 15:0
   ``fabric_clk``    in    1                    AHB-Lite clock, 50 MHz
   ``fabric_rst_n``  in    1     fabric_clk     AHB bus reset, active low, released on ``fabric_clk``
   ``ahb_hsel``      in    1     fabric_clk     slave select
   ``ahb_haddr``     in    12    fabric_clk     byte address
   ``ahb_htrans``    in    2     fabric_clk     transfer type
   ``ahb_hwrite``    in    1     fabric_clk     write
   ``ahb_hsize``     in    3     fabric_clk     transfer size
   ``ahb_hwdata``    in    32    fabric_clk     write data
   ``ahb_hready``    in    1     fabric_clk     bus ready (from the interconnect)
   ``ahb_hreadyout`` out   1     fabric_clk     this slave's ready
   ``ahb_hresp``     out   1     fabric_clk     1 for ERROR
   ``ahb_hrdata``    out   32    fabric_clk     read data
   ``scan_en``       in    1                    scan shift enable
   ``test_mode``     in    1                    test mode, bypasses the reset synchronizers
   ``scan_in``       in    16                   scan chain inputs
   ``scan_out``      out   16                   scan chain outputs (low in the RTL)
   ================= ===== ===== ============== ======================================================

All ports are sampled or launched on the rising edge. The scan chains are
stitched during layout; in the RTL ``scan_in`` is unused and ``scan_out`` is
tied low. In the laid-out netlist each ``scan_out`` bit is the AND of its
chain's last flip-flop and ``scan_en``, so it stays low whenever ``scan_en`` is
0, as in the RTL. In functional use ``scan_en`` and ``test_mode`` are 0.

Links
-----

Both data links use valid and ready: a transfer happens in every cycle in
which both are high at the rising edge. Once ``iq_valid`` is high it stays
high, with ``iq_data`` unchanged, until the transfer. The encoder may drop
``enc_valid`` or change its beat before the transfer. ``enc_ready`` comes
from a register and does not depend on the encoder's inputs in the same
cycle.

Encoder link
~~~~~~~~~~~~

The encoder sends every beat of both layers of a frame, interleaved between
the layers in any order, before the first beat of the next frame, and marks
the first beat of each frame with ``enc_first``. A frame has
42 x (bits of the layer's four partitions a subcarrier) beats a layer: 672
to 1,008. The frame rules of the specification decide what happens to a
missing, surplus or early beat:

.. table:: Encoder cases

   ========================================== ============================================================
   case                                       outcome
   ========================================== ============================================================
   beat without ``enc_first`` after a core    accepted, dropped, ``ENC_DROPS`` + 1
   reset or when a half has just opened
   beat for a layer whose block is full       accepted, dropped, ``ENC_DROPS`` + 1
   ``enc_first`` while a block is short       accepted and held; the short blocks read as zero,
                                              ``ENC_PADS`` + 1, the held beat starts the next frame
   ``enc_first`` against the last beat of     the last beat completes the frame first, since beats
   a block                                    are taken one a cycle in order
   levels written between frames              the frame whose ``enc_first`` beat is accepted after the
                                              snapshot reaches the core uses them
   ========================================== ============================================================

A core reset ends two ``core_clk`` rising edges after ``core_rst_n`` rises,
when the reset synchronizer lets go; the first cycle after the reset is the
third rising edge. ``enc_ready`` is low during core reset, after it until the core holds a
valid configuration, while a half is complete and waiting for the mapper,
and while an ``enc_first`` beat is held. It may also be low for single
cycles after an accepted beat. A beat presented in the first cycle
after a core reset ends is therefore not taken until the configuration has
arrived. With the fabric running, ``enc_ready`` rises 4 to 22 core cycles
after the reset ends, the most when a register write is still on its way.
If the synchronizers of that write and of the snapshot request resolve a
cycle apart, the core refuses one more snapshot and the figure is at most 40.

Symbol strobe
~~~~~~~~~~~~~

Every cycle in which ``sym_strobe`` is high is one strobe. A strobe queues
one output period and may start one symbol, as the specification describes.

.. table:: Strobe cases

   ============================================ ===========================================================
   case                                         outcome
   ============================================ ===========================================================
   strobe during core reset, including the two  ignored
   cycles of the reset synchronizer
   strobe in the first cycle after core reset   zero period queued, ``SYM_MISSES`` + 1, no symbol starts
   strobe before the mapper's last word of the  no symbol starts (the flag is set the cycle after the
   next symbol, or in the same cycle            last word is written)
   strobe while the engine is still busy        no symbol starts, and the running symbol, finishing late,
                                                is discarded
   strobe while a period is draining            that period may go on until the cut-off (specification,
                                                output periods), then the rest of it is dropped, except
                                                a sample already offered
   strobe while a period waits behind the one   the waiting period is dropped whole, ``IQ_DROPS`` +
   draining, or before it has started after a   1,080
   cut-off
   ============================================ ===========================================================

Up-converter link
~~~~~~~~~~~~~~~~~

Each queued period is 1,080 transfers, or fewer when a cut-off ends it.
When nothing is queued ``iq_valid`` is low. Two periods may follow each other
with or without idle cycles between them, so the up-converter counts samples
and does not rely on a gap. With ``iq_ready`` held high a period leaves at
one sample a cycle after a start-up: from an idle output stage ``iq_valid``
rises at the 11th rising edge after the edge that samples the strobe, so the
first transfer can come at the 12th, and a queued period's first transfer
can come at most 16 cycles after the end or cut-off of the period before.

Registers
---------

The slave decodes ``ahb_haddr[11:0]`` and answers OKAY with no wait state
for every legal access except a write to ``ITERATIONS``, which takes one wait
state. That write is range-checked on its data, and ``ahb_hwdata`` arrives
too late in the cycle to decide ``ahb_hresp`` within the same one. Only 32-bit accesses (``ahb_hsize`` = 2) at word-aligned
addresses are legal. A write updates the register at the end of its data
phase, and a read returns the register value during its data phase, so a
read right after a write to the same register sees the new value.

.. table:: Register map

   ====== ================= ==== ========== ========================================================
   offset name              type reset      fields
   ====== ================= ==== ========== ========================================================
   0x000  ``ID``            RO   0x504F4632 block identity, release 1.1 (release 1.0: 0x504F4631)
   0x004  ``THRESHOLD``     RW   0x00000C00 [15:0] clip threshold T in sample units
   0x008  ``ITERATIONS``    RW   0x00000008 [5:0] clip iterations a symbol, 0 to 32
   0x00C  ``LEVELS``        RW   0x00000000 [7:0] bit p is 1 for 64-QAM in partition p
   0x010  ``STATUS``        RO   0x00000000 [0] CFG_PENDING, [1] CFG_VALID
   0x020  ``ENC_DROPS``     RO   0x00000000 [15:0] beats dropped
   0x024  ``ENC_PADS``      RO   0x00000000 [15:0] frames padded
   0x028  ``SYM_MISSES``    RO   0x00000000 [15:0] zero periods queued
   0x02C  ``IQ_DROPS``      RO   0x00000000 [15:0] samples dropped at the cut-off
   0x030  ``SYMBOL_CYCLES`` RO   0x00000000 [19:0] core cycles of the last finished symbol
   0x034  ``PEAK``          RO   0x00000000 [15:0] largest max(\|I\|, \|Q\|) of the last ended period
   ====== ================= ==== ========== ========================================================

Unused bits read as 0 and ignore writes. CFG_PENDING is 1 from a register
write until the core has acknowledged the snapshot that carries it.
CFG_VALID is the core's configuration-valid flag. SYMBOL_CYCLES counts the
core cycles from the strobe that started the last finished symbol to the
last write of its final pass, so that software can match the iteration count to the symbol
period; a core reset clears it. The counters and CFG_VALID
come from the core and may lag it by up to about 12 fabric cycles. During a
core reset they keep their values from before it, and read the core's values
again from the first status capture after it.

PEAK holds the largest magnitude max(\|I\|, \|Q\|) of the samples
transferred on the up-converter link in the last output period that has
ended, cyclic prefix and taper included, as the specification defines it
(0x8000 for a component of -32,768, 0 for a zero period). The core takes the
value one core cycle after the rising edge that transfers the period's last
sample, or after the cut-off for a cut period whose sent samples have all
left. The fabric
register follows through the status crossing, with the same lag as the
counters. Release 1.0 decodes 0x034 as unmapped and answers ERROR.

.. table:: PEAK cases

   ============================================== ===========================================================
   case                                           outcome
   ============================================== ===========================================================
   read in the data phase of the fabric cycle in  the old value; the new one is there from the next cycle.
   which a status capture loads a new value       The 16 bits always come from one period.
   two periods end between two status captures    the later one is read; the earlier one is never seen
   ``core_rst_n`` falls in the cycle that         the period's value never reaches the fabric, and the
   transfers a period's last sample or in one of  core's value is 0; the fabric reads the value from
   the two core cycles after it                   before the reset until the first status capture after
                                                  it, then 0
   period ends while the fabric is in reset       the fabric reads 0 until the first status capture after
                                                  the reset. That capture still carries the value from
                                                  before the period ended, because the core does not
                                                  reload the status holding registers while the fabric
                                                  is in reset, and the capture after it brings the
                                                  period's value
   cut-off while the last sample of the period    the cut period ends with that sample, and PEAK is 0
   before is still waiting
   queued period dropped whole                    no change
   read in the first fabric cycle after a core    the transfer completes with no wait state and returns the
   reset ends                                     value from before the reset, since the core reloads the
                                                  status holding registers only 15 core cycles after the
                                                  reset ends; 0 appears from the capture after that reload,
                                                  at least two fabric cycles later. ``ID`` reads 0x504F4632
   read in the first fabric cycle after a fabric  ``ahb_hreadyout`` is low until the synchronized reset
   reset ends                                     ends, then the read returns 0 for PEAK (no status capture
                                                  has run yet) and 0x504F4632 for ``ID``
   ============================================== ===========================================================

Error responses
~~~~~~~~~~~~~~~

The slave answers ERROR, with the usual two cycles (``ahb_hreadyout`` low
then high, ``ahb_hresp`` high in both), and changes nothing when

* the address is not in the map,
* ``ahb_hsize`` is not 2 or ``ahb_haddr[1:0]`` is not 0,
* a read-only register is written, or
* ``ITERATIONS`` is written with a value above 32 (the whole 32-bit word is
  compared, so 0x40 is refused and not taken as 0).

IDLE and BUSY transfers get a zero-wait OKAY. An address phase is taken only
when ``ahb_hsel``, ``ahb_htrans[1]`` and ``ahb_hready`` are all high, and a
wait state from another slave (``ahb_hready`` low) holds it off. Outside a
read data phase ``ahb_hrdata`` is 0.

Resets
~~~~~~

.. table:: AHB cases around a fabric reset

   ============================================== ===========================================================
   case                                           outcome
   ============================================== ===========================================================
   transfer during ``fabric_rst_n`` low           not taken (the master is in reset too)
   transfer in the first cycle after              captured; ``ahb_hreadyout`` stays low until the
   ``fabric_rst_n`` rises                         synchronized reset ends, then the transfer completes.
                                                  This holds for a release on ``fabric_clk`` with the bus
                                                  idle across it, as the integration notes require
   write that meets a capture of the snapshot     the core takes either the whole old or the whole new
                                                  snapshot, and the other follows
   fabric reset during a snapshot transfer        the core takes either the whole snapshot in flight or
                                                  none, and keeps its last one
   ============================================== ===========================================================

``ahb_hreadyout`` is high when the slave is idle outside reset. It is low
from ``fabric_rst_n`` falling until two fabric cycles after it rises.

Test signals
------------

``scan_en`` forces every clock gate open. It also opens the gates that act
as load enables (the mapper's write word, the output register and its skid),
so the links keep their rules only with ``scan_en`` at 0. ``test_mode``
routes the raw reset pins around the reset synchronizers.
