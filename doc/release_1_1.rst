Release 1.1: the PEAK register
==============================

Release 1.1 adds one read-only register, ``PEAK`` at 0x034, and changes
``ID`` to 0x504F4632. Everything the chip sees at the boundary stays as in
release 1.0: ports, pin shapes and order, outline, supplies, clocks, modes
and port budgets. The register is defined in the specification (Pechora-OFDM
specification, output peak) and the interface document (Pechora-OFDM
interface, registers). This document gives the change to the logic and the
way it is put into the routed 1.0 database.

Release 1.0 stays buildable exactly as it was released. The committed RTL,
model, bench and flow scripts are those of 1.0, and ``make`` still rebuilds
the 1.0 database from them. Every change of 1.1 is a patch in ``eco/`` that
``make eco-source`` applies to a copy in ``build/eco/src``, and the ECO works
on a copy of the 1.0 database that run F15 signed off.

Logic change
------------

.. table:: New and changed registers

   =============================== ==== ========== =============================================================
   register                        bits clock      function
   =============================== ==== ========== =============================================================
   ``u_output.sample_i_magnitude`` 16   core_clk   \|I\| of the sample transferred in the cycle before, or 0
   ``u_output.sample_q_magnitude`` 16   core_clk   \|Q\| of the sample transferred in the cycle before, or 0
   ``u_output.sample_end``         1    core_clk   the cycle before ended a period
   ``u_output.sample_zero``        1    core_clk   the period that ended sent nothing of its own
   ``u_output.peak_running``       16   core_clk   largest magnitude of the period so far
   ``u_output.period_peak``        16   core_clk   the core's PEAK value
   ``u_output.iq_last``            1    core_clk   the sample on ``iq_data`` ends its period
   ``u_output.skid_last``          1    core_clk   the sample in the skid ends its period (skid clock)
   ``u_output.empty_pending``      1    core_clk   a cut period that sent nothing ends with the next last sample
   ``u_config.status_hold``        16   core_clk   the peak in the status holding registers, bits 100:85
   ``u_config.status_peak``        16   fabric_clk the fabric copy that the bus reads
   ``u_registers.data_error``      1    fabric_clk changed: 0x034 is now mapped
   =============================== ==== ========== =============================================================

The 101 new flip-flops all have asynchronous resets except the status holding
bits and ``skid_last``, which, like the registers beside them, need none.
The magnitude is taken from ``iq_data`` itself, so the new logic reads the
output register and the link handshake and adds no load to the FIFO or the
SRAM read path. The accounting runs in two stages (design review R24). The
first registers \|I\| and \|Q\| of the transferred sample (0 when none
is), whether the cycle ends a period and whether that period's peak is
zero. The second compares the two with each other and with the running maximum
and loads ``period_peak`` one core cycle later, so the negation and the
compares are in different cycles. ``iq_ready`` reaches the 35 first-stage
registers and ``iq_last`` through the transfer and cut-off decode, and no
longer the compares. On run F15 at the
slow corner ``iq_ready`` arrives at 6.91 ns after its port buffer, because
its 3.9 ns input delay is taken from a clock pin with 2.90 ns of latency,
and the registers' data is required at about 10.7 ns. That leaves about
3.8 ns for the decode, the wire from the east edge and the setup. The peak
joins
the status snapshot at its top bits, so the existing holding bits keep
their names and positions, and it crosses under the same handshake as
``SYMBOL_CYCLES``. The read multiplexer of ``ahb_hrdata[15:0]`` gains the
PEAK word, and ``ahb_hrdata[31:16]`` are unchanged, since PEAK reads 0 there.

The patched RTL passes the same lint as 1.0, the 1.1 testbench (the bench
patch) and the mutant run of sign-off on the patched copy
(Pechora-OFDM verification, release 1.1).

ECO on the routed database
--------------------------

No tool computes a functional patch, so the ECO copies logic from a
synthesis of the patched RTL into the 1.0 database. The steps are scripts
run by ``make eco-layout``:

1. The patched RTL is synthesized with the flow's own synthesis settings and
   scripts (``make eco-synth``). Its netlist is the reference for
   sign-off's equivalence check of 1.1.
2. ``eco/cone_patch.py`` reads that netlist and the 1.0 routed netlist. For
   every new register, for ``u_registers.data_error`` and for
   ``ahb_hrdata[15:0]``, it takes the combinational fan-in cone back to
   register outputs, input ports and constants. Register names match
   between the two netlists, gate and net names do not, so the leaves are
   found by register and port name, and a leaf that is not found stops the
   step. Buffers inside a cone are dropped, because repair sizes the copy
   again. The result is a Tcl patch of cells, nets and connections.
3. ``eco/peak_eco.tcl`` applies the patch to a copy of the 1.0 database.
   New cells get the prefix ``peak_eco_``, and new registers keep their
   register names. The old drivers of the changed endpoints are
   disconnected, and every gate left without a load is removed.
4. New flip-flops become scan flip-flops and are stitched into the chain of
   the nearest old flip-flop of the same clock, between two of its flops,
   so that no chain end moves. Each new flip-flop hangs on the clock leaf
   of an old flip-flop of its clock (for ``skid_last``, of the skid's clock
   gate) within 60 um whose driver still has fewer than eight loads. Around
   the output stage the leaves mostly hold seven or eight sinks, since the
   kit's fanout limit of 8 set the tree's clusters, so the flip-flops left
   without a leaf in reach are grouped by eight, and each group gets a new
   leaf buffer: a copy of the nearest leaf driver, on that driver's input
   net where it has room. The SRAM clock pins and their taps are not
   touched, and the SRAM clock lead check runs again on the result.
5. New cells start at the mean of the pins they connect to and of their
   unit's anchor (the output register for the output stage, the old status
   holding registers for the crossing, the bus registers for the read
   multiplexer), and are legalized by the detailed placer with every old
   cell locked. Without the anchors the output stage's new logic settled
   between units a millimetre apart (run G2). The fillers are removed
   before and placed again after.
6. Before routing, slew, capacitance and setup of the new logic are
   repaired on placement parasitics, with the old cells and nets that the
   patch does not touch held, and the repair's buffers are legalized with
   the old cells locked. The copied cones come without buffers and at their
   synthesized sizes, and the timing ECO stage of 1.0 buffers no long net
   on a routed database (run G3). The wire parasitics of this repair are the
   platform's times 1.8, since the routed nets of the patch carried 1.45
   times the estimate at the median and 2.1 times at the 90th percentile
   (run G4). Old endpoints and ``scan_en`` are false paths in that session
   only, so that the repair works on the new logic alone.
7. Routing is incremental: global routing starts incrementally, the wires of
   every net whose pins changed or moved are destroyed, global routing ends
   incrementally, and the detailed router routes what changed, with antenna
   repair after routing. The result is the routed patch.
8. A timing stage of its own (``eco/peak_timing.tcl``) repairs the new logic
   on the routed patch. It extracts the routed database at sign-off's
   corners, buffers every new driver of drive strength 1 or 2 whose routed
   net loads it with more than 50 fF and whose setup slack is under
   0.3 ns, then repairs slew, capacitance, setup and hold with the old
   endpoints as false paths in that session, and routes what changed as in
   step 7. Nets it does not change keep their extracted parasitics; nets it
   changes are estimated from placement at the scaled wire parasitics of
   step 6. Up to two rounds run, each judged on a fresh extraction. Its
   detailed route is bounded at 20 iterations, so that a route that does
   not converge stops the stage with its violations reported. The
   timing ECO stage of 1.0 is not used here: its repair stopped with
   ``RSZ-0074`` on nets of the patch (runs G2 and G7), and on G7's routed
   patch the resizer could not buffer the long nets of the second stage
   (``RSZ-0075``), so that sizing alone left -0.525 ns; the buffers of this
   stage are placed by the script itself.
9. The stock final report and GDS steps write the 1.1 layout, and sign-off
   runs ``signoff/pechora_ofdm_1_1.toml`` on it.

Sign-off of 1.1
---------------

The configuration ``signoff/pechora_ofdm_1_1.toml`` includes the locked
limits of the block unchanged, names the patched copy's design and bench,
takes the patched synthesis as the reference for equivalence, and has a
``[frozen]`` table against the 1.0 database (ports, pins, pin order,
outline and clock tree, with the new registers and leaf buffers as
exceptions). Crossings, modes, macros and the entry for the inserted scan
are those of 1.0, since the new status bits belong to the existing status
holding registers and the new flip-flops join existing chains.

Targets of the ECO
------------------

The targets follow from the size of the patch, as ``eco/cone_patch.py``
counts it on the rebuilt 1.0 database (``build/eco/patch/cone_patch.rpt``).
The copied cones of the two-stage RTL hold 736 gates, buffers passed
through. With the 101 new flip-flops and 17 ties for the reset pins of the
flip-flops without a reset, the patch adds 854 cells. The old read
multiplexer of ``ahb_hrdata[15:0]`` and the old address decode of
``data_error`` are the same as in the first version of the patch, which
left 175 cells without a load, diodes included, and 1,050 nets to route
for 750 added cells (run G3). Scaled to 854 cells, that is about 1,200
nets.

Two repairs add to that. The repair before routing buffers the nets of
the copied gates, which come without their buffers. In run G2 the copy
had 51 fanout misses, and the synthesized netlist has about one buffer for
every gate, so we allow 150 buffers for the new logic, each adding a net.
The timing stage then buffers the new drivers that the routed nets load
too much and repairs what is left. On release 1.0 one round of the 1.0
timing ECO stage added 479 cells and touched 297 nets over the whole block,
starting from 0.193 ns of hold to win. Here it starts from a design that
met timing everywhere but in the new logic, so we allow about a third of
its cells and its whole net count.

The detailed router does not keep to the nets whose wires were destroyed:
it reroutes neighbours where it needs their tracks, and sign-off counts
every net whose wiring differs from 1.0's. The first derivation of
``nets_rerouted`` (1,800) left that out, and run G7 missed it: 2,184 nets
were rerouted for 1,420 destroyed, 1.54 times as many. The target is
derived again with that factor before the next sign-off run: about
1,200 nets from the patch, 150 from the repair before routing and 200
from the timing stage (two nets for each of its buffers) make about 1,550
destroyed nets, and 1.54 times that is about 2,400. G7's miss against the
first target stays in the record of the runs.

.. table:: Targets of the release 1.1 ECO (sign-off figures of the frozen check)

   ================= ======= ==================================================================
   figure            at most reason
   ================= ======= ==================================================================
   ``cells_added``   1,200   854 from the patch, up to 15 leaf buffers, 150 buffers from the
                             repair before routing and 160 from the timing stage
   ``cells_removed`` 200     175 from the patch, up to 25 buffers removed by repair
   ``cells_resized`` 150     repair of the old gates that the new logic loads
   ``cells_moved``   50      old cells are locked in the patch; only resized ones move
   ``nets_rerouted`` 2,400   about 1,550 destroyed (1,200 from the patch, 150 and 200 from
                             the repairs) and the neighbours that the router reroutes
                             (1.54 times in all on run G7); first derived as 1,800
   ================= ======= ==================================================================

Status
------

Release 1.1 is not signed off. The patch of the two-stage RTL routes clean
and keeps the function: on the layout of run G7, sign-off of
``signoff/pechora_ofdm_1_1.toml`` passes equivalence with the resynthesized
RTL, the frozen check, the gate-level bench, DRC, LVS and IR drop. Run G9,
the patch stage of steps 1 to 7 as committed, routes clean, and a partial
sign-off of its routed patch passes hold, the clock pin slew and the
frozen check, with 1,050 cells added, 175 removed, 9 resized, 4 moved and
2,114 nets rerouted, within every target above. It misses setup by
0.995 ns on 19 endpoints of the second stage. The timing stage of step 8
meets timing on its estimate, but its detailed route did not converge on
G7's or G9's patch and was stopped: its buffers go into the crowded area
of the output stage. The record of the runs (Pechora-OFDM runs, release
1.1) gives the figures and the next steps. The misses stand in
``signoff/pending``. The project's own checks passed on G7's files, and
on G9's all but the grid current check, which needs the IR analysis that
the partial run left out; and the 1.1 views and their LEF comparison have not
been made from a 1.1 layout.
