ECO stage on the routed database
================================

``make eco`` copies the routed and filled database of the base run into the
flow variant ``eco`` and repairs it there in rounds (``flow/eco.tcl``). Each
round removes the fill, repairs slew, capacitance, setup and hold with the
unchanged cells locked, legalizes the new and resized cells, takes the wires
off every net whose pins changed or moved, and routes those nets again with
global and detailed routing. Antennas, fill and supply connections follow,
and the round is judged on a fresh extraction at sign-off's corner scaling
(1.12 and 0.88 times the kit's capacitance). The stock final report and GDS
steps then run on the result. The runs below started from the base run F5
(commit a042fec) and ran on 4 threads.

Cause
-----

On earlier trials (L2 and F2 in ``full_pass.rst``) the detailed router of the
first round stopped on a wire it read back from the database::

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(407.76, 1351.03) end=(408, 1348.2), layer Metal2 on net net6299

and once the nets to SRAM pins and ports were routed again as well, it
reported 315,975 violations after its first pass. The routed database itself
reads back almost clean. A plain ``detailed_route`` on F5's database, with nothing
changed, reported 134 violations after its first pass, all of them Metal1
spacing between the clock nets' non-default rule and the rails, and no
DRT-1010.

The damage came from the extraction that judges each round. The stage ran
``extract_parasitics`` in the routing session before the first round (when no
sign-off parasitics are given) and after every round. The extractor orders
the wires of every net into a tree from its driver and writes them back into
the database. In doing so it drops the patch rectangles that the router adds
for minimum area (73,824 in F5's DEF, 8 after one extraction), and on nets to
off-grid SRAM and port pins it joins points with diagonal steps. The router
then reads the first as minimum-area, spacing and short violations all over
the block, and stops on the second with DRT-1010. The same two effects show on
the flow's stock gcd example on this kit: one extraction changed the wiring
of 219 of its 430 nets, and a following ``detailed_route`` stopped with
DRT-1010 on its output ports. Note that a database written after the
extraction, as the stage did at its end, would also have lost the patches in
the GDS.

Fix
---

The stage now writes a copy of the database and extracts it in an OpenROAD
session of its own (``scripts/eco_extract.tcl``), then reads the SPEF back.
The routed wires in the working session are never rewritten, so the SRAM and
port nets no longer need to be routed again, and only the nets whose pins
changed or moved lose their wires. All guides are kept. The router reads them
for every net, but routes only the nets without wires and the neighbours of
its violations. A round that leaves a routing violation now stops the stage.
The stage's slack report also used OpenSTA's internal units (seconds), so it
printed 0.000 ns for every slack. It now reports in nanoseconds.

Attempts
--------

.. table:: Detailed routing of the first round, F5 database

   ======= ============================================ ======== ======================================= ==================
   attempt routed                                       guides   violations after each pass              result
   ======= ============================================ ======== ======================================= ==================
   1       2,950 nets (touched, SRAM, ports, new),      19,570   323,521, 320,873                        stopped
           guides of every other net cleared
   as was  same nets, all guides kept (stage as it was) 366,492  322,202, 321,162                        stopped, 12,030
                                                                                                         nets changed
   2       every signal net, all wires off, guides kept 366,492  9,807, 1,770, 1,255, 19, 0              clean in 13.5 min,
                                                                                                         setup -0.229 ns
   3       93 nets (46 touched, 47 new), extraction in  366,492  296, 183, 187, 0                        clean in 5.5 min,
           its own session                                                                               setup -0.223 ns
   ======= ============================================ ======== ======================================= ==================

Attempts 1 and 2 and the stage as it was ran from one checkpoint, written
after the first round's repair and global routing in a session that had
extracted, so their old wires had lost their patches. Clearing the guides
made things no better. On the gcd example, where the wires were intact,
clearing the guides of the untouched nets made the router change the wiring
of 287 of its 430 nets, against 8 with all guides kept. Routing the whole block
afresh (attempt 2) was clean, but in this round it ended 6 ps of setup away
from attempt 3, which was routed incrementally. In this round both had the
same repairs and both missed setup by about 0.22 ns. The second round of
attempt 3 recovered that miss by upsizing one cell.

Result
------

``make eco NUM_CORES=4`` at commit e757117 completed in about 20 minutes: 2.5
minutes for the base stages that ``eco`` depends on (they only stream the base GDS
again), 14 for the two ECO rounds, and 3 for the final report and GDS. Both
rounds routed to 0 violations and 0 antenna violations, and DRT-1231 did not
appear::

   [INFO FLW-0593] round 1: 48 instances new, resized or moved; 46 nets to route again
   [INFO DRT-0157] Number of guides:     366492
   [INFO DRT-0199]   Number of violations = 296.
   [INFO DRT-0199]   Number of violations = 183.
   [INFO DRT-0199]   Number of violations = 187.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0592] after ECO round 1: setup -0.223 ns (TNS -0.223), hold 0.050 ns, 9 slew and 15 capacitance violations
   [INFO FLW-0593] round 2: 4 instances new, resized or moved; 5 nets to route again
   [INFO DRT-0199]   Number of violations = 37.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0592] after ECO round 2: setup 0.065 ns (TNS 0.000), hold 0.050 ns, 9 slew and 15 capacitance violations

Of the 49,339 signal nets, 185 have different wiring from the base run, and
the patch rectangles are all still there.

.. table:: Base run F5 and its ECO, flow extraction at sign-off's scaling

   ========================= ============ ============== ==============
   figure                    F5           after round 1  after round 2
   ========================= ============ ============== ==============
   setup slack, worst        +0.024 ns    -0.223 ns      +0.065 ns
   hold slack, worst         +0.012 ns    +0.050 ns      +0.050 ns
   slew violations           20           9              9
   capacitance violations    15           15             15
   new or resized cells      n/a          48             4
   nets routed again         n/a          93             8
   routing violations        0            0              0
   ========================= ============ ============== ==============

Sign-off on the ECO layout
--------------------------

Some of sign-off's checks were run on the ECO's layout (``-D layout=`` naming
the variant's folder, ``-j 4``)::

   PASS  placement    3 of 3 items passed, 16 s
   PASS  antenna      1 of 1 items passed, 38 s
   PASS  equiv        6 of 6 items passed, 59 s
   FAIL  electrical   11 of 23 items passed, 93 s
           fail slew/func/slow_1p08V_125C: 9 pins over; worst u_interleaver.u_ram1.u_macro/A_DIN[5] 0.785 ns (at most 0.5952), u_output.u_ram1.u_macro/A_DIN[16] 0.7414 ns (at most 0.5952)
           fail capacitance/func/slow_1p08V_125C: 13 pins over; worst fanout11199/X 336.2 fF (at most 300), u_interleaver.u_ram1.u_macro/A_DOUT[42] 81.92 fF (at most 64)
   PASS  slack        39 of 39 items passed, 111 s
   PASS  routing      6 of 6 items passed, 247 s
   PASS  lvs          10 of 10 items passed, 676 s
   PASS  drc          3 of 3 items passed, 1435 s
   figures: die_area_um2=3.3643e+06 core_area_um2=3.2847e+06 cell_area_um2=7.7765e+05 wire_length_um=2.9042e+06 period_ns=8.695 setup_slack_ns=0.094579 hold_slack_ns=0.06605

Setup slack is +0.095 ns and hold slack +0.066 ns, against +0.054 ns and
+0.048 ns for run F4. The electrical misses are those of the open item, with
fewer slew misses (9 at the slow corner against F4's 20), and slew now passes
at the typical and fast corners. Electrical also failed four items because
the pending rows for slew at the typical and fast corners, in both modes,
cover nothing on this layout and must be removed once the ECO layout is the
one signed off.

Not checked
-----------

The other checks of sign-off were not run on the ECO layout, and F5's own
layout was not signed off for this record, so its column above rests on the flow's
extraction only. The remaining slew and capacitance misses are the SRAM input
and output nets of the open electrical item, which the ECO's buffering does
not reach. Each round's detailed routing still takes about 5.5 minutes on 4
threads however small the change, because the router reads the whole block
and sweeps it once in each pass.

On the closing run
------------------

Runs F9e, F11e and F13 took the stage through sign-off (``closure.rst``).
On F13 its extraction before the first round found no slew or capacitance
violation, since the repair after global routing now buffers the long nets,
and hold at -0.193 ns. The first round added 477 hold buffers, and its
repair also buffered 278 nets by length (``MAX_WIRE_LENGTH``) on no
parasitics for their new wires. Setup fell from +0.454 to -0.185 ns on the
fresh extraction, and the second round's repair brought it back::

   [INFO FLW-0592] after ECO round 1: setup -0.185 ns (TNS -17.227), hold 0.044 ns, 0 slew and 0 capacitance violations
   [INFO FLW-0592] after ECO round 2: setup 0.136 ns (TNS 0.000), hold 0.049 ns, 0 slew and 0 capacitance violations

Sign-off then read +0.716 ns of setup and +0.066 ns of hold on the same
layout. The stage's own extraction reads setup lower than sign-off does
(+0.136 against +0.716 ns on F13, +0.081 against +0.269 ns on F11e), which
errs on the safe side. Part of the difference is the Liberty: the stage, as
the whole flow, times with the kit's standard cells of revision 0.1.4 and
sign-off with the flow platform's copy of revision 0.1.3, which on F13's
worst path alone reads 0.29 ns apart (``doc/integration.rst``, timing with
the netlist). The rest, about 0.3 ns, lies between the stage's extraction
and sign-off's and was not traced. The stage therefore depended on its
second round when the first buffered by length.

Without buffering by length
---------------------------

Since the repair after global routing already buffers every net over
500 um and the stage found no slew or capacitance violation before its
first round, the length rule was taken out of the stage's
``repair_design``. The stage was run so on F13's routed base database (the
stage alone, in a clone, at 6 threads), and sign-off's timing, routing and
antenna checks were run on its layout::

   [INFO FLW-0592] before the ECO: setup 0.454 ns (TNS 0.000), hold -0.193 ns, 0 slew and 0 capacitance violations
   [INFO FLW-0593] round 1: 479 instances new, resized or moved; 297 nets to route again
   [INFO FLW-0592] after ECO round 1: setup 0.451 ns (TNS 0.000), hold 0.042 ns, 0 slew and 0 capacitance violations

   PASS  electrical   19 of 19 items passed, 114 s
   PASS  slack        39 of 39 items passed, 115 s
   PASS  routing      6 of 6 items passed, 145 s
   PASS  clocks       16 of 16 items passed, 190 s
   figures: wire_length_um=2.9579e+06 period_ns=8.695 setup_slack_ns=0.76156 hold_slack_ns=0.066001 ...

.. table:: The ECO stage on F13's base, with and without the length rule

   ============================== ==================== ====================
   figure                         with (F13)           without (study)
   ============================== ==================== ====================
   rounds                         2                    1
   instances new, resized, moved  754 and 14           479
   setup after the stage (own)    +0.136 ns            +0.451 ns
   sign-off setup, slow corner    +0.716 ns            +0.762 ns
   sign-off hold, fast corner     +0.066 ns            +0.066 ns
   slew and capacitance misses    0                    0
   ============================== ==================== ====================

The stage now needs one round on this layout, and setup no longer falls in
between. The release run F15 ran the stage so from the start, on a base
database that the same flow had built again, and printed the same three
lines. Sign-off read the same setup, hold and wire length as in the study
(``release.rst``).
