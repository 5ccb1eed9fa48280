Closure of the electrical misses
================================

Run F4 signed off everything but ``electrical``: 20 slew and 13 capacitance
misses at the slow corner, nearly all on the interleaver's second SRAM. The
runs below move every SRAM's port cells to its pin edge and close the class.

F5: the first full pass rebuilt
-------------------------------

F5 is the flow of commit a042fec (the RTL and flow of F4, with the locked
limits copied in) on a new build machine, at 6 threads. Its timing and
electrical figures are those of F4 to the last digit. A run of the
``slack``, ``electrical`` and ``clocks`` checks on its layout gave::

   OPEN  electrical   7 of 19 items passed, 109 s
         fail slew/func/slow_1p08V_125C: 20 pins over; worst u_interleaver.u_ram1.u_macro/A_DIN[53] 1.753 ns (at most 0.5952), ...
         fail capacitance/func/slow_1p08V_125C: 13 pins over; worst fanout11199/X 336.2 fF (at most 300), u_interleaver.u_ram1.u_macro/A_DOUT[42] 81.9 fF (at most 64)
   PASS  slack        39 of 39 items passed, 109 s
   PASS  clocks       16 of 16 items passed, 158 s
   figures: period_ns=8.695 setup_slack_ns=0.053794 hold_slack_ns=0.047597

On F5's placed database the cells that drive or capture the SRAM pins sat
far from them. The distance from each SRAM signal pin to the farthest cell
on its net (tie cells and diodes aside) was, in um:

.. table:: Pin to port cell distance after placement

   ====================== ============== ==============
   SRAM                   F5 mean (max)  F7 mean (max)
   ====================== ============== ==============
   bank 0                 214 (369)      43 (256)
   bank 1                 199 (377)      43 (239)
   bank 2                 200 (347)      42 (67)
   bank 3                 204 (374)      45 (141)
   interleaver half 0     265 (1,578)    45 (105)
   interleaver half 1     341 (1,578)    45 (86)
   output buffer 0        170 (326)      40 (347)
   output buffer 1        221 (328)      39 (68)
   ====================== ============== ==============

Cause and fix
-------------

Two causes, one in the RTL and one in the placement:

* The interleaver had one write data register per bit feeding both SRAM
  halves, four A_DIN pins on each, and four lane mask registers feeding 16
  A_BM pins each. The output buffers shared one write data register between
  two SRAMs at opposite ends of the block. Design review R19 gives each SRAM
  its own write data register for every lane and each interleaver lane mask
  four copies, all marked keep.
* Global placement put the port registers among their fan-in in the centre
  strip. ``flow/port_cells.tcl`` now places every SRAM's port cells in line
  with their pins just outside the keep-out before the first global
  placement, fixed until global placement ends.

The repair steps now aim 15% under the slew and capacitance limits, and the
outline stays that of the RTL freeze (``DIE_AREA`` and ``CORE_AREA``).

Scan port budgets
-----------------

The locked limits end with a ``*`` port entry that gives a driver and a load
only, and ``signoff/pechora_ofdm.toml`` adds entries of its own for
``scan_in*`` and ``scan_out*`` (3.5 ns in both modes). To see which entry
the scan ports get, an early sign-off of F5's placement was run with a copy
of the configuration whose ``scan_in*`` entry asked for 5.5 ns::

   fail input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 13 more: [0, 3.5] ns as written at slow_1p08V_125C (min at most 0, max at least 5.5)
   fail input_delay/shift: scan_in[0], scan_in[10], scan_in[11] and 13 more: [0, 3.5] ns as written at slow_1p08V_125C (min at most 0, max at least 5.5)

With the configuration as it stands the same check passes, so the project's
own entries bind and stay.

F6 and F7: two placements that did not route
--------------------------------------------

F6 also fixed the gates ahead of each port register. For the PAPR banks
these were the bank crossbar's muxes, so every SRAM pulled all of the
crossbar's inputs to its own edge: global routing found 11% more wire than
on F5 (4.09 against 3.67 m) and overflow, and the run was stopped there.
F7 keeps only the hold mux of a register with an enable beside it. Its
placement had the same total estimated wire length as F5 (2,183 against
2,192 mm, half-perimeter), yet global routing ended with 787 overflows::

   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The overflows lay over the west ends of the east SRAMs in rows A and B.
The antenna diodes that the global-route stage puts at each SRAM input
stood at a fixed spot just outside the halo, right among the port cells,
and legalization pushed 230 of the 1,256 diodes more than 50 um off their
nets (p90 109 um, against 15 diodes on F5). A global route of F7's clock-tree
database without the diodes had no overflow and 3.74 m of wire. The diodes
now go beside their port cells.

Moving the diodes beside the port cells (commit dc21458, F7's placement
from the clock tree on) still left 729 overflows and 216 diodes more than
50 um off their nets. The cause was the band itself: the seven rows between
the halos of rows A and B (and of C and D) held the port cells, their hold
buffers, the clock buffers, the tie cells of the BIST pins and the diodes.

.. table:: Cell area in the outer bands, F7 after global routing (um2)

   ======== ========= ====== ===== ===== ====== ===== ===========
   band     registers ties   hold  clock diodes other utilization
   ======== ========= ====== ===== ===== ====== ===== ===========
   IL0      9,081     1,952  1,597 889   1,105  1,827 79%
   OB0      8,764     2,482  3,810 1,319 430    214   82%
   IL1      9,081     1,952  2,054 889   969    1,747 80%
   OB1      8,892     2,489  3,193 1,223 767    258   81%
   ======== ========= ====== ===== ===== ====== ===== ===========

The hold buffers are new. A register beside the SRAM reaches its input
pin in a few tens of picoseconds, and the SRAM's hold time at the fast
corner then needs a buffer or two on each data input.

F8: outer bands for the whole
-----------------------------

``flow/macros.tcl`` now sizes each outer band for the port cells at 30%
rather than 55%: 13 rows, channels of 89.14 um, and a central channel of
587.26 um at 37.4% (35.3% before). The first global route of F8 (commit
2bbf723) had no overflow and 3.73 m of wire, but it needed 11 extra
iterations to get there, and the incremental route after timing repair
failed::

   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The stage wrote no congestion report for the incremental route. We gave
global routing more of Metal2 and Metal3 (reserve 0.55 and 0.4 in place of
0.65 and 0.5) rather than look for the spot, since F8's first route had
shown how close to capacity it ran.

F9: F8's placement routed, and the ECO stage
--------------------------------------------

F9 is F8's placement taken from the clock tree on with commit 305f851. Its
first global route had no overflow and 3.72 m of wire, the incremental
routes after repair passed, and detailed routing ended with no violation.
Sign-off's ``slack``, ``electrical`` and ``clocks`` checks on its layout
read::

   FAIL  electrical   13 of 19 items passed, 85 s
         fail slew/func/slow_1p08V_125C: 3 pins over; worst _74319_/B 2.773 ns (at most 2.507), _74318_/Y 2.767 ns (at most 2.507)
         fail capacitance/func/slow_1p08V_125C: 7 pins over; worst hold12648/X 373.7 fF (at most 300), u_interleaver.ram1_data[9]$_DFF_P_/Q 372.4 fF (at most 300)
   FAIL  slack        33 of 39 items passed, 85 s
         fail hold/func/slow_1p08V_125C: -0.18793 ns (at least 0), u_interleaver.g_write_half[0].g_lane[0].g_mask_group[1].mask_copy$_DFFE_PN0P_/Q to u_interleaver.u_ram0.u_macro/A_BM[6]; 22 of 11078 endpoints miss, by 1.584 ns in all
         fail hold/func/fast_1p32V_m40C: -0.052561 ns (at least 0), u_output.dout_hold[0][86]$_DFF_P_/Q to u_output.g_write_data[1].data_copy[23]$_DFF_P_/SCD; 13 of 11078 endpoints miss, by 0.3276 ns in all
   FAIL  clocks       14 of 16 items passed, 132 s
         fail slew/func/typ_1p20V_25C: 180.07 ps (at most 150), u_output.dout_hold[0][31]$_DFF_P_/CLK; 1 of 5171 pins over
   figures: period_ns=8.695 setup_slack_ns=0.042866 hold_slack_ns=-0.18795

Every SRAM pin now met its slew and capacitance limits at every corner. The
new misses come from the port registers' new place:

* Hold at the SRAM inputs at the slow corner. The SRAM asks 0.97 ns of hold
  on A_BM there, and a register beside the pin gives it its clock-to-output
  delay and the SRAM clock lead (0.50 ns on this path) alone. The flow's
  repair saw a longer lead on its own parasitics. The ECO stage, which
  extracts at sign-off's corners, saw the misses (hold -0.241 ns on its
  extraction) and added 429 hold buffers in its first round.
* One register of the first output buffer's band hung straight off a tree
  buffer in the central channel, 330 um away across row B, and its clock
  pin slew came to 180 ps at the typical corner. ``flow/cts_post.tcl`` now
  gives every register more than 200 um from its clock driver a buffer of
  its own (104 registers on F9's tree).

The ECO stage then stopped after its first round's routing, on the
placement check after fill::

   [WARNING DPL-0005] Overlap check failed (8).
   [WARNING DPL-0011] Padding check failed (8).
   [ERROR DPL-0033] detailed placement checks failed.

The round locks every placed cell before its repair, so that only new
cells move. A cell that the repair resized stayed locked, and eight cells
that had grown (``sg13g2_a21oi_2``, ``sg13g2_nand2b_2``, ``sg13g2_buf_2`` and
so on) overlapped their neighbours::

   _62381_ (sg13g2_nand2_1) overlaps _59799_ (sg13g2_a21oi_2)
   u_interleaver.ram1_data\[9\]$_DFF_P_ (sg13g2_sdfrbpq_2) overlaps hold11112 (sg13g2_buf_1)

A resized cell now moves with the new ones, and the nets of every cell that
moved are routed again.

F10: the closing run from a clean checkout
------------------------------------------

F10 is ``make signoff SIGNOFF_ARGS="--record -j 8"`` in a clean checkout of
commit 648d400 (the ECO padding change and the far-register clock buffers on
top of F9's commit), with an empty build folder. A first start at commit
305f851 was stopped once F9 had shown that its ECO stage would stop on the
overlaps. The clock tree stage added its buffers as planned::

   [INFO FLW-0577] 104 registers more than 200 um from their clock driver get a buffer of their own

and the first global route had no overflow, but the timing repair after it
stopped in the parasitic update of its incremental route::

   [ERROR DRT-9419] Inst hold11058 not found in insts_set_
   [WARNING EST-0165] Exception during parasitic update: DRT-9419.

The stage names a hold buffer that the repair had just inserted. The step
run again on F10's clock-tree database at 4 threads stopped the same way,
on ``_75571_`` again, so the failure repeats. F9, on the same placement
without the 104 clock buffers, passed the same step, so the buffers are the
likely trigger, though the run gives no clean cause. Skipping the repair after global routing
(``SKIP_INCREMENTAL_REPAIR``) would pass the step but leave the slew and
capacitance repair with routed estimates out. F10 therefore never reached
sign-off, and no run of the current commit has.

F11: the clock buffers at 300 um
--------------------------------

F11 takes F10's placement from the clock tree on, in a clone, with only the
distance of the far-register clock buffers raised from 200 to 300 um (the
one slow clock pin of F9 hung 330 um from its driver). The clock tree stage
added 55 buffers in place of 104, and global routing with its repairs passed::

   [INFO FLW-0577] 55 registers more than 200 um from their clock driver get a buffer of their own

(the message still named 200 um in the clone; the committed stage names the
distance it uses). The first route had no overflow, and the repair after it
inserted 4 hold buffers. Detailed routing then ended with no violation and
no antenna fault, in 11 minutes on 8 threads. F11 went no further: its
fill, ECO stage and sign-off were not run. ``flow/cts_post.tcl`` now uses
300 um.

F9 after the ECO stage, signed off in full
------------------------------------------

With the overlap fix (commit a23d552) the ECO stage completed on F9's
routed database. Its first round added 429 hold buffers and resized 449
cells in all, its second touched 10; both rounds routed to no violation::

   [INFO FLW-0592] before the ECO: setup -0.104 ns (TNS -0.387), hold -0.241 ns, 3 slew and 7 capacitance violations
   [INFO FLW-0592] after ECO round 1: setup 0.142 ns (TNS 0.000), hold 0.048 ns, 1 slew and 5 capacitance violations
   [INFO FLW-0592] after ECO round 2: setup 0.150 ns (TNS 0.000), hold 0.050 ns, 1 slew and 6 capacitance violations

These are the stage's own extraction. The ECO ran in the clone of F8 and
F9, whose ECO script carried two debug lines (a verbose placement check and
a database written before fill). ``signoff run`` with ``-D layout=`` naming
the ECO folder, ``--record`` and ``-j 12`` then gave::

   FAIL  electrical   15 of 19 items passed, 98 s
         fail slew/func/slow_1p08V_125C: 1 pins over; worst u_interleaver.u_ram0.u_macro/A_ADDR[6] 0.6222 ns (at most 0.5952)
         fail capacitance/func/slow_1p08V_125C: 6 pins over; worst fanout13135/X 327.8 fF (at most 300), u_output.dout_hold[0][22]$_DFF_P_/Q 325.6 fF (at most 300)
   PASS  slack        39 of 39 items passed, 101 s
   FAIL  clocks       14 of 16 items passed, 153 s
         fail slew/func/typ_1p20V_25C: 180.07 ps (at most 150), u_output.dout_hold[0][31]$_DFF_P_/CLK; 1 of 5171 pins over
   PASS  lvs          10 of 10 items passed, 442 s
   PASS  drc          3 of 3 items passed, 1453 s
   PASS  goals        2 of 2 items passed, 0 s
   figures: bench_symbol_cycles=3.7291e+05 synth_cells=44639 die_area_um2=3.3643e+06 ... power_mw=66.081 period_ns=8.695 setup_slack_ns=0.2964 hold_slack_ns=0.066215 ...
   SIGNOFF FAIL pechora_ofdm (not signed off): 26 passed; failed: clocks, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

``lock`` had nothing to compare in the clone, and the ``record`` check only
wrote the clone's own copy of the figures. The project's own checks on the
files it exported passed but for the SRAM clock lead at the fast corner::

   u_output.u_ram0.u_macro                  0.989    0.243  under 0.25 ns
   FAIL: 1 of 8 SRAM clock leads are outside the fast corner's limit

The slow corner's leads were 0.618 to 0.821 ns. The clock tree stage had
estimated 0.759 and 0.359 ns for that SRAM, so its lead fell by 0.14 and
0.12 ns on sign-off's parasitics, as on F2.

.. table:: Misses by class, slow corner unless named

   ============================ ========== ============ ============== ============== ==============
   class                        F4         F9           F9 with ECO    F11 with ECO   F13 (release)
   ============================ ========== ============ ============== ============== ==============
   slew                         20         3            1              1              0
   capacitance                  13         7            6              5              0
   slew, typical and fast       4 and 4    0            0              0              0
   capacitance, typical, fast   6 and 1    2 and 0      0              1 and 0        0
   setup slack                  +0.054 ns  +0.043 ns    +0.296 ns      +0.269 ns      +0.716 ns
   hold slack                   +0.048 ns  -0.188 ns    +0.066 ns      +0.066 ns      +0.066 ns
   clock pin slew, typical      0          1            1              0              0
   SRAM pins over a limit       20         0            1 (A_ADDR[6])  1 (A_ADDR[6])  0
   ============================ ========== ============ ============== ============== ==============

Sign-off's path reports hold five paths for each clock. At the slow
corner the five worst ``core_clk`` setup paths (+0.296 to +0.372 ns) start
at ``u_interleaver.complete`` and end at the second interleaver half's
write data copies: the write enable fans out to the 128 copies in the two
outer bands through a buffer tree. ``fabric_clk``'s worst are the AHB read
data outputs from the reset synchronizer (+4.782 ns). The five worst hold
paths of ``core_clk`` (+0.113 to +0.127 ns) are data registers into the SRAM
beside them, four on the fourth PAPR bank and one on the first interleaver
half, which the SRAM's hold time of about 1 ns at the slow corner sets.

An ECO variant whose repair estimated placement parasitics before it
started (so that buffering could see the wire of the remaining long nets)
was tried on the same database and was worse: its repair then judged hold
on the estimate and added no hold buffers (after round 1: setup -0.102 ns,
hold -0.161 ns, 3 slew and 7 capacitance violations). It was not kept.

F11 after the ECO stage, signed off in full
-------------------------------------------

F11's routed database went on, in its clone, through fill, the ECO stage and
``make signoff`` at commit ab5f161 (whose flow files equal F11's but for
comments), with ``-j 6`` and without ``--record``. The ECO stage's own
extraction gave::

   [INFO FLW-0592] before the ECO: setup 0.153 ns (TNS 0.000), hold -0.251 ns, 11 slew and 6 capacitance violations
   [INFO RSZ-0032] Inserted 537 hold buffers.
   [INFO FLW-0593] round 1: 556 instances new, resized or moved; 411 nets to route again
   [INFO FLW-0592] after ECO round 1: setup 0.081 ns (TNS 0.000), hold 0.050 ns, 1 slew and 5 capacitance violations
   [INFO FLW-0593] round 2: 0 instances new, resized or moved; 0 nets to route again

and sign-off::

   FAIL  electrical   13 of 19 items passed, 141 s
         fail capacitance/func/typ_1p20V_25C: 1 pins over; worst u_interleaver.ram0_data[8]$_DFF_P_/Q 301.3 fF (at most 300)
         fail slew/func/slow_1p08V_125C: 1 pins over; worst u_interleaver.u_ram0.u_macro/A_ADDR[6] 0.6332 ns (at most 0.5952)
         fail capacitance/func/slow_1p08V_125C: 5 pins over; worst u_interleaver.ram0_data[8]$_DFF_P_/Q 336.2 fF (at most 300), u_engine.ob_data[5]$_DFFE_PP_/Q 331.4 fF (at most 300)
   PASS  slack        39 of 39 items passed, 142 s
   FAIL  clocks       16 of 18 items passed, 274 s
         fail pending/slew/func/typ_1p20V_25C: nothing fails under the pending row pechora_ofdm:clocks:slew/func/typ_1p20V_25C: remove the row
   PASS  lvs          10 of 10 items passed, 517 s
   PASS  drc          3 of 3 items passed, 1495 s
   figures: ... cell_area_um2=7.9934e+05 wire_length_um=2.9718e+06 power_mw=66.091 period_ns=8.695 setup_slack_ns=0.26864 hold_slack_ns=0.065534 ...
   SIGNOFF FAIL pechora_ofdm (not signed off): 26 passed; failed: clocks, electrical, record; not applicable: lock, frozen, rebuilt, levels, faults

(the shift mode's lines repeat the func mode's). The far-register clock
buffers closed the clock pin slew: every clock pin is within 150 ps at the
typical corner, the worst at 117.0 ps, and the ``clocks`` check failed only
on its now empty pending rows. ``record`` compared the clone's figures with
the committed ones of F4, since the run was not recorded. Every own check
passed, the SRAM clock leads among them (0.614 to 0.824 ns slow, 0.275 to
0.370 ns fast), and so did the hand-off views and their abstract-against-flat
check (largest difference 5 ps).

The electrical misses stayed where F9's were: flip-flop outputs at the SRAM
edges (``ram0_data``, ``ram1_data``, ``dout_hold``) and ``ob_data`` driving
nets to or from the central channel, and the interleaver address pin. On
F9e's layout those nets span 590 to 1,230 um (``fanout13135``, a
``sg13g2_buf_1``, drove gates 1,090 um apart), the address pin's
``sg13g2_o21ai_1`` driver sits 26 um from the pin but takes one input over
a 943 um net from a ``sg13g2_buf_8``, and 1,049 signal nets span more than
500 um. The repair met them on its global-route estimate with 15% to spare,
and the extraction found them up to 12% over the limit.

F12: long nets buffered after global routing
--------------------------------------------

F12 is a preview of the closing run's back end, in a clone, from F10's
placement (whose database is bit for bit the one that the closing run's own
placement gave). It brings three changes, all in the back end:

* The repair after global routing buffers every net longer than 500 um
  (``MAX_WIRE_LENGTH``), through an own ``repair_design_helper`` in
  ``flow/grt_pre.tcl``, since the stock helper passes no wire length.
* The clock tree stage judges each SRAM's clock lead as sign-off is
  expected to see it: its estimate plus the step that the lead of the same
  SRAM took from the tree stage of F9 to F9's sign-off (``SRAM_LEAD_DRIFT``),
  with 0.08 ns kept from the slow corner's limits and 0.05 ns from the fast
  corner's.
* The repair after global routing mends setup only. With the long nets
  buffered, the stock hold repair there legalized the placement after every
  pass and had done 40 passes in 25 minutes, where F11's had taken 582 s to
  insert 4 buffers. Hold is repaired at the clock tree stage and, on the
  extracted layout, in the ECO stage. The first start of F12 was stopped for
  this, and the global route was run again from its clock tree.

The tree stage moved the first interleaver SRAM's tap once and then expected
0.717 to 0.845 ns at the slow corner and 0.326 to 0.377 ns at the fast one
for the interleaver and output buffer SRAMs. Global routing had no overflow.
Its repair found and buffered::

   [INFO RSZ-0034] Found 208 slew violations.
   [INFO RSZ-0036] Found 154 capacitance violations.
   [INFO RSZ-0038] Inserted 2054 buffers in 1096 nets.
   Took 616 seconds: repair_design -verbose -max_wire_length 500 -cap_margin 15 -slew_margin 15

and left none on its own estimate (the repair's table ends with 0 nets
remaining). Setup repair ended at +0.039 ns against its 0.05 ns margin.
Detailed routing ended with no violation after 629 s on 8 threads. The ECO
stage's extraction before its first round found no slew or capacitance
violation at either corner::

   [INFO FLW-0592] before the ECO: setup 0.454 ns (TNS 0.000), hold -0.193 ns, 0 slew and 0 capacitance violations
   [INFO RSZ-0038] Inserted 277 buffers in 278 nets.
   [INFO RSZ-0032] Inserted 477 hold buffers.
   [INFO FLW-0593] round 1: 754 instances new, resized or moved; 572 nets to route again
   [INFO FLW-0592] after ECO round 1: setup -0.185 ns (TNS -17.227), hold 0.044 ns, 0 slew and 0 capacitance violations
   [INFO FLW-0593] round 2: 14 instances new, resized or moved; 15 nets to route again
   [INFO FLW-0592] after ECO round 2: setup 0.136 ns (TNS 0.000), hold 0.049 ns, 0 slew and 0 capacitance violations

The first round's repair buffered 278 more nets by length, on no parasitics
of their new wires, and lost 0.64 ns of setup, which the second round won
back on a fresh extraction. That first-round buffering by length is a
weakness of the ECO stage as it stands, because it depends on the second
round.

Sign-off of F12 in the clone, with ``-j 6`` and without ``--record``, passed
every check but ``record``, which compared its figures with F4's committed
ones (setup +0.716 ns, hold +0.066 ns, no slew or capacitance miss at any
corner). Every own check and the hand-off views passed too.

F13: the closing run
--------------------

F13 is ``make signoff SIGNOFF_ARGS="--record -j 8"`` in one invocation, in
the repository's own checkout at commit c06738e with an empty build folder.
From its start it reached the end of synthesis after 3 minutes, the end of
global routing after 30, the base GDS after 53, the ECO stage's GDS after
71 and sign-off's verdict after 97. The own checks and the hand-off views
ended after 106 minutes. Two earlier starts, at e770701 and 597e561, were
stopped before global routing. The first still listed F9's misses in
``signoff/pending``, which F11e had shown no longer failed, and the second
still had the hold repair after global routing that F12 found too slow.

Its placement, clock tree, global route and ECO stage gave the same
databases and the same messages as F12's (``3_3_place_gp`` and the ECO's
lines match to the digit), and sign-off gave::

   PASS  electrical   19 of 19 items passed, 111 s
   PASS  slack        39 of 39 items passed, 113 s
   PASS  clocks       16 of 16 items passed, 171 s
   PASS  lvs          10 of 10 items passed, 464 s
   PASS  drc          3 of 3 items passed, 1561 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_symbol_cycles=3.7291e+05 synth_cells=44639 die_area_um2=3.3643e+06 core_area_um2=3.2847e+06 cell_area_um2=8.2957e+05 wire_length_um=2.9613e+06 power_mw=66.591 period_ns=8.695 setup_slack_ns=0.71633 hold_slack_ns=0.066225 ...
   SIGNOFF PASS pechora_ofdm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every own check and every hand-off view check passed (``runs/release.rst``).
The SRAM clock leads came out at 0.730 to 0.864 ns at the slow corner and
0.334 to 0.400 ns at the fast one. The tree stage had expected 0.717 to
0.845 and 0.326 to 0.377 ns for the interleaver and output buffer SRAMs, so
the drift table held within 0.05 ns. The worst clock pin slew at the
typical corner is 116.8 ps.

Setup gained 0.45 ns over F11e. The worst setup paths at the slow corner
now run inside the PAPR engine's peak lane (``e2_im[12]`` to ``cross_im[14]``,
+0.716 ns) and from ``u_interleaver.complete`` to the second interleaver
half's write data copies (+0.744 ns). The worst hold paths at the fast
corner are PAPR bank data registers into the SRAM beside them (+0.066 to
+0.068 ns), which the SRAM's hold time sets, as on F9e.

What is open
------------

* The ECO stage's first round buffered nets by length with no parasitics for
  their new wires. On F12 and F13 that cost 0.64 ns of setup, which the
  second round's repair on a fresh extraction won back. The rule has since
  been taken out of the stage (``eco.rst``, without buffering by length).
* Sign-off's DRC did not check metal density, and the block has no metal
  fill. The SRAMs are black boxes to DRC and LVS.
