Pechora-OFDM verification
=========================

We verify ``pechora_ofdm`` at its top level with one self-checking testbench,
``tb/pechora_tb.sv``, that drives the block as the chip does and compares every
output sample with the reference model. The bench and the model were written
from the specification (Pechora-OFDM specification) and the interface document
(Pechora-OFDM interface) only, without reading the RTL, so that a misreading of
the documents in the RTL shows up as a mismatch rather than being copied.

Reference model
---------------

``model/pechora_model.py`` computes, in integer arithmetic, everything the
block does to the data. It builds the twiddle, reciprocal square root and taper
tables itself from their formulas, applies the frame rules to a stream of
encoder beats, maps a symbol into the bit-reversed N region, runs the IFFT, the
clip and projection iterations and the final pass, and forms the 1,080 samples
of an output period. Unit tests of the RTL blocks can call the same functions.

.. table:: Model functions

   ================================== ==============================================================
   function                           result
   ================================== ==============================================================
   ``twiddle(t)``                     C(t) and S(t) for t = 0 to 511, from the quarter-wave ROM
   ``rsqrt_table()``                  RS[idx] for idx = 16 to 63
   ``ramp_table()``                   the 56 taper weights
   ``fft_dif(re, im)``                forward transform, natural order in, bit-reversed out
   ``ifft_dit(re, im, project=...)``  inverse transform, bit-reversed in, natural out, with the
                                      reserved-tone projection at stage 1 when asked
   ``clip_pass(...)``                 new W and P of a clip pass
   ``final_pass(...)``                the final-pass result y
   ``run_symbol(d, T, I)``            y of one symbol from its 512 D-region words
   ``map_symbol(frame, s)``           the 512 words the mapper writes for symbol s
   ``Interleaver``                    frames, drops and pads from the accepted beats
   ``output_period(y)``               the 1,080 ``iq_data`` words of a period
   ``bank_location(r, w)``            bank and local address of a region word
   ================================== ==============================================================

Before it writes any vectors, ``model/gen_cases.py`` compares the transforms
with a floating-point FFT, checks that the projection returns a reserved-tone
signal unchanged and checks the clip residue against its definition. The
tables agree with the RTL's generated ``pechora_tables`` package.

Testbench
---------

The bench has one driver or monitor for each interface.

* The encoder driver sends the beats of ``tests/cases/NAME.beats.hex`` with
  random gaps on ``enc_valid``, or with long idle gaps before single beats.
* The strobe is one cycle wide. The bench decides before each strobe what it
  queues (a zero period or a given symbol) and keeps its own copy of
  ``SYM_MISSES``, ``ENC_DROPS``, ``ENC_PADS`` and ``IQ_DROPS``.
* The up-converter side holds ``iq_ready`` high, drives it at random, or paces
  it so that exactly 1,080 ready cycles fall in a chosen span.
* The AHB-Lite master pipelines its transfers. ``ahb_hready`` is driven as an
  interconnect drives it, from the slave that owns the data phase, and a second
  slave on the same bus inserts wait states.

Every transferred sample is compared with the expected period. A period that
a cut-off shortens is checked once ``IQ_DROPS`` tells how many of its samples
left, and the bench then checks that the cut fell within 40 cycles of the
cut-off that the specification gives. Besides the data, the bench checks the link rules (``iq_valid`` held
with ``iq_data`` unchanged until the transfer, one sample a cycle with
``iq_ready`` high, ``iq_valid`` low between periods, ``enc_ready`` independent
of the encoder inputs, both low during core reset), the AHB responses (zero-wait
OKAY, the two-cycle ERROR, ``ahb_hrdata`` zero outside read data phases,
``ahb_hreadyout`` low during fabric reset) and the counters through AHB reads.
A count must also not show in a read sooner than the status handshake can carry
it. The request passes two synchronizer flip-flops before the fabric captures,
so a read sees a beat's drop only when at least three fabric edges lie between
the beat and the read. The bench checks this while stray beats stream in.
A fabric reset clears the status copies and that synchronizer, so the first
three data phases after the synchronized reset ends still read ``STATUS`` and
the counters at their reset values.
A mismatch prints the period, the symbol, the sample and both values, and a
run stops after six mismatching periods or ten errors.

The bench times its strobes from ``SYMBOL_CYCLES``. After the first symbol of a
run it reads the register and decides between one butterfly
(6,243 + 11,453 I cycles) and two (3,171 + 5,821 I cycles). Later strobes
come that long after the last one plus 2,500 cycles for the mapper, which
lie above the mapper's bound in the specification. A slower mapper turns an
expected symbol into a zero period and fails the run.

Runs
----

Each run is one ``+test=NAME`` entry of the bench in ``design.json``. Review
rows refer to the design review (Pechora-OFDM design review).

.. table:: Runs

   ============== ============================================================ ============ ==============================
   run            what it covers                                               review       interface cases
   ============== ============================================================ ============ ==============================
   workload       levels 0xA5, 32 iterations, two symbols compared while the   R15          strobe, up-converter link
                  next frame streams in. Prints ``FIGURE symbol_cycles`` and
                  gives the activity for power.
   qam16          all 16-QAM, five symbols at T = 0, 700, 1,800, 2,600 and     R1           registers
                  65,535 with 0 to 3 iterations, a count of 0 after 3
   qam64          all 64-QAM, five symbols at T = 3, 900, 1,300, 1,600 and     R1           registers
                  2,200, a count of 0 after 2
   iterations     levels 0x5A, counts of 3, 0, 0, 1 and 0, so that two         R1
                  symbols in a row leave a stale partner region behind
   levels         levels written before ``enc_first`` and polled through       R2, R12      levels written between frames
                  ``CFG_PENDING``, new levels while the frame fills, all 32
                  symbols of that frame and two of the next compared
   frames         three stray beats, a frame one beat short, a frame with a    R5, R11      beat without ``enc_first``,
                  surplus beat and one more after its end, layers of 756 and                full block, ``enc_first``
                  924 beats sent alternately, all 66 symbols compared, then                 while a block is short
                  stray beats until ``ENC_DROPS`` stops at 65,535, polled
                  every fabric cycle for the first 800 cycles
   idle           beats and strobes after long idle spells, a strobe while the R6           strobe while the engine is busy
                  engine is busy and the late symbol discarded
   reset_core     core reset while a period drains, a symbol runs and a frame  R3, R4, R6,  strobe during and in the first
                  fills, strobes during it, a strobe and a beat in the first   R11          cycle after core reset, beat
                  cycle after it, the rest of the frame dropped, registers and              without ``enc_first``, strobe
                  counters checked. A second reset with the registers at                    before the last word
                  64-QAM levels and the next frame's ``enc_first`` beat
                  waiting from the first cycle, zero periods while it fills
   reset_fabric   fabric reset during register traffic, a read in the first    R13, R14     AHB cases around a fabric
                  cycle after it with ``STATUS`` and ``SYM_MISSES`` read at                 reset
                  their reset values right behind it, the core kept on its
                  last snapshot, a fabric reset right behind two writes with
                  either snapshot accepted
   backpressure   random ``enc_valid`` gaps and ``iq_ready``, a paced period   R10          strobe while a period is
                  still draining at the next strobe, a cut-off after 2,048                  draining
                  cycles with a sample held across it, a waiting period
                  dropped whole, a burst of 64 strobes that stops
                  ``IQ_DROPS`` at 65,535
   ahb            reset values, unused bits, a read right after a write,                    registers, error responses
                  every ERROR case, IDLE and BUSY, wait states from another
                  slave
   ============== ============================================================ ============ ==============================

Mutant survivors
----------------

The sign-off mutant check draws its mutants from the RTL text, and we answer a
survivor with a better test wherever the ports can show it. Its bench runs
start with every variable at 0, and again with every variable at 1, and it
simulates the RTL as Yosys reads it, so the RTL's ``unique case`` checks take
no part. The survivors below change nothing at the ports in a zero-delay RTL
simulation from either start, so no test can catch them and we leave them
standing.

With the default seed the current sample catches 15 of 20 mutants in control
logic, and the tool sets two more aside by its own rule, without proof. Over
all modules it catches 28 of 30 when its proof for the ``drain_state`` mutant
finishes and 27 of 30 when it does not. We saw both on the same RTL, so that
row stays in the table with the seven other survivors.

.. table:: Survivors that the ports cannot show

   ================================== ==========================================================
   mutant                             why no port shows it
   ================================== ==========================================================
   ``write_pending`` stuck at 1 in    The mapper then repeats its last word whenever writes are
   ``map_write`` (``mapper``)         allowed. Its word registers only load together with a new
                                      pending write, so the repeat carries data that N already
                                      holds, and N is rewritten in full before the flag rises.
   engine clock gate enable forced    The engine clock also ticks while it is idle. Every
   on (``transform_engine``)          pipeline has drained when ``symbol_active`` falls, and no
                                      idle tick changes a register that a later operation reads
                                      before loading it, so only the power changes.
   ``!rst_n`` inverted in the clock   The gate then stays shut in reset unless the mapper has
   gate enable (``mapper``)           work, and it is open in every cycle outside reset. The
                                      extra edges fall in the idle step without a wake, where
                                      every register holds, because no word is pending, the read
                                      pipeline has drained and ``map_done`` and
                                      ``frame_release`` are already low. Every core reset after
                                      power-up falls on ``rst_n`` and clears the registers that
                                      have a reset whatever the gate does. Those without reset
                                      miss their loads in reset, but each is loaded again before
                                      it is used. ``read_mask`` loads with its own read,
                                      ``read_mask1``, ``read_mask2`` and ``symbol_select`` load
                                      on every edge from the wake on, and the first read comes
                                      at least 513 cycles after the wake. At release the RTL's
                                      first edge is the release edge and the mutant's comes a
                                      cycle later, with the mapper idle and no frame ready in
                                      both. At power-up from all zeros ``step`` is 0, so the
                                      gate opens and the first edge resets the mapper. From all
                                      ones the mapper takes one edge from its start state before
                                      the synchronized reset falls at that same edge, which
                                      trips the RTL's ``unique case`` check and reaches no port.
                                      Only a start with the reset net low from time zero and
                                      ``step[IDLE]`` set keeps the start state through the
                                      reset, and the mapper then runs from it after release. Of
                                      12 random starts of the qam16 run, 3 did so and gave wrong
                                      samples at ``iq_data``, and 3 more tripped the check at
                                      the first edge only. In silicon the reset is
                                      level-sensitive, so only the power changes.
   ``drain_state[1]`` stuck at 0 in   The compare then differs only for state code 3, which the
   ``fifo_push`` (``output_stage``)   drain sequence never takes. The tool proves this one
                                      equivalent when the proof finishes in its time (about 10 s
                                      in one of our runs) and otherwise lists it as a survivor.
   ``iteration_access`` without       An illegal ``ITERATIONS`` write also enters the wait-state
   ``!data_error``                    path, but the ERROR response already holds
   (``ahb_registers``)                ``ahb_hreadyout`` low in its first cycle, and the second
                                      cycle ends it as before. The range flag that it loads is
                                      reloaded before any later use.
   ``reads_left[1]`` stuck at 0       The count is loaded with 1 or 2 and is only compared with 1
   (``mapper``)                       in the fetch step. With bit 1 lost, a 64-QAM point counts
                                      0 then 1 instead of 2 then 1, so the fetch still takes two
                                      cycles and every read and word stays the same.
   ``state == SEQUENCER_RUN`` stuck   The end flag then also rises on the idle slots behind the
   at 1 for ``plan1_end``             last slot of an operation, while the sequencer drains or
   (``transform_engine``)             waits. Every use of the flag down the slot pipeline is
                                      qualified by the slot's own valid bit, which is low for
                                      those slots, so ``cmd_done`` is unchanged.
   ``valid_b`` without reset          The flag loads ``valid_a`` on every clock, and ``valid_a``
   (``output_stage``)                 is held low in reset, so ``valid_b`` is low from the first
                                      clock edge inside the reset. The reset synchronizer
                                      releases only on clock edges, so that edge always comes.
                                      Until then ``valid_c`` is held in reset, and the only effect
                                      is an extra tick of the datapath clock on registers that
                                      every valid sample loads again.
   ================================== ==========================================================

Coverage
--------

Sign-off's coverage check runs the top-level bench on the RTL with line and
branch coverage; CI runs it since the RTL freeze. On run F2 it passed against
the target of 90% of lines and branches, with no exclusion; the tool leaves
out 14 points in constant functions or in code that constants switch off,
and says so in its note.

Checks on the layout
--------------------

Beside sign-off, ``make signoff`` runs the project's own checks on the files
that the sign-off run exported (``scripts/checks.mk``): the approved cell
list on the routed database, a four-state Icarus run of the RTL and of the
final netlist (no control output unknown after reset), the grid's DC current
density from sign-off's current files, the SRAM clock lead with the clock
trees' insertion delay and skew at the slow and fast corners, a shift
through every scan chain of the final netlist, and the floorplan (starting
utilization, outline, pin sides, SRAM places and orientation). Each is seen
to fail on a bad input in ``tests/cases`` (``make own-checks-bad``, in CI),
and each fails when its input is missing.

Running the bench
-----------------

``make bench`` builds the bench with Verilator as the sign-off tool does
(``--timing``, ``--x-initial unique``, ``-O1``) and runs every entry of
``design.json``, printing the verdict and the wall time of each run. It takes
the SRAM model from the installed PDK and a functional model of the clock-gate
cell from ``tb/models/sg13g2_slgcp_1.sv``, since the tool supplies both itself. All runs
together take about 10 s on the RTL. Neither these runs nor the sign-off bench
runs pass ``+verilator+rand+reset``, so every variable starts at 0. A run of
``build/bench/obj/bench`` by hand with ``+verilator+rand+reset+1`` starts from
all ones, and with ``+verilator+rand+reset+2`` and ``+verilator+seed+N`` from a
random start. ``make vectors`` writes the vectors again after a change to the
model or to the stimulus.

Release 1.1
-----------

Release 1.1 adds the read-only ``PEAK`` register at 0x034 and changes ``ID``
to 0x504F4632. It is made as an ECO, so the model and bench changes are
patches in ``eco/`` (``model.patch`` and ``bench.patch``) that ``make
eco-source`` applies to the copy in ``build/eco/src`` together with the RTL
change. The committed bench and vectors above stay those of release 1.0.
``make eco-vectors`` then runs the patched generator in the copy and writes
the 1.1 vectors into ``build/eco/src/tests/cases``, which the patched bench
reads (the runs start from the project root). Every run of the 1.1 bench
needs that step first, sign-off of ``signoff/pechora_ofdm_1_1.toml``
included, because a fresh copy holds no ``NAME.peaks.hex``.

The model gives each output period its ``PEAK``: the largest max(\|I\|,
\|Q\|) over the period's samples, as a 16-bit unsigned number, so a component
of -32,768 gives 0x8000, and 0 for a zero period. The generator checks this
on a few hand-made words before it writes ``NAME.peaks.hex``, one value per
record of ``NAME.periods.hex``. A period that a cut-off shortens has no fixed
value, since how many of its samples leave depends on the bench's
``iq_ready``. For such a period the bench takes the largest magnitude of the
model's samples that actually left.

The bench keeps the end time and expected ``PEAK`` of every period that ends.
A read is compared with the value of the last period that ended at least 16
fabric cycles before it. A period that ended between 3 edges and 16 cycles
before the read may show too. The specification gives the lag as about 12
fabric cycles, and we allow 16. Within 16 cycles of a fabric reset 0 is also
accepted.

.. table:: PEAK reads

   ============== ==========================================================================
   run            reads
   ============== ==========================================================================
   workload       after the zero period and after each of the two symbols
   qam16, qam64,  before every strobe that queues a computed symbol, so after each symbol
   iterations     period, and once after the last symbol
   backpressure   after every symbol period, while a paced period drains, after the cut
                  period (its peak over the 306 samples it sent, 0x08AD, against 0x0B59 for
                  the whole symbol), after the burst of 64 strobes, and in three added
                  cases: a period cut while the last sample of the period before still
                  waits, once on ``iq_data`` and once in the skid, where ``PEAK`` must read
                  0, and a period cut with ``iq_ready`` high, which ends at the cut-off
                  (210 samples sent)
   reset_core     before, during and in the first cycle after each of the three core resets,
                  24 back-to-back reads after each, after the status crossing has run
                  (0), and after the periods that follow
   reset_fabric   before the second fabric reset, in the first cycle after it (0), 24
                  back-to-back reads after it (0, the value from before the period, then the
                  period's value), and at the end
   ahb            reset value, ERROR for a write, a halfword read and a misaligned read of
                  ``PEAK``, and for 0x038, which stays unmapped
   levels, frames once at the end of the compared periods
   idle
   ============== ==========================================================================

Every run that reads ``PEAK`` also fails if none of its reads saw a value
other than 0.

The resets follow the ``PEAK`` cases of the interface document. In
``reset_core`` we read ``PEAK`` during each core reset and expect the value
from before it. The first cycle after a core reset is taken as the fabric
cycle whose address phase is sampled at the first fabric edge after the third
core edge that follows the rise of ``core_rst_n``. The bench reads ``PEAK``
and ``ID`` back to back there, ``PEAK`` first after the first reset and
``ID`` first after the second. Both must complete without a wait state, and
``PEAK`` must read the value from before the reset. The bench checks that
this value is not 0, so that the read can tell it from the reset value. Then
24 back-to-back reads of ``PEAK`` follow, about 480 ns. The bench takes the
core's cleared value as entering the status crossing 15 core cycles after
``core_rst_n`` rises, which is the earliest reload that the specification
allows. So each read must show the old value until three fabric edges after
that point and 0 from 16 fabric cycles after it, and the value may change
only once. In our runs 0 first shows in the fifth or sixth read. In
``reset_fabric`` the second fabric reset is timed from the draining period,
so that the period ends while the fabric is in reset. A ``PEAK`` read and
an ``ID`` read are captured in the first cycle after ``fabric_rst_n`` rises.
``PEAK`` must read 0 after the wait states. The core does not reload the
status holding registers while the fabric is in reset, so the first status
capture after it brings the value from before the period ended and the second
one brings the period's value. The bench cannot see the capture edges at the
ports, so 24 reads of ``PEAK`` follow back to back, and they must show 0, the
value from before, and then the period's value, in that order and each change
once. The period must end at least 8 core cycles after ``fabric_rst_n`` falls,
well after the core can have seen the acknowledge fall, and the two values
must differ from each other and from 0. In our run the period ends 236 ns into
the reset, the value from before (0x0B22) shows from the second of the 24
reads and the period's value (0x0BF5) from the eighth. The first fabric reset
still has ``THRESHOLD`` in its first cycle, as in release 1.0.

The third core reset of ``reset_core`` falls one and a half core cycles after
the edge that transfers the last sample of the last period, at the falling
edge of ``core_clk`` before the second rising edge. That is inside the window
of the interface row, so the period's value (0x0B0A) must never reach the
fabric. Reads during the reset, in the first cycle after it and in the 24 reads
that follow must show the value of the period before (0x0AA4) and then 0, and
none may show the lost value. The other two cycles of the window are not
tried.

We ran ``reset_core`` on two faulty copies of the patched RTL. In one the
fabric copy of ``PEAK`` is cleared when the core reset ends, as R22 of the
design review describes. It failed at the read in the first cycle after
each core reset and in the first reads that follow. The bench as it stood
before this check passed it. In the other the core reloads the status
holding registers at once, without its 15-cycle wait. It failed in the first
reads after each reset.

We also ran ``reset_fabric`` on a copy in which the core reloads the status
holding registers in every cycle while its request is unanswered, so that a
period ending during a fabric reset is in the first capture after it. It
failed with ``PEAK never read 0x0b22 after the second fabric reset``, since
the reads went from 0 straight to the period's value. The bench as it stood
before the back-to-back reads passed it. A copy in which a core reset does not
clear the core's ``PEAK`` fails ``reset_core`` already at the first core reset,
so it does not single out the third one. We have no faulty copy that differs
only inside the window.

Two points of the specification were read as follows. A period whose last
samples wait in the output register or the skid has been read out, so a
strobe that comes then starts no cut-off of it, and its last sample is never
dropped. The RTL agrees. No input drives a sample to -32,768 at the ports, so
the 0x8000 case is checked in the model only.

Mutants on release 1.1
~~~~~~~~~~~~~~~~~~~~~~

Sign-off's mutant and coverage checks were run on the patched copy with
``signoff run signoff/pechora_ofdm_1_1.toml --only mutants,coverage -j 4``
on the present RTL, with \|I\| and \|Q\| registered apart. Both passed.
Lines reached 99.3% and branches 98.1%. With the default seed the draw has
two mutants in the new logic, the cut-off mark, which ``backpressure``
catches, and the compare of \|Q\| with \|I\|, which ``iterations``
catches. To draw more of the new logic we also ran seeds 2 and 3
(``--seed N``). Seed 2 was run again on the
present RTL, with \|I\| and \|Q\| registered apart, and with the exact
checks after a core reset. It draws four mutants in the new logic, and the
bench catches two (``empty_end`` and ``previous_waiting`` in
``backpressure``). The other two survive for the reasons in the table
below. Its two mutants on the status reload after a core reset
(``settled`` and ``status_load``) are caught by the ``PEAK`` reads of
``reset_core``. Seed 3 was run on the first, single-stage RTL, before the
skid and ``iq_ready``-high cases were added, and draws nothing in the new
logic.

.. table:: Mutants on release 1.1

   ======= ============= =============== ================= =====================================
   seed    RTL           all modules     control logic     in the new logic
   ======= ============= =============== ================= =====================================
   default two registers 27 of 30 (90%)  15 of 20 (75%)    2 drawn, 2 caught
   2       two registers 27 of 30 (90%)  18 of 20 (90%)    4 drawn, 2 caught
   3       single stage  25 of 30 (83%)  17 of 20 (85%)    none drawn
   ======= ============= =============== ================= =====================================

The survivors of the default seed are those of release 1.0 in the table of
survivors above. Seed 2 also leaves the never-reset ``frame_release`` of
the mapper, ``stage1`` of the core reset synchronizer stuck at 1 and
``plan_half`` stuck at 1 in ``plan_complete`` of the transform engine,
which lie outside the new logic and were not chased. Seed 3 falls under the
bar of 85% with survivors in the interleaver, mapper, configuration
crossing, reset synchronizer and transform engine, all outside the new
logic.

.. table:: Survivors in the new logic that the ports cannot show

   =================================== =======================================================
   mutant                              why no port shows it
   =================================== =======================================================
   ``skid_previous_period`` stuck at 0 The cut-off then marks the sample on ``iq_data`` as the
   in ``previous_in_skid``             cut period's last, and ``PEAK`` ends up with the
   (``output_stage``)                  magnitude of the sample in the skid instead of 0. That
                                       sample is always sample 1,079 of a period,
                                       taper(y[1023], 6), which is 0 unless \|y[1023]\| is at
                                       least 2,731. It is 0 in all 32 symbols of the
                                       backpressure frame.
   ``magnitude_i[14]`` stuck at 0 in   Bit 14 is set only for \|I\| of 16,384 or more. The
   ``sample_i_magnitude``              largest \|I\| or \|Q\| that we found in the model is
   (``output_stage``)                  15,158, for a frame whose data subcarriers all carry
                                       the same 64-QAM point, at an iteration count of 0, so
                                       that they add in phase.
   =================================== =======================================================

One case of the new logic stays unreached: a cut-off in the very cycle that
transfers the last sample of the period before. The bench cannot place a
transfer on that cycle from the ports. Since the two-stage change this case
is a term of ``sample_zero`` rather than a branch, so the coverage figure no
longer shows it.
