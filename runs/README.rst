Runs
====

Each row is one run of the flow or of the sign-off command that decided
something; the records beside this file give the tool's own lines. Slack is
at the slow corner (1.08 V, 125 C) with 5% OCV, 0.25 ns setup uncertainty and
ideal clocks unless the stage says otherwise. Placement runs stop after
detailed placement (3_5) or, where marked, global placement (3_3). From F1
on, WNS and hold are sign-off's (slow corner with maximum RC for setup, fast
corner with minimum RC for hold), on parasitics extracted from the routed
layout; ovfl is global-route overflow and DRC the detailed router's count.
rtl_freeze.rst declares the RTL freeze and the outline of the frozen netlist.
The G runs of release 1.1 give sign-off's figures where they reached it
(G7 in full, G9 in part), and otherwise the timing ECO stage's own (its
extraction at sign-off's corners).

.. table:: Runs

   ===== ======= ================ ========== =========== ======== ===== ===== =============================== =====================
   run   commit  stage reached    WNS (ns)   TNS (ns)    hold     ovfl  DRC   area                            record
   ===== ======= ================ ========== =========== ======== ===== ===== =============================== =====================
   T1    0d83d13 synthesis        n/a        n/a         n/a      n/a   n/a   35,327 logic cells, 469,014 um2 trial_synthesis.rst
   T2    0d83d13 synthesis (B=2)  n/a        n/a         n/a      n/a   n/a   56,097 logic cells, 715,760 um2 trial_synthesis.rst
   P1    0d83d13 3_3 + buffering  -13.92     -4,624.65   n/a      n/a   n/a   core 2,146 x 1,531 um           placement_p1.rst
   P2    cacd98a 3_5              -2.94      -89.59      n/a      n/a   n/a   core 2,146 x 1,531 um           placement_p2_p3.rst
   P3    ed54c42 3_5              -3.27      -58.62      n/a      n/a   n/a   core 2,146 x 1,531 um           placement_p2_p3.rst
   P4    64ed4a2 3_5              +0.22      0.00        n/a      n/a   n/a   core 2,147 x 1,531 um, 57%      placement_p4.rst
   E1    64ed4a2 early sign-off   n/a        n/a         n/a      n/a   n/a   PARTIAL, no failure             placement_p4.rst
   P5    00ca57e 3_5 in CI        +0.06      0.00        n/a      n/a   n/a   core 2,146 x 1,531 um, 57%      placement_p5.rst
   F1    52596b2 GDS, sign-off    -0.158     n/a         +0.030   0     0     105 slew, 81 capacitance misses full_pass.rst
   L2    74d797d routed only      n/a        n/a         n/a      0     0     wire capacitance fit            full_pass.rst
   F2    b85e8d3 GDS, sign-off    -0.476     n/a         +0.044   0     0     147 slew, 80 capacitance misses full_pass.rst
   F3    6f51ea3 GDS, timing only -0.172     n/a         n/a      0     0     51 slew, 12 capacitance misses  full_pass.rst
   F4    7b00043 GDS, sign-off    +0.054     0.00        +0.048   0     0     20 slew, 13 capacitance misses  full_pass.rst
   F5    a042fec GDS, timing only +0.054     0.00        +0.048   0     0     F4 rebuilt, same figures        closure.rst
   F6    ee85b54 global route     n/a        n/a         n/a      64    n/a   11% more wire, stopped          closure.rst
   F7    220a932 global route     n/a        n/a         n/a      787   n/a   bands 80% full                  closure.rst
   F8    2bbf723 global route     n/a        n/a         n/a      0     n/a   incremental route failed        closure.rst
   F9    305f851 GDS, timing only +0.043     n/a         -0.188   0     0     3 slew, 7 capacitance misses    closure.rst
   F9e   a23d552 ECO, sign-off    +0.296     0.00        +0.066   0     0     1 slew, 6 capacitance, 1 clock  closure.rst
                                                                              slew miss
   F10   648d400 global route     n/a        n/a         n/a      0     n/a   DRT-9419 in the timing repair   closure.rst
   F11   3cea359 detailed route   n/a        n/a         n/a      0     0     clock buffers at 300 um         closure.rst
   F11e  ab5f161 ECO, sign-off    +0.269     0.00        +0.066   0     0     1 slew, 6 capacitance misses,   closure.rst
                                                                              clock pins clean
   F12   c06738e ECO, sign-off    +0.716     0.00        +0.066   0     0     no miss, preview in a clone     closure.rst
   F13   c06738e ECO, sign-off    +0.716     0.00        +0.066   0     0     SIGNOFF PASS, first release     release.rst
                                                                              candidate
   F13n  955092c ECO, timing only +0.762     0.00        +0.066   0     0     F13's base, ECO without length  eco.rst
                                                                              rule, one round
   F14   d1e7db2 detailed route   n/a        n/a         n/a      0     n/a   as F13 to global route, stopped release.rst
                                                                              for the ECO change
   F15   955092c ECO, sign-off    +0.762     0.00        +0.066   0     0     SIGNOFF PASS, release 1.0       release.rst
   G1    8db25f8 detailed route   n/a        n/a         n/a      n/a   n/a   1.1 patch, clock leaves up to   release_1_1.rst
                                                                              709 um away, stopped
   G2    8db25f8 ECO round 2      -3.565     -109.326    +0.047   n/a   0     1.1 patch without unit anchors, release_1_1.rst
                                                                              RSZ-0074 in round 2
   G3    4d545d3 ECO round 1      -12.733    -380.508    +0.020   n/a   0     1.1 patch with unit anchors,    release_1_1.rst
                                                                              before the timing ECO; equiv
                                                                              and frozen pass
   G4    c0d3cc6 ECO round 1      -3.437     -92.154     -0.007   n/a   0     two-stage RTL, repair before    release_1_1.rst
                                                                              routing on the placement
                                                                              estimate; stopped in round 1
   G5    7e20e75 detailed route   n/a        n/a         n/a      n/a   n/a   cross-unit pull left out, 1.0   release_1_1.rst
                                                                              ns margin; stopped
   G6    f96a749 repair           n/a        n/a         n/a      n/a   n/a   scaled wire parasitics,         release_1_1.rst
                                                                              ODB-0373 on an old path
   G7    8f50e3e sign-off         -1.453     -19.54      -0.053   n/a   0     two-stage RTL, repair at scaled release_1_1.rst
                                                                              parasitics; layout before the
                                                                              timing ECO (RSZ-0074); DRC,
                                                                              LVS, equiv, frozen pass
   G8    dfdbe1c detailed route   n/a        n/a         n/a      n/a   42    leaves by unit, scan_en out of  release_1_1.rst
                                                                              the repair; -0.758 ns at scaled
                                                                              parasitics; stopped in routing
   G7t   4b177fe timing stage DR  n/a        n/a         n/a      n/a   307   own timing stage on G7's patch: release_1_1.rst
                                                                              +0.322 ns on the estimate after
                                                                              82 buffers; route stopped
   G9    e95d5ea sign-off, part   -0.995     -6.196      +0.065   n/a   0     G8's stage routed clean; hold,  release_1_1.rst
                                                                              clock slew, frozen pass; 2,114
                                                                              nets rerouted
   G9t   4b177fe timing stage DR  n/a        n/a         n/a      n/a   3,872 timing stage on G9: +0.328 ns   release_1_1.rst
                                                                              on the estimate; route stopped
   F16   1a85cb0 ECO, sign-off    +0.762     0.00        +0.066   0     0     SIGNOFF PASS, F15's layout      fabric_reset.rst
                                                                              with fabric_rst_n timed, and
                                                                              the release bars
   ===== ======= ================ ========== =========== ======== ===== ===== =============================== =====================
