Release of the AHB bus reset (run F16)
======================================

The AHB address-phase registers (``data_active``, ``data_write``,
``data_error`` and ``data_word[3:0]`` in ``ahb_registers``) take
``fabric_rst_n`` straight from the pin, so that a transfer in the first
cycle after its release is captured (design review R13). That is safe only
when the pin is released synchronously to ``fabric_clk`` with the bus idle,
as AHB-Lite asks of HRESETn. The SDCs of release 1.0 bounded both reset pins
by one core period with no clock and no hold check, so recovery and removal
at these registers were never checked against ``fabric_clk``, and the
crossing entry for them gave a reason that the design does not support (it
said ``ahb_hreadyout`` gates the capture, which it does not).

Fix
---

Commit 1a85cb0 gives ``fabric_rst_n`` the AHB inputs' budget in the
functional SDC (``set_input_delay`` of 10 ns, and 0 ns for hold, from the
mean ``fabric_clk`` arrival) and takes it out of the reset pins' bound,
which ``core_rst_n`` keeps. Both sign-off configurations gain the port's
budget entry, and the crossing entry of the seven registers now states the
release rule and that the release is timed. The shift SDC keeps both pins
bounded, because the tester moves them only with the clocks still. No RTL
or flow script changed.

Run
---

Run F16 was ``make signoff SIGNOFF_ARGS="--record -j 8"`` in a clean
clone of commit 1a85cb0 with an empty build folder, at 8 threads. The
constraints are an input of the whole flow, so it ran from synthesis. A
rebuild of F15's layout from commit 1285869 (the release 1.0 constraints)
ran beside it as ``make eco``, which slowed both.

.. table:: Stages of run F16

   ========================================= ============
   stage                                     end (min)
   ========================================= ============
   synthesis                                 6
   global routing with its repair            69
   base GDS                                  121
   ECO stage, one round, and its GDS         148
   ``signoff run`` verdict                   204
   own checks, hand-off views and check      221
   ========================================= ============

The new constraints moved no cell or wire. Every stage's database up to
the clock tree, and the routed and filled ones, had the same checksum in
both runs. The global routing logs matched but for run times, and the ECO
stage reported the same figures in both (478 hold buffers, 297 nets
rerouted, setup +0.451 ns and hold +0.042 ns on the stage's own
extraction). The DEF written from the final databases of both runs is
byte-identical, and ``strmcmp`` finds the two final GDS files equal. So the
layout that release 1.0 handed over is the one F16 signed off.

Recovery and removal at the registers
-------------------------------------

Sign-off's timing of the same layout, before and after the change
(``sta.tsv`` of each corner, paths that start at ``fabric_rst_n``). The
before column is ``signoff run signoff/pechora_ofdm.toml --only slack`` at
commit 1285869 on the rebuilt F15 layout (setup +0.762 ns and hold
+0.066 ns, F15's figures).

.. table:: Paths from ``fabric_rst_n`` in the functional mode

   ===================================== ======================== ==============================
   check                                 before (1285869)         after (F16)
   ===================================== ======================== ==============================
   recovery, seven address-phase         +7.490 ns slow, bound of +8.139 ns slow, +8.941 ns
   registers                             one core period, no      fast, against ``fabric_clk``
                                         clock
   recovery, reset synchronizer          +8.079 ns slow, bound    +8.733 ns slow
   removal, seven address-phase          not timed                +0.979 ns slow, +0.549 ns
   registers                                                      typical, +0.313 ns fast
   removal, reset synchronizer           not timed                +0.116 ns fast
   early run's note "timed by            ``core_rst_n``,          ``core_rst_n``
   set_max_delay alone"                  ``fabric_rst_n``
   ===================================== ======================== ==============================

The crossings check still takes the seven registers under their
``other`` entry, because ``fabric_rst_n`` stays named in the reset
synchronizer's entry and so counts as asynchronous there. The entry now
gives the release rule as its reason.

Sign-off
--------

The sign-off run of F16 (``build/signoff/pechora_ofdm/report.json`` of the
clone)::

   N/A   frozen       the configuration freezes nothing
   N/A   lock         there is no ../shared/lock, so nothing was compared
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 18 s
   PASS  structure    7 of 7 items passed, 42 s
   PASS  bench        15 of 15 items passed, 108 s
   PASS  equiv        6 of 6 items passed, 147 s
   PASS  crossings    7 of 7 items passed, 155 s
   PASS  slack        39 of 39 items passed, 245 s
   PASS  clocks       16 of 16 items passed, 396 s
   PASS  constrained  19 of 19 items passed, 396 s
   PASS  sdc          21 of 21 items passed, 397 s
   PASS  gatesim      22 of 22 items passed, 700 s
   PASS  ir           2 of 2 items passed, 985 s
   PASS  lvs          10 of 10 items passed, 1134 s
   PASS  mutants      2 of 2 items passed, 1197 s
   PASS  drc          3 of 3 items passed, 3315 s
   figures: ... setup_slack_ns=0.76156 hold_slack_ns=0.066001 timed_endpoints=23883 exceptions=20 excepted_endpoints=2394 ...
   SIGNOFF PASS pechora_ofdm: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The lines of the other checks (placement, parasitics, electrical, antenna,
corners, grid, macros, exceptions, routing, power, rtl, coverage, goals)
read PASS as well. The clone had no copy of the locked limits beside it, so
``lock`` was not compared in this run. It passed in the project's own
checkout at the same commit (``signoff run signoff/pechora_ofdm.toml --only
lock``, 2 of 2) and in the release bars below.

Every figure that ``--record`` wrote to ``runs/signoff.csv`` equals F15's
but two. ``excepted_endpoints`` fell from 2,414 to 2,394, because the
reset pin's bound no longer covers the fabric domain's paths, and
``timed_endpoints`` from 23,884 to 23,883. The endpoint that went is the
``A_N`` pin of the test-mode reset gate ``_66826_`` (sg13g2_nand2b_1 with
``test_mode`` on ``B``), which the functional mode holds constant and which
only the old bound from the pin had made an endpoint.

The release bars were judged on the same layout from the project's
checkout::

   signoff run signoff/pechora_ofdm.toml -D layout=build/flow/results/ihp-sg13g2/pechora_ofdm/eco --release -j 6 --out build/signoff-release

which left the kit's extra DRC rules out, as a release of over 10,000 cells
does, and compared the figures with those F16 had just recorded::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  drc          3 of 3 items passed, 1316 s
         note: the kit's extra rules were not run: this is a release of over 10,000 cells
         note: density was not checked
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS pechora_ofdm: 30 passed; not applicable: frozen, rebuilt, levels, faults

The extra rules had passed in F16's own run. Sign-off of the release 1.1
configuration, which took the same constraint changes, was not run, as no
1.1 layout exists.

Own checks and views
--------------------

``make signoff`` then ran the project's own checks and the views, and every
line read PASS:

* approved list: all 151,110 instances on the approved masters;
* four-state: no control output unknown after reset, RTL and final netlist;
* grid current, SRAM clock lead at the slow and fast corners;
* scan: all 16 chains shift (5,171 flip-flops);
* views: LEF, GDS, both SDCs, netlists and the Liberty models read back.
  The functional models now have 90 setup and 89 hold arcs, among them
  ``fabric_rst_n`` against ``fabric_clk``.

``make views-check``::

   PASS: 296 port slacks of func_slow_1p08V_125C.model within 0.020 ns of func_slow_1p08V_125C.flat (largest difference 0.002 ns)
   PASS: 296 port slacks of func_fast_1p32V_m40C.model within 0.020 ns of func_fast_1p32V_m40C.flat (largest difference 0.001 ns)
   PASS: 64 port slacks of shift_slow_1p08V_125C.model within 0.020 ns of shift_slow_1p08V_125C.flat (largest difference 0.003 ns)
   PASS: 64 port slacks of shift_fast_1p32V_m40C.model within 0.020 ns of shift_fast_1p32V_m40C.flat (largest difference 0.003 ns)
   not compared: 1 ports with bounds (core_rst_n)

F15 compared 294 port slacks in the functional mode and left both resets
out as bounds. The two more are the setup and hold slack of
``fabric_rst_n``.

Not checked here: the release 1.1 ECO was not run on F16's database. It
starts from the same layout, so its scripts apply unchanged.
