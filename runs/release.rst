Release 1.0 (run F13)
=====================

Release 1.0 of ``pechora_ofdm`` is commit c06738e. Run F13 built and signed
it off from the repository's own checkout, with an empty ``build/`` (a link
to a cache folder) and the build machine's tools as they are installed::

   rm -rf build/*
   make signoff SIGNOFF_ARGS="--record -j 8"

The flow ran at 8 threads (``NUM_CORES``). The one invocation took 106
minutes: flow to GDS, the ECO stage, ``signoff run`` on the ECO's layout,
the own checks and the hand-off views with their check. ``make`` reported
no error. The run's stages, times and earlier starts are in
``closure.rst``.

Sign-off
--------

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 8 s
   PASS  structure    7 of 7 items passed, 20 s
   PASS  bench        15 of 15 items passed, 57 s
   PASS  crossings    7 of 7 items passed, 82 s
   PASS  equiv        6 of 6 items passed, 84 s
   PASS  antenna      1 of 1 items passed, 86 s
   PASS  placement    3 of 3 items passed, 96 s
   PASS  parasitics   3 of 3 items passed, 110 s
   PASS  electrical   19 of 19 items passed, 111 s
   PASS  corners      12 of 12 items passed, 112 s
   PASS  slack        39 of 39 items passed, 113 s
   PASS  grid         7 of 7 items passed, 118 s
   PASS  coverage     3 of 3 items passed, 119 s
   PASS  constrained  19 of 19 items passed, 170 s
   PASS  clocks       16 of 16 items passed, 171 s
   PASS  sdc          21 of 21 items passed, 172 s
   PASS  exceptions   3 of 3 items passed, 172 s
   PASS  macros       7 of 7 items passed, 183 s
   PASS  routing      6 of 6 items passed, 339 s
   PASS  power        4 of 4 items passed, 361 s
   PASS  gatesim      22 of 22 items passed, 376 s
   PASS  ir           2 of 2 items passed, 419 s
   PASS  rtl          6 of 6 items passed, 461 s
   PASS  lvs          10 of 10 items passed, 464 s
   PASS  mutants      2 of 2 items passed, 565 s
   PASS  drc          3 of 3 items passed, 1561 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pechora_ofdm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``frozen``, ``rebuilt``, ``levels`` and ``faults`` have nothing to judge in
this configuration. The notes that the run printed name what its checks
left out:

* DRC did not check metal density, and the SRAMs are black boxes to DRC and
  LVS.
* ``equiv`` and ``rtl`` compared with ``scan_en`` at 0 and did not compare
  the ``scan_out`` ports. The scan chains are shifted by the own check.
* Power comes from activity without cell delays, so glitch power is left
  out. IR drop is static, with ideal supplies at the TopMetal1 pin shapes.
* ``crossings`` did not search the ``shift`` mode, and took
  ``fabric_rst_n`` as listed with its reason.
* The router's own checker skips some LEF58_ENCLOSURE rules and held nets
  with a non-default rule to the LEF's spacing. The kit's DRC deck then
  passed on the GDS.
* Eight mutant survivors are listed, as in ``doc/verification.rst``.

The release bars were then judged on the same layout, with their own
output folder::

   signoff run signoff/pechora_ofdm.toml -D layout=build/flow/results/ihp-sg13g2/pechora_ofdm/eco --release -j 6 --out build/signoff-release

which left the kit's extra DRC rules out, as a release of over 10,000 cells
does, and compared the run's figures with those that F13 had just recorded::

   PASS  drc          3 of 3 items passed, 597 s
         note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS pechora_ofdm: 30 passed; not applicable: frozen, rebuilt, levels, faults

The extra rules had passed in F13's own sign-off run.

Own checks and hand-off views
-----------------------------

::

   PASS: all 151383 instances in .../signoff/pechora_ofdm/layout/final.odb use approved masters
   PASS: no control output of the RTL is unknown in 400 core cycles after reset
   PASS: no control output of .../layout/final.v is unknown in 400 core cycles after reset
   PASS: every grid segment and via is within the DC current limit
   PASS: every SRAM clock lead is within the slow corner's limit
   PASS: every SRAM clock lead is within the fast corner's limit
   PASS: all 16 chains of .../layout/final.v shift (5171 flops)
   PASS: the LEF reads back: 2166.200 x 1553.075 um, 181 pins as in the database, obstructions on Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1
   PASS: the GDS reads back: top cell pechora_ofdm 2166.200 x 1553.075 um, 199 cells, 8 SRAMs with their layout (15 subcells)
   PASS: pechora_ofdm_physical.v at slow_1p08V_125C with pechora_ofdm.func.sdc, 151383 instances, every driver with a load annotated (362 without one): worst setup 0.431 ns, hold 0.077 ns
   PASS: pechora_ofdm_physical.v at fast_1p32V_m40C with pechora_ofdm.func.sdc, 151383 instances, every driver with a load annotated (362 without one): worst setup 3.423 ns, hold 0.049 ns
   PASS: 294 port slacks of func_slow_1p08V_125C.model within 0.020 ns of func_slow_1p08V_125C.flat (largest difference 0.002 ns)
   PASS: 294 port slacks of func_fast_1p32V_m40C.model within 0.020 ns of func_fast_1p32V_m40C.flat (largest difference 0.001 ns)
   PASS: 64 port slacks of shift_slow_1p08V_125C.model within 0.020 ns of shift_slow_1p08V_125C.flat (largest difference 0.003 ns)
   PASS: 64 port slacks of shift_fast_1p32V_m40C.model within 0.020 ns of shift_fast_1p32V_m40C.flat (largest difference 0.003 ns)

The Liberty models of both modes at all three corners were written and read
back (179 pins each). The netlist read-back with its SPEF in OpenSTA is a
link and annotation check of the hand-off files, and its worst setup path
at the slow corner is sign-off's worst (``e2_im[12]`` to ``cross_im[14]``
in the PAPR engine's peak lane). It reads 0.431 ns there against sign-off's
0.716 ns. The data arrives within 0.03 ns of sign-off's time, and the
capturing clock arrives 0.28 ns earlier, behind the engine's clock gate.
Turning on clock reconvergence pessimism removal explicitly changed
nothing. The cause of the difference was not traced, so a chip team that
times the block flat from the hand-off files should expect about 0.3 ns
less setup slack on this path than sign-off reports. The logical netlist
(``pechora_ofdm.v``) was also read back without parasitics, where hold
reads -0.250 ns. That line only shows that it links and is not a timing
result.

``make views-check-bad``, run afterwards on F13's views, failed as it must
on a model written from an SDC that keeps ``set_driving_cell``::

   FAIL: 293 of 294 port slacks differ by more than 0.020 ns between func_slow_1p08V_125C.flat and func_slow_1p08V_125C.model

Figures before and after
------------------------

``--record`` wrote the run's figures to ``runs/signoff.csv``. Against the
figures recorded before (run F4):

.. table:: Recorded figures, F4 and F13

   ==================== ============ ============
   figure               F4           F13
   ==================== ============ ============
   setup slack          +0.054 ns    +0.716 ns
   hold slack           +0.048 ns    +0.066 ns
   cell area            777,280 um2  829,565 um2
   wire length          2.904 m      2.961 m
   power                66.4 mW      66.6 mW
   synthesized cells    44,016       44,639
   timed endpoints      23,017       23,884
   die area             3.364 mm2    3.364 mm2
   symbol cycles        372,910      372,910
   ==================== ============ ============

Every figure in the README's targets table was compared with this run's
report and logs and agrees with it. The README's figures and
``doc/integration.rst`` name F13 and commit c06738e.
