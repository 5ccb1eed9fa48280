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
