Pechora-OFDM design review
==========================

The plan was reviewed against the requirements before design work started,
by reviewers who had no part in it and worked concrete cases through it. A
second reading of the plan, again by working cases, added R10 to R14. Rows
R15 to R19 are faults that the project found in its own work. Rows R20 to
R23 come from a review of the release 1.1 change (the PEAK register and its
ECO on the routed 1.0 database) by a reviewer who had no part in it and was
given the requirements and the change plan, R24 from the first layout
of that change, and R25 and R26 from a review of the fix for R24 by a
reviewer with no part in it. Each row names
the failing case, its severity, the fix, and the test or run that covers it.
The bench runs are named as ``+test=NAME`` (see the verification plan,
Pechora-OFDM verification).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With an iteration count of 0 no clip pass writes P, so the final pass
       subtracts whatever P holds: the last correction of the previous
       symbol, or random contents after power-up.
     - high
     - The first pass of a symbol that reads P takes r as 0; with a count
       of 0 that is the final pass.
     - ``+test=iterations``: a symbol with count 0 after symbols with
       iterations, compared with the model. Gate simulation from random SRAM
       contents (sign-off gatesim, not yet run).
   * - R2
     - One level snapshot served both the writer and the reader of the
       interleaver, a frame apart. A level written while F1 fills makes the
       mapper read F1 with the wrong block size and announce the wrong
       levels.
     - high
     - Each half latches its own levels, at the acceptance of the frame's
       ``enc_first`` beat; the mapper and the reference subcarriers use the
       read half's copy.
     - ``+test=levels``: levels changed while a frame fills, every symbol of
       both frames compared.
   * - R3
     - A strobe before the first frame is mapped, or during the mapper's
       writes, transmitted an unwritten or half-written region.
     - high
     - A next-symbol-complete flag, set after the mapper's last word and
       cleared by the symbol start and core reset. A strobe without it, or
       without a valid configuration, or with the engine busy, starts
       nothing and queues a zero period, counted in ``SYM_MISSES``.
     - ``+test=reset_core``: strobes in the first cycle after reset and
       before the first frame is complete. Gate simulation from random SRAM
       contents (sign-off gatesim, not yet run).
   * - R4
     - After a core reset ``enc_ready`` rose about 10 cycles before the
       fresh snapshot arrived, so the frame opened with the reset levels and
       a strobe used a stale threshold and count.
     - high
     - A configuration-valid flag that core reset clears and the first
       snapshot sets; ``enc_ready`` stays low and strobes queue zero periods
       until it is set.
     - ``+test=reset_core``: an encoder beat and a strobe in the first cycle
       after a core reset in mid-traffic.
   * - R5
     - The encoder link had no frame alignment: one lost beat shifted every
       later frame until both sides were reset.
     - medium
     - ``enc_first`` marks each frame; a beat for a full block is dropped
       and counted, and an ``enc_first`` that finds a short block pads it,
       counts it and starts the next frame.
     - ``+test=frames``: a missing beat, a surplus beat and mixed block
       sizes, with the following frame compared.
   * - R6
     - Once idle, gated units missed a one-cycle strobe or completed an
       encoder handshake without storing the beat.
     - medium
     - The registers that capture port events run on the free-running
       clocks.
     - ``+test=idle``: strobes and single encoder beats while every unit is
       idle, after long quiet spells. Gate simulation with the clock gates
       (sign-off gatesim, not yet run).
   * - R7
     - The central channel was too small for the logic it holds and the
       outer channels nearly empty.
     - medium
     - Outer channels are a halo plus a few rows; the central channel takes
       the rest, sized from the trial synthesis at no more than 55% local
       density.
     - The floorplan check in CI and the congestion map of the placed run.
   * - R8
     - The peak unit was estimated at half its size, so the outline was
       too small.
     - medium
     - Estimates corrected; the outline follows the trial synthesis, which
       sets ``BUTTERFLIES``.
     - The trial synthesis record in ``runs/``.
   * - R9
     - With the SRAMs clocked 0.31 ns ahead at slow and 0.14 ns at fast,
       SRAM input hold needed thousands of buffers.
     - medium
     - A lead of 0.6 to 1.0 ns at slow and at least 0.25 ns at fast; whole
       word writes with bit masks tied high on the PAPR banks and output
       buffers.
     - The SRAM clock-lead report after the clock tree and the hold slack
       of the first routed run (not yet run).
   * - R10
     - A period still draining at the next strobe (``iq_ready`` paced at
       the air rate, one pulse lost to start-up) either lost its last
       sample or mixed two buffers.
     - high
     - A period may drain for 2,050 cycles past the first later strobe,
       before the earliest final pass; at the cut-off the samples not yet offered are
       dropped and counted, never the one on the link.
     - ``+test=backpressure``: paced ``iq_ready`` so that a period drains
       across a strobe; all 1,080 samples in order.
   * - R11
     - After a core reset alone the encoder's remaining beats of the
       dropped frame were stored from the start of the empty blocks and
       sent as a frame. A surplus beat after both blocks filled did the
       same in the next half.
     - high
     - After a core reset and whenever a half opens, beats are accepted,
       dropped and counted until one arrives with ``enc_first``.
     - ``+test=reset_core`` and ``+test=frames``.
   * - R12
     - The levels were latched when a half opened, before software had
       written the levels of the frame that would fill it.
     - high
     - The levels are latched at the acceptance of the frame's
       ``enc_first`` beat; ``STATUS.CFG_PENDING`` shows when a write has
       reached the core.
     - ``+test=levels``: levels written before ``enc_first``, with
       CFG_PENDING polled.
   * - R13
     - An AHB transfer in the first cycle after ``fabric_rst_n`` rose was
       acknowledged but lost, because the address-phase registers were
       still held by the synchronized reset.
     - medium
     - The address-phase capture registers are reset by ``fabric_rst_n``
       directly; ``ahb_hreadyout`` stays low until the synchronized reset
       ends, then the transfer completes. The pin is the AHB bus reset,
       released synchronously to ``fabric_clk`` with the bus idle, and its
       release at these registers is timed as recovery and removal.
     - ``+test=reset_fabric``, with ``ahb_hready`` driven as an
       interconnect would; sign-off's recovery and removal checks (run
       F16).
   * - R14
     - A fabric reset during a snapshot transfer returned the registers to
       their defaults under a capture in flight, so the core took defaults
       or a mixture.
     - medium
     - The snapshot leaves from holding registers without reset, loaded
       only when both handshake sides are idle.
     - ``+test=reset_fabric``.
   * - R15
     - The symbol time is not visible at any port, so neither software nor
       the testbench can tell how close a symbol comes to the period.
     - low
     - ``SYMBOL_CYCLES`` reports the cycles of the last finished symbol.
     - ``+test=workload`` prints it as ``FIGURE symbol_cycles``.
   * - R16
     - Registers written while the core was held in reset reached the core
       only in a second snapshot. The first snapshot after the reset carried
       the values from before the write, set the configuration valid, and
       the first frame opened with the old levels (504 dropped beats in the
       bench).
     - high
     - The core refuses a snapshot, and stays not valid, while the fabric
       still holds a write that it could not load; the fabric keeps sending
       snapshots for as long as the core asks.
     - ``+test=reset_core``: levels written during the core reset, with the
       following frame compared.
   * - R17
     - A strobe in the two cycles in which the reset synchronizer still
       holds the core was lost, while the interface promised a zero period
       for a strobe in the first cycle after the reset.
     - low
     - The interface now defines the end of a core reset as the release of
       the synchronizer, two rising edges after ``core_rst_n`` rises.
     - ``+test=reset_core``: a strobe in the first cycle after the release.
   * - R18
     - An ERROR response to an ``ITERATIONS`` write above 32 depends on
       ``ahb_hwdata``, which arrives 10 ns into the 20 ns cycle, so it
       cannot be decided in the same cycle within the output budget.
     - low
     - ``ITERATIONS`` writes take one wait state, stated in the interface.
     - ``+test=ahb`` and the AHB unit bench.
   * - R19
     - After the first full pass one write data register fed the same data
       bit of both interleaver halves, four A_DIN pins on each SRAM spread
       over 600 um of its edge, and the four lane registers of the bit mask
       fed 16 A_BM pins on each. The output buffers shared one write data
       register between SRAMs at opposite ends of the block. Sign-off's
       slew report at the slow corner of run F4 read
       ``u_interleaver.u_ram1.u_macro/A_DIN[53]`` at 1.753 ns against a
       limit of 0.595 ns.
     - high
     - Each SRAM gets its own write data register for every lane, and each
       lane's mask four copies of four bits, all marked keep. The flow
       places every SRAM's port cells at its pin edge.
     - Sign-off's electrical class at every corner and mode, and
       ``+test=workload`` on the RTL.
   * - R20
     - The ``[frozen]`` table of release 1.1 kept only ports, pins, pin
       order and outline. A new flip-flop hung on a wrong clock net, or a
       clock buffer resized by a later repair round, would still pass, since
       nothing held the clock tree to that of release 1.0.
     - medium
     - ``clock_tree`` joins the kept items, with the new registers listed
       as the only exceptions.
     - Sign-off's frozen check of release 1.1.
   * - R21
     - The ECO stitches each group of new flip-flops in front of one old
       flip-flop, so the 35 output stage flip-flops take one core chain from
       334 to 369, and shift time grows by about 10%. The chain lengths in
       the integration notes were then out of date.
     - low
     - No chain end moves, and every chain stays within the 400 of the
       plan. With the two-stage RTL the output stage has 69 new flip-flops,
       so the ECO splits a group of more than 36 by location over two
       chains. In run G7 chain 4 went from 334 to 369, chain 6 from 334 to
       368, chain 7 from 333 to 349 and chain 15 from 169 to 185, as the
       ECO traced them. The integration notes give the chain lengths of
       release 1.1 as the scan shift check reports them.
     - The ECO's trace of the chains (run G7); the project's scan shift
       check on the release 1.1 netlist, not yet run.
   * - R22
     - The interface allowed a read in the first fabric cycle after a core
       reset ends to return 0 for ``PEAK``. That cannot happen: the core
       waits 15 core cycles (130 ns) before it reloads the status holding
       registers, and the capture takes at least two fabric cycles more,
       while the first fabric cycle comes within 20 ns. A bench written from
       the row would pass a netlist that clears the fabric copy on a core
       reset.
     - low
     - The interface gives only the value from before the reset for that
       read, and says when 0 appears.
     - ``+test=reset_core`` reads ``PEAK`` in the first fabric cycle after
       each core reset ends and expects the value from before the reset
       (not 0), then reads it back to back until 0 appears in the window
       the interface gives. An RTL copy that clears the fabric copy when
       the core reset ends fails it (Pechora-OFDM verification, release
       1.1).
   * - R23
     - The change plan said that ``iq_ready`` reaches the enables of 35 new
       registers. It reaches 34 (not ``skid_last``), through up to eight
       gate levels to ``period_peak`` and six to ``peak_running``, and the
       plan did not work out that path. On run F15 ``iq_ready`` arrives at
       6.91 ns after its port buffer at the slow corner (the input delay is
       taken from a clock pin with 2.90 ns of latency) and the registers'
       data is required at about 10.7 ns.
     - low
     - The plan works out the path. About 3.8 ns remain for the cone, the
       wire from the east edge and setup.
     - Sign-off's setup check of release 1.1 in the ``func`` mode at the
       slow corner.
   * - R24
     - Found by run G3, not by the review: the change takes the magnitude
       of the sample on ``iq_data``, compares \|I\| with \|Q\| and the
       result with the running maximum in the cycle after the output
       register loads, 34 gates deep in the copied netlist. It meets with
       ideal wires, but placed and routed as an ECO it read -12.733 ns.
     - high
     - The accounting runs in two stages. The first registers \|I\| and
       \|Q\| of the sample transferred in a cycle (0 when none is), and
       whether the cycle ends the period and with a peak of 0. The second
       compares the two with each other and with the running maximum in
       parallel and loads ``period_peak`` one core cycle later. The
       negation and the compares are then in different cycles. A first
       version registered max(\|I\|, \|Q\|), which left the negation and
       the compare of the two in one cycle (22 gates and 9 buffers in its
       netlist), and was changed after the review of the fix. A magnitude
       register loaded with the output register was rejected, because its
       cone would start at the FIFO read multiplexer. PEAK reads the same
       values, one core cycle later (specification, output peak; interface,
       PEAK cases). The ECO also repairs the new logic on placement
       parasitics before routing (change plan, ECO on the routed
       database).
     - ``+test=backpressure``, ``+test=reset_core`` and the other PEAK runs
       of the 1.1 bench on the changed RTL; the setup check of the 1.1
       sign-off run.
   * - R25
     - The interface said that a period which ends while the fabric is in
       reset is read with the first status capture after the reset. The
       core does not reload the status holding registers while the fabric
       is in reset, since its status request stays unanswered, so that
       capture still carries the value from before the period ended. The
       fault was in the row from the first version of the change.
     - low
     - The row gives the value from before the period ended for the first
       capture after the reset, and the period's value for the next one.
     - ``+test=reset_fabric`` of the 1.1 bench, reads of PEAK after the
       first and the second capture after the reset.
   * - R26
     - With the second stage, a core reset in either of the two core cycles
       after a period's last transfer still keeps the period's value from
       the status holding registers, one cycle more than the first
       rewrite of the interface row said.
     - low
     - The interface row gives the cycle of the last transfer and the two
       core cycles after it.
     - ``+test=reset_core``, its third core reset, which falls 1.5 core
       cycles after the edge that transfers a period's last sample: every
       read shows the value of the period before and then 0, never the
       lost one. Only this one point of the window is tested.
