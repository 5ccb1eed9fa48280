First full pass: scan, clock trees, routing, GDS and sign-off
=============================================================

Each run below took the placed ``pechora_ofdm`` to GDS and, where marked,
through ``signoff run signoff/pechora_ofdm.toml`` in full: both modes,
``func`` and ``shift``, at the slow (1.08 V, 125 C, maximum RC), typical and
fast (1.32 V, -40 C, minimum RC) corners. The flow ran on 8 threads
(``NUM_CORES``), sign-off with ``-j 7``.

.. table:: Runs

   ===== =================== ==================================================== ===================
   run   commit              what changed                                         result
   ===== =================== ==================================================== ===================
   F1    52596b2             first stitched, clocked, routed and streamed layout  SIGNOFF FAIL
   L2    74d797d, 3ddbe66    scan_out gates; routed only (no sign-off), for the   routed, 0 DRC
                             wire-capacitance fit and the first ECO trials
   F2    b85e8d3 (clean      scan_en false to the scan outputs in the flow        SIGNOFF FAIL
         clone)              constraints; crossings and allowed constants listed
   F3    6f51ea3 (clean      global-route repair with sign-off's Metal3 and       timing checks only
         clone)              Metal5 capacitance
   F4    7b00043             SRAM clock taps within 0.75 to 0.95 ns at the tree   SIGNOFF FAIL
                                                                                  (electrical only)
   ===== =================== ==================================================== ===================

F1: what the first layout taught
--------------------------------

F1 (previous record, commit 52596b2) reached GDS with 0 routing violations and
0 antenna violations, and failed sign-off on: the bench's check that
``scan_out`` is low in functional use (the stitched outputs followed the last
flip-flop), 9 constant read-data bits and ``htrans[0]`` not listed, the
crossings not listed, 105 slew and 81 capacitance misses at the slow corner,
and setup at -0.158 ns (``u_interleaver.write_half`` to ``u_ram0`` A_MEN).
The fixes: each ``scan_out`` is now the AND of its chain's last flip-flop and
``scan_en``; ``[[allow]]`` and ``[[crossing]]`` entries with their reasons.

L2: the scan_out gates in the flow, and the wire capacitance
------------------------------------------------------------

The AND gates put ``scan_en`` one gate from the scan outputs. The flow reads
the functional constraints with ``scan_en`` free, so that path was timed
(core_clk input to the fabric_clk output ``scan_out[15]``: -5.26 ns placed,
-3.06 ns after global-route repair, which spent 499 s on it). Both sign-off
modes hold ``scan_en`` constant, so the flow constraints now declare it false
(``constraints/pechora_ofdm.flow.sdc``).

On L2's routed database, ``scripts/rc_calibration.py`` compared the
capacitance that sign-off extracts at the slow corner (the kit's rules times
1.12) with the platform's per-layer estimate, over the 6,609 signal nets of
50 um or more whose names matched::

   extracted 275.1 pF against the estimate's 227.9 pF: ratio 1.21
   ratio, 10th percentile of nets: 0.80
   ratio, 50th percentile of nets: 1.00
   ratio, 90th percentile of nets: 1.66
   Metal2: fitted 0.137 fF/um against 0.169 (258 mm routed)
   Metal3: fitted 0.188 fF/um against 0.183 (517 mm routed)
   Metal4: fitted 0.165 fF/um against 0.166 (300 mm routed)
   Metal5: fitted 0.200 fF/um against 0.086 (464 mm routed)

The long nets between the central logic and the SRAM rows run on Metal5,
where the estimate is less than half of the extraction, so the repair after
global routing saw half their load.

The ECO stage, tried on L2 and on F2
------------------------------------

``make eco`` (``flow/eco.tcl``) did not complete on this OpenROAD, so it is
not part of ``make signoff``:

* On L2 the first report stopped the tool with a segmentation fault in
  ``sta::max_fanout_violation_count``; the stage no longer calls it.
* The first round's repair then ran (L2: 153 slew and 83 capacitance misses
  at the slow corner before it; 127 instances new, resized or moved), and
  ``detailed_route`` stopped on the wires it read back from the database::

     [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(407.76, 1351.03) end=(408, 1348.2), layer Metal2 on net net6299

  The database's own wires are orthogonal (a decoder over every net of the
  routed database found none that is not), and the nets were those reaching
  SRAM pins and ports.
* With those nets routed again too (F2: 122 instances changed, 2,985 nets),
  the router took guides for every net and routed the whole block anew over
  the old wires::

     [INFO DRT-0157] Number of guides:     363867
     [INFO DRT-0199]   Number of violations = 315975.

  The run was stopped in its second pass.

F2: sign-off of the clean clone
-------------------------------

F2 is the flow of commit b85e8d3 in a fresh clone with a build folder of its
own: synthesis to GDS in about 50 minutes on 8 threads, beside other runs.
Its routed, filled database and GDS were kept aside and signed off with the
configuration of commit 6f51ea3 (``-D layout=`` names the copy), ``-j 7``,
in 3,440 seconds, most of it the DRC deck. The verdict::

   FAIL  electrical   7 of 19 items passed, 377 s
           fail slew/func/slow_1p08V_125C: 147 pins over; worst u_interleaver.u_ram1.u_macro/A_DIN[56] 2.477 ns (at most 0.5952), u_interleaver.u_ram1.u_macro/A_DIN[40] 2.477 ns (at most 0.5952)
           fail capacitance/func/slow_1p08V_125C: 80 pins over; worst u_interleaver.ram_data[5]$_DFFE_PP_/Q 453.1 fF (at most 300), u_interleaver.ram_data[6]$_DFFE_PP_/Q 450.7 fF (at most 300)
   FAIL  slack        38 of 39 items passed, 379 s
           fail setup/func/slow_1p08V_125C: -0.47571 ns (at least 0), u_interleaver.write_half$_DFFE_PN0P_/Q to u_interleaver.u_ram1.u_macro/A_MEN; 1 of 10680 endpoints miss, by 0.4757 ns in all
   PASS  drc          3 of 3 items passed, 3438 s
   PASS  lvs          10 of 10 items passed, 1249 s
   PASS  ir           2 of 2 items passed, 952 s
   figures: bench_symbol_cycles=3.7291e+05 synth_cells=44016 die_area_um2=3.3643e+06 core_area_um2=3.2847e+06 cell_area_um2=7.728e+05 wire_length_um=2.9101e+06 power_mw=66.414 period_ns=8.695 setup_slack_ns=-0.47571 hold_slack_ns=0.043825 timed_endpoints=23017 exceptions=20 excepted_endpoints=2368 max_delays_ns=48.695
   SIGNOFF FAIL pechora_ofdm (not signed off): 25 passed; failed: slack, electrical, record; open: goals; not applicable: lock, frozen, rebuilt, levels, faults

The other checks passed: design, size, structure (the 9 constant read-data
bits and ``htrans[0]`` listed), bench, equiv, rtl, placement, crossings,
coverage (99.26% of lines, 97.72% of branches), grid, macros, antenna,
parasitics, corners, clocks, constrained, exceptions, sdc, routing, power
(66.41 mW at the typical corner on the workload run), gatesim, mutants. The
static drop was 0.10% on VSS and 0.09% on VDD. ``lock`` had nothing to
compare in the clone, and ``record`` failed because the run was not
recorded.

The setup miss is the F1 path again, and an electrical one: a nand2_1 and an
o21ai_1 in the enable cone of ``u_ram1`` each drive about 300 fF (slews of
2.8 and 4.4 ns). The slew and capacitance misses are the long nets between
the interleaver's registers in the central channel and its SRAMs: one
sg13g2_buf_1 drives a data bit to four A_DIN pins spread over 600 um of the
SRAM's edge, 500 um away. The project's own checks on F2's files::

   PASS: all 153859 instances in .../f2base/layout/final.odb use approved masters
   PASS: no control output of the RTL is unknown in 400 core cycles after reset
   PASS: no control output of .../f2base/layout/final.v is unknown in 400 core cycles after reset
   PASS: every grid segment and via is within the DC current limit  (worst Metal1 31.5%, vias 3.3%)
   core_clk     4798 registers, insertion delay mean 2.544 ns (2.380 to 2.737), skew 0.357 ns
   fabric_clk    169 registers, insertion delay mean 0.528 ns (0.518 to 0.537), skew 0.019 ns
   u_interleaver.u_ram0.u_macro             2.000    0.544  outside 0.6 to 1.0 ns
   u_interleaver.u_ram1.u_macro             1.992    0.552  outside 0.6 to 1.0 ns
   FAIL: 2 of 8 SRAM clock leads are outside the slow corner's limit
   PASS: all 16 chains of .../f2base/layout/final.v shift (4967 flops)
   Floorplan check passed: 247 checks, core 2145.6 x 1530.9 um, starting utilization 56.1%

The grid check first failed to run on F2: the OpenROAD Python binding found
no overload for ``dbBox.getBox()`` and ``dbTransform.apply()``, and the
solver's segments include stubs from the cells' rail pins to the rails and
segments inside the SRAMs. The check now places the macro pins itself,
reads the cells' rail pins, and leaves out the 36 segments and vias inside
SRAM outlines that no shape of the net holds, which it prints.


F3 and F4
---------

F3 is F2's placement (the same clean clone) with the back end run again at
commit 6f51ea3: the repair after global routing uses sign-off's Metal3 and
Metal5 capacitance. It inserted 778 buffers on 361 nets (F2: 506 on 275). Its
full sign-off was stopped for F4, after a run of the timing checks alone
(``--only slack,electrical,clocks``, 96 s)::

   FAIL  electrical   7 of 19 items passed, 96 s
           fail slew/func/slow_1p08V_125C: 51 pins over; worst u_interleaver.u_ram1.u_macro/A_DIN[54] 2.262 ns (at most 0.5952), u_interleaver.u_ram1.u_macro/A_DIN[38] 2.261 ns (at most 0.5952)
           fail capacitance/func/slow_1p08V_125C: 12 pins over; worst fanout11212/X 342.6 fF (at most 300), u_interleaver.u_ram1.u_macro/A_DOUT[21] 82.67 fF (at most 64)
   FAIL  slack        38 of 39 items passed, 96 s
           fail setup/func/slow_1p08V_125C: -0.17198 ns (at least 0), u_mapper.step[4]$_DFF_PN0_/Q to u_mapper.sample[14]$_DFFE_PN0P_/D; 5 of 10680 endpoints miss, by 0.4412 ns in all

On F3 the net of ``A_DIN[54]`` (``net11207``) was driven by an sg13g2_buf_1
at (50, 716) um and reached four A_DIN pins between x = 81 and 690 um at
y = 203 um, with 245 fF of wire; ``A_DOUT[21]`` drove 79 fF of wire to a
repair buffer 270 um away. The mapper path crossed four cells that each
drove about 200 fF.

F4 is commit 7b00043 in a clone of its own, from F2's placement (the front
files are unchanged since F2, which ``build/flow/inputs.sha`` confirmed): the
SRAM clock taps are chosen within 0.75 to 0.95 ns at the tree. Its tree
report::

   u_interleaver.u_ram0.u_macro delaynet_14_core_clk 0.826 0.326 ok
   u_interleaver.u_ram1.u_macro delaynet_14_core_clk 0.860 0.357 ok

Sign-off ran with ``--record`` and ``-j 12``::

   N/A   lock         there is no ../shared/lock, so nothing was compared
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 15 s
   PASS  placement    3 of 3 items passed, 38 s
   PASS  structure    7 of 7 items passed, 40 s
   PASS  antenna      1 of 1 items passed, 80 s
   PASS  bench        15 of 15 items passed, 88 s
   PASS  grid         7 of 7 items passed, 110 s
   PASS  parasitics   3 of 3 items passed, 120 s
   FAIL  electrical   7 of 19 items passed, 120 s
           fail slew/func/slow_1p08V_125C: 20 pins over; worst u_interleaver.u_ram1.u_macro/A_DIN[53] 1.753 ns (at most 0.5952), u_interleaver.u_ram1.u_macro/A_DIN[37] 1.752 ns (at most 0.5952)
           fail capacitance/func/slow_1p08V_125C: 13 pins over; worst fanout11199/X 336.2 fF (at most 300), u_interleaver.u_ram1.u_macro/A_DOUT[42] 81.9 fF (at most 64)
   PASS  slack        39 of 39 items passed, 125 s
   PASS  corners      12 of 12 items passed, 125 s
   PASS  crossings    7 of 7 items passed, 137 s
   PASS  macros       7 of 7 items passed, 138 s
   PASS  equiv        6 of 6 items passed, 142 s
   PASS  coverage     3 of 3 items passed, 168 s
   PASS  clocks       16 of 16 items passed, 229 s
   PASS  exceptions   3 of 3 items passed, 230 s
   PASS  constrained  19 of 19 items passed, 230 s
   PASS  sdc          21 of 21 items passed, 230 s
   PASS  gatesim      22 of 22 items passed, 466 s
   PASS  power        4 of 4 items passed, 582 s
   PASS  routing      6 of 6 items passed, 592 s
   PASS  mutants      2 of 2 items passed, 618 s
   PASS  ir           2 of 2 items passed, 688 s
   PASS  rtl          6 of 6 items passed, 697 s
   PASS  lvs          10 of 10 items passed, 923 s
   PASS  drc          3 of 3 items passed, 2755 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   OPEN  goals        0 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_symbol_cycles=3.7291e+05 synth_cells=44016 die_area_um2=3.3643e+06 core_area_um2=3.2847e+06 cell_area_um2=7.7728e+05 wire_length_um=2.9036e+06 power_mw=66.401 period_ns=8.695 setup_slack_ns=0.053794 hold_slack_ns=0.047597 timed_endpoints=23017 exceptions=20 excepted_endpoints=2368 max_delays_ns=48.695
   SIGNOFF FAIL pechora_ofdm (not signed off): 26 passed; failed: electrical; open: goals; not applicable: lock, frozen, rebuilt, levels, faults, record

Every check but ``electrical`` passed or is open on the pending list
(``goals``); ``lock`` had no lock to compare in the clone, and ``record``
wrote ``runs/signoff.csv``. The electrical misses now stand in
``signoff/pending`` with these figures.

The project's own checks on F4's files (``make own-checks
SIGNOFF_OUT=...``) all passed::

   PASS: all 153685 instances in .../layout/final.odb use approved masters
   PASS: no control output of the RTL is unknown in 400 core cycles after reset
   PASS: no control output of .../layout/final.v is unknown in 400 core cycles after reset
   left out: 36 segments and vias inside the outlines of 8 SRAMs that no shape of the net holds (the macros' own supply network)
   Metal1            1   22.8%  VDD Metal1 (667.695, 763.56) to (667.815, 763.17), 0.05915 mA over 0.26 um = 0.2275 mA/um
   PASS: every grid segment and via is within the DC current limit
   core_clk     4798 registers, insertion delay mean 2.547 ns (2.384 to 2.669), skew 0.285 ns
   fabric_clk    169 registers, insertion delay mean 0.528 ns (0.518 to 0.537), skew 0.019 ns
   u_interleaver.u_ram0.u_macro             1.663    0.883
   u_interleaver.u_ram1.u_macro             1.642    0.904
   u_output.u_ram0.u_macro                  1.808    0.739
   PASS: every SRAM clock lead is within the slow corner's limit
   core_clk     4798 registers, insertion delay mean 1.125 ns (1.037 to 1.197), skew 0.160 ns
   u_output.u_ram0.u_macro                  0.815    0.309
   PASS: every SRAM clock lead is within the fast corner's limit
   PASS: all 16 chains of .../layout/final.v shift (4967 flops)
   Floorplan check passed: 247 checks, core 2145.6 x 1530.9 um, starting utilization 56.1%

The leads at the slow corner span 0.739 to 0.904 ns and at the fast corner
0.309 to 0.394 ns. The worst setup path at the slow corner is an
output-buffer SRAM read (``u_output.u_ram1`` to ``u_output.dout_hold``,
+0.054 ns); the worst hold, at the fast corner, is inside the output stage
(+0.048 ns).
