Release 1.1 ECO runs (G1 to G3)
===============================

The PEAK register of release 1.1 goes into the routed 1.0 database of run
F15 by ``make eco-layout`` (Pechora-OFDM release 1.1). All three runs start
from the same database and the same patch: 661 copied gates, 67 new scan
flip-flops and 17 ties, and 175 cells of the old read multiplexer and
address decode removed once they drove nothing.

G1: clock leaves far away
-------------------------

G1 hung every new flip-flop on the nearest old leaf of its clock with room
for one more load, taken from the flip-flops of its own unit. The nearest
such leaf was 194 to 709 um away for the output stage's flip-flops::

   u_output.period_peak  194 195 195 295 ... 619 619 620 709 (um)
   u_output.skid_last    613

The leaves around the output register hold seven or eight sinks, since the
tree was built with clusters of eight under the kit's fanout limit of 8, so
a wire of half a millimetre would have hung on a leaf. We stopped G1 in
detailed routing. From G2 on, a flip-flop takes an old leaf only within
60 um (of any unit on the same clock net), and the rest get new leaf
buffers, eight flip-flops to a buffer, on the input net of the nearest leaf
driver that has room.

G2: copied logic between units
------------------------------

G2 placed each copied gate at the mean of what it connects to. The new
output stage logic reads the output register at the east edge
(x about 2,060 um) and counters of the drain sequence near the centre, and
its result goes to the status holding registers at the west end
(x about 240 um), so it settled between them. The patch routed clean, and
the 1.0 timing ECO stage then read::

   [INFO FLW-0592] before the ECO: setup -5.611 ns (TNS -175.730), hold -0.067 ns, 6 slew and 1 capacitance violations
   [INFO RSZ-0035] Found 51 fanout violations.
   [WARNING RSZ-0075] makeBufferedNet failed for driver peak_eco_68215/Y
   [INFO FLW-0592] after ECO round 1: setup -3.565 ns (TNS -109.326), hold 0.047 ns, 0 slew and 0 capacitance violations
   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_output.iq_data\[16\]$_DFF_PN0_/Q' and net 'net6058' at grid (2149200, 702000): found route to 1 pins, expected 7

Round 1 left 32 endpoints at ``u_output.period_peak`` failing, with the
repair unable to buffer the long nets, and round 2 stopped in the timing
repair on the global route of an output register net that the patch had
given new loads. The fanout misses came from passing buffers through in the
copied cones, which left gates of the copy with up to 32 loads until the
repair buffered them.

The fix is in the placement: every copied gate is drawn to its unit's
anchor, the centre of the output register for the output stage, of the old
status holding registers for the crossing and of the bus registers for the
read multiplexer, with a weight equal to all its other pins together.

G3: unit anchors, logic too deep for its spread
-----------------------------------------------

G3 is G2 with the unit anchors (commit 4d545d3). The anchors sat where we
wanted them::

   [INFO FLW-0608] anchor of u_output at (2063, 625) um, from 32 registers
   [INFO FLW-0608] anchor of u_config at (243, 651) um, from 85 registers
   [INFO FLW-0608] anchor of u_registers at (221, 664) um, from 41 registers
   [INFO FLW-0607] peak_eco_clkbuf1 drives 8 new flip-flops, on clknet_4_9_0_core_clk_regs (its driver 73 um away)
   [INFO FLW-0605] 750 cells added, 175 removed, 750 new or moved; 1050 nets to route

The patch routed with no violation and no antenna fault after two antenna
rounds, and sign-off's equivalence and frozen checks passed on it (partial
run ``--only equiv,frozen`` on the patched database before the timing ECO,
6 of 6 items each; the same two passed on G2's). Timing did not::

   [INFO FLW-0592] before the ECO: setup -12.733 ns (TNS -380.508), hold 0.020 ns, 10 slew and 11 capacitance violations

A timing run of our own on the same database (slow corner, the flow's
extraction rules, no derate) reads -11.149 ns at
``u_output.period_peak[1]/D``. The path starts at ``iq_data[0]`` and runs
through 34 copied gates: the two absolute values, the compare of \|I\|
against \|Q\|, the compare with the running maximum and the load
multiplexer. Its nets carry 0.02 to 0.19 pF, where a gate beside its
neighbour would load a few femtofarads::

      3    0.043    0.583    0.660    4.276 ^ peak_eco_67943/Y (sg13g2_nor2_1)
      2    0.042    0.636    0.782    5.058 v peak_eco_67977/Y (sg13g2_nand3b_1)
     30    0.186    0.901    0.828   12.880 v peak_eco_68143/Y (sg13g2_nand2_2)
     15    0.141    1.334    1.243   19.886 v peak_eco_68305/Y (sg13g2_nand2_1)
                                     21.641   data arrival time

Two causes add up. The anchor put 750 cells on one point, and the
legalizer spread them over up to 132 um in whatever order it met them, so
neighbours in the logic are not neighbours on the die. And the RTL asks for
the magnitude and both compares in one cycle after the output register,
which meets with ideal wires (the same kind of timing run with no wire
parasitics read +1.42 ns for the whole block on G2's patched database) but
leaves nothing for wire. The timing ECO's first round went on from
there.

What follows from G3
--------------------

The ECO of release 1.1 is not signed off. The next changes are, in order:

* RTL: register the sample's magnitude when the output register loads, so
  that the running maximum compares a registered 16-bit value. That halves
  the path and is a change to the plan, which then gets its own review.
* ECO: place the copied cells with the placer (the old cells fixed) instead
  of legalizing a point cloud, and repair on global-route parasitics before
  the detailed route, as the flow does, so that the 1.0 timing ECO stage
  only finishes the work.
