Runs
====

Each row is one run of the flow or of the sign-off command that decided
something; the records beside this file give the tool's own lines. Slack is
at the slow corner (1.08 V, 125 C) with 5% OCV, 0.25 ns setup uncertainty and
ideal clocks unless the stage says otherwise. Placement runs stop after
detailed placement (3_5) or, where marked, global placement (3_3).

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
   ===== ======= ================ ========== =========== ======== ===== ===== =============================== =====================
