Release 1.0 (run F15)
=====================

Release 1.0 of ``pechora_ofdm`` is commit 955092c. The commits after it
add this record and the figures of run F15 to the documents, and change no
build input. Run F15 built and signed it off in the repository's
own checkout, with an empty ``build/`` (a link to a cache folder) and the
build machine's tools as they are installed::

   make signoff SIGNOFF_ARGS="--record -j 8"

The flow ran at 8 threads (``NUM_CORES``). The one invocation took 225
minutes and ``make`` reported no error:

.. table:: Stages of run F15

   ========================================= ============
   stage                                     end (min)
   ========================================= ============
   synthesis                                 5
   global routing with its repair            52
   base GDS                                  106
   ECO stage, one round, and its GDS         138
   ``signoff run`` verdict                   211
   own checks, hand-off views and check      225
   ========================================= ============

F13 took 106 minutes for the same work. The build machine had been
replaced since, and this one was slower at the same thread count: it
reached the end of global routing after 52 minutes against 30, took 54
minutes from there to the base GDS against 23, and sign-off's DRC took 73
minutes against 26, most of it in the kit's extra rules, which run on one
core.

A first start of F15 at the same commit was cut off in detailed routing,
when its machine was shut down. F15 was started again from an empty build
folder on the new machine. Run F14 (d1e7db2) had been stopped in detailed
routing, after its placement, clock tree and global route had matched F13's
message for message, so that the release could take the ECO change.

Sign-off
--------

::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 18 s
   PASS  structure    7 of 7 items passed, 45 s
   PASS  bench        15 of 15 items passed, 123 s
   PASS  equiv        6 of 6 items passed, 205 s
   PASS  crossings    7 of 7 items passed, 209 s
   PASS  placement    3 of 3 items passed, 267 s
   PASS  parasitics   3 of 3 items passed, 272 s
   PASS  electrical   19 of 19 items passed, 272 s
   PASS  slack        39 of 39 items passed, 277 s
   PASS  corners      12 of 12 items passed, 277 s
   PASS  grid         7 of 7 items passed, 300 s
   PASS  coverage     3 of 3 items passed, 326 s
   PASS  antenna      1 of 1 items passed, 345 s
   PASS  macros       7 of 7 items passed, 376 s
   PASS  exceptions   3 of 3 items passed, 646 s
   PASS  clocks       16 of 16 items passed, 647 s
   PASS  constrained  19 of 19 items passed, 647 s
   PASS  sdc          21 of 21 items passed, 649 s
   PASS  gatesim      22 of 22 items passed, 869 s
   PASS  routing      6 of 6 items passed, 939 s
   PASS  power        4 of 4 items passed, 967 s
   PASS  rtl          6 of 6 items passed, 1224 s
   PASS  ir           2 of 2 items passed, 1285 s
   PASS  lvs          10 of 10 items passed, 1448 s
   PASS  mutants      2 of 2 items passed, 1474 s
   PASS  drc          3 of 3 items passed, 4360 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_symbol_cycles=3.7291e+05 synth_cells=44639 die_area_um2=3.3643e+06 core_area_um2=3.2847e+06 cell_area_um2=8.2732e+05 wire_length_um=2.9579e+06 power_mw=66.536 period_ns=8.695 setup_slack_ns=0.76156 hold_slack_ns=0.066001 ...
   SIGNOFF PASS pechora_ofdm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``frozen``, ``rebuilt``, ``levels`` and ``faults`` have nothing to judge in
this configuration. The notes that the run printed name what its checks
left out:

* DRC did not check metal density, and the SRAMs are black boxes to DRC and
  LVS.
* ``equiv`` and ``rtl`` compared with ``scan_en`` at 0 and did not compare
  the ``scan_out`` ports. The scan chains are shifted by the own check.
* Power comes from activity without cell delays, so glitch power is left
  out. IR drop is static, with ideal supplies at the 420 VDD and 435 VSS
  feed points of ``signoff/pechora_ofdm.feed.toml``, where the chip's
  TopMetal2 straps cross the block's TopMetal1 straps.
* ``crossings`` did not search the ``shift`` mode, and took
  ``fabric_rst_n`` as listed with its reason.
* The router's own checker skips some LEF58_ENCLOSURE rules and held nets
  with a non-default rule to the LEF's spacing. The kit's DRC deck then
  passed on the GDS.
* Eight mutant survivors are listed, as in ``doc/verification.rst``.

The worst paths, per sign-off's report:

.. table:: Worst slack of run F15

   ============================ ================ ============ ============================================================
   check                        mode, corner     slack (ns)   path
   ============================ ================ ============ ============================================================
   setup                        func, slow       +0.762       ``u_engine.u_peak.g_lane[0].e2_im[11]`` to ``cross_im[14]``
   setup                        func, typical    +2.738       ``iq_ready`` to the output stage's clock gate
   setup                        func, fast       +3.409       as at the typical corner
   hold                         func, fast       +0.066       ``u_engine.u_bank1.data_q[59]`` to its SRAM's ``A_DIN[59]``
   hold                         shift, fast      +0.066       as in ``func``
   hold                         func, slow       +0.109       ``u_engine.u_bank3.data_q[58]`` to its SRAM's ``A_DIN[58]``
   ============================ ================ ============ ============================================================

IR drop read 0.118% (1.42 mV) on VDD at ``clkbuf_4_10_0_core_clk_regs``
and 0.098% (1.18 mV) on VSS. The worst clock pin slew at the typical corner
is 119.5 ps against 150 ps. Power is 66.5 mW at the typical corner on the
workload run.

Release bars
------------

The release bars were then judged on the same layout, with their own
output folder::

   signoff run signoff/pechora_ofdm.toml -D layout=build/flow/results/ihp-sg13g2/pechora_ofdm/eco --release -j 6 --out build/signoff-release

which left the kit's extra DRC rules out, as a release of over 10,000 cells
does, and compared the run's figures with those that F15 had just
recorded::

   PASS  drc          3 of 3 items passed, 1400 s
         note: the kit's extra rules were not run: this is a release of over 10,000 cells
         note: density was not checked
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS pechora_ofdm: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every other check passed as in F15's own run. The extra rules had passed
in F15's own sign-off run.

Own checks and hand-off views
-----------------------------

::

   PASS: all 151110 instances in .../signoff/pechora_ofdm/layout/final.odb use approved masters
   PASS: no control output of the RTL is unknown in 400 core cycles after reset
   PASS: no control output of .../layout/final.v is unknown in 400 core cycles after reset
   PASS: every grid segment and via is within the DC current limit
   PASS: every SRAM clock lead is within the slow corner's limit
   PASS: every SRAM clock lead is within the fast corner's limit
   PASS: all 16 chains of .../layout/final.v shift (5171 flops)
   PASS: the LEF reads back: 2166.200 x 1553.075 um, 181 pins as in the database, obstructions on Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1
   PASS: the GDS reads back: top cell pechora_ofdm 2166.200 x 1553.075 um, 199 cells, 8 SRAMs with their layout (15 subcells)
   PASS: pechora_ofdm_physical.v at slow_1p08V_125C with pechora_ofdm.func.sdc and cell Liberty 0.1.3 (sign-off's), 151110 instances, every driver with a load annotated (362 without one): worst setup 0.762 ns, hold 0.109 ns
   PASS: pechora_ofdm_physical.v at typ_1p20V_25C with pechora_ofdm.func.sdc and cell Liberty 0.1.3 (sign-off's), 151110 instances, every driver with a load annotated (362 without one): worst setup 2.765 ns, hold 0.081 ns
   PASS: pechora_ofdm_physical.v at fast_1p32V_m40C with pechora_ofdm.func.sdc and cell Liberty 0.1.3 (sign-off's), 151110 instances, every driver with a load annotated (362 without one): worst setup 3.428 ns, hold 0.066 ns
   PASS: pechora_ofdm_physical.v at slow_1p08V_125C with pechora_ofdm.shift.sdc and cell Liberty 0.1.3 (sign-off's), 151110 instances, every driver with a load annotated (362 without one): worst setup 32.067 ns, hold 0.109 ns
   PASS: pechora_ofdm.v at slow_1p08V_125C with pechora_ofdm.func.sdc and cell Liberty 0.1.3 (sign-off's), 51766 instances: worst setup 1.772 ns, hold -0.211 ns
   PASS: 294 port slacks of func_slow_1p08V_125C.model within 0.020 ns of func_slow_1p08V_125C.flat (largest difference 0.002 ns)
   PASS: 294 port slacks of func_fast_1p32V_m40C.model within 0.020 ns of func_fast_1p32V_m40C.flat (largest difference 0.001 ns)
   PASS: 64 port slacks of shift_slow_1p08V_125C.model within 0.020 ns of shift_slow_1p08V_125C.flat (largest difference 0.003 ns)
   PASS: 64 port slacks of shift_fast_1p32V_m40C.model within 0.020 ns of shift_fast_1p32V_m40C.flat (largest difference 0.003 ns)
   PASS: pechora_ofdm_physical.v at slow_1p08V_125C with pechora_ofdm.func.sdc and cell Liberty 0.1.4 (the kit's), 151110 instances, every driver with a load annotated (362 without one): worst setup 0.485 ns, hold 0.078 ns
   PASS: pechora_ofdm_physical.v at typ_1p20V_25C with pechora_ofdm.func.sdc and cell Liberty 0.1.4 (the kit's), 151110 instances, every driver with a load annotated (362 without one): worst setup 2.712 ns, hold 0.058 ns
   PASS: pechora_ofdm_physical.v at fast_1p32V_m40C with pechora_ofdm.func.sdc and cell Liberty 0.1.4 (the kit's), 151110 instances, every driver with a load annotated (362 without one): worst setup 3.389 ns, hold 0.047 ns
   PASS: pechora_ofdm_physical.v at slow_1p08V_125C with pechora_ofdm.shift.sdc and cell Liberty 0.1.4 (the kit's), 151110 instances, every driver with a load annotated (362 without one): worst setup 31.790 ns, hold 0.077 ns
   PASS: pechora_ofdm_physical.v at typ_1p20V_25C with pechora_ofdm.shift.sdc and cell Liberty 0.1.4 (the kit's), 151110 instances, every driver with a load annotated (362 without one): worst setup 34.762 ns, hold 0.058 ns
   PASS: pechora_ofdm_physical.v at fast_1p32V_m40C with pechora_ofdm.shift.sdc and cell Liberty 0.1.4 (the kit's), 151110 instances, every driver with a load annotated (362 without one): worst setup 35.247 ns, hold 0.047 ns

The Liberty models of both modes at all three corners were written, one
session each, and read back (179 pins each). With the standard-cell Liberty
that sign-off reads (revision 0.1.3), the flat netlist with its SPEF reads
sign-off's setup at the slow corner and sign-off's hold at every corner.
With the kit's revision 0.1.4 the block still meets setup and hold at every
corner in both modes, with 0.277 ns less setup at the slow corner.
The logical netlist (``pechora_ofdm.v``) read without parasitics only shows
that it links. Its hold figure is not a timing result.

The SRAM clock leads were 0.722 to 0.859 ns at the slow corner and 0.332
to 0.398 ns at the fast one, against 0.6 to 1.0 ns and 0.25 ns. The worst
grid current density was 23.7% of the limit, on Metal1.

``make views-check-bad``, run afterwards on F15's views, failed where it
must:

::

   FAIL: the hand-off SDC still depends on a file or helper outside it: set enc_ready_reference [mean_clock_arrival core_clk slow_1p08V_125C]
   DIFF enc_first          setup check   core_clk   flat    6.295  model    6.542  (+0.247 ns)
   FAIL: 293 of 294 port slacks differ by more than 0.020 ns between func_slow_1p08V_125C.flat and func_slow_1p08V_125C.model

The first line is the hand-off SDC generator refusing a mode SDC with a
sign-off helper call appended. The other two come from a model written
from an SDC that keeps ``set_driving_cell``, compared with the flat
netlist at the slow corner. ``make`` ended without an error, as the target
expects both to fail.

Changes since F13
-----------------

F13 (commit c06738e) was the first release candidate and signed off with
the same flow up to the routed base. Since then the ECO stage no longer
buffers by length (``eco.rst``), the hand-off SDC reads without the
sign-off command's helper, the views and the SRAM clock lead check take the
standard-cell Liberty that sign-off reads, and sign-off's IR analysis is fed
at the chip's TopMetal2 crossings. F15's ECO stage printed the same lines as
the study on F13's base (``before the ECO: setup 0.454 ns``, ``round 1: 479
instances new, resized or moved; 297 nets to route again``, ``after ECO
round 1: setup 0.451 ns ... hold 0.042 ns``), and sign-off read the same
setup, hold and wire length as that study.

``--record`` wrote the run's figures to ``runs/signoff.csv``:

.. table:: Recorded figures, F4, F13 and F15

   ==================== ============ ============ ============
   figure               F4           F13          F15
   ==================== ============ ============ ============
   setup slack          +0.054 ns    +0.716 ns    +0.762 ns
   hold slack           +0.048 ns    +0.066 ns    +0.066 ns
   cell area            777,280 um2  829,565 um2  827,325 um2
   wire length          2.904 m      2.961 m      2.958 m
   power                66.4 mW      66.6 mW      66.5 mW
   synthesized cells    44,016       44,639       44,639
   timed endpoints      23,017       23,884       23,884
   die area             3.364 mm2    3.364 mm2    3.364 mm2
   symbol cycles        372,910      372,910      372,910
   ==================== ============ ============ ============

.. table:: Other figures, F13 and F15

   ============================== ========================= =========================
   figure                         F13                       F15
   ============================== ========================= =========================
   instances in the routed block  151,383                   151,110
   ECO rounds                     2                         1
   IR drop, worst rail            0.115% (whole TopMetal1   0.118% (feed points)
                                  pin shapes fed)
   SRAM clock lead, slow          0.730 to 0.864 ns         0.722 to 0.859 ns
   SRAM clock lead, fast          0.334 to 0.400 ns         0.332 to 0.398 ns
   clock pin slew, typical        116.8 ps                  119.5 ps
   flat setup with revision 0.1.4 +0.431 ns                 +0.485 ns
   ============================== ========================= =========================

Antenna probe
-------------

The stricter copy of the kit's antenna deck that the sign-off command's notes describe
(it counts no diode) was run by hand on F15's GDS, as on F13's, in KLayout
at 4 threads in 19 minutes, beside sign-off. It found the same single net as on F13, the
input of an sg13g2_nand2b_1 near (1538.4, 720.2) um, at a cumulative ratio
of 200.04 against 200 from Metal3 up (Ant.b). A ratio of up to 220 may
stand by those notes. Sign-off's ``antenna`` check and the kit's own deck
pass.

Every figure in the README's targets table was compared with this run's
report and logs and agrees with it. The README's figures and
``doc/integration.rst`` name F15 and commit 955092c.
