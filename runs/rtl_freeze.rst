RTL freeze
==========

The RTL is frozen as of commit 00ca57e, the last commit that changed it
(``rtl/`` and ``design.json``). The files that ``design.json`` lists hash to
``aa30538ac482b9c1`` (the first 16 hexadecimal digits of the SHA-256 of the
files concatenated in their listed order). From here on an RTL change needs a
reason from a report, a review finding or a failing test, named in its
commit message and in ``doc/design_review.rst``.

Why now
-------

The first full pass (scan, clock trees, routing, GDS and the sign-off in both
modes, runs F1 to F4) asked for no RTL change:

* Timing: on F4, setup is met at every corner in both modes (+0.054 ns at
  the slow corner with maximum RC, an output-buffer SRAM read) and hold too
  (+0.048 ns at the fast corner). The misses of F2 and F3 (-0.476 and
  -0.172 ns) were gates driving long wires with too little buffering, which
  the back-end changes of F3 and F4 removed, not logic depth (runs/full_pass.rst).
* The slew and capacitance misses left on F4 are long nets between the
  central channel and the interleaver's SRAMs: placement and repair work.
* Sign-off's logic checks pass on the routed netlist of F2 and F4: design,
  structure (with 9 constant read-data bits and the unread ``htrans[0]``
  listed), crossings, equivalence with the synthesized netlist and with the
  RTL, the bench and the gate-level runs.
* Coverage of the RTL by the top-level bench: 99.26% of lines and 97.7% of
  branches against the 90% target, with no exclusion (sign-off's coverage
  check on F2; it passed again on F4, and CI runs it since this freeze).
* The bench's 32-iteration symbol takes 372,910 cycles, under the 400,000 of
  the one-butterfly configuration.

Outline of the frozen netlist
-----------------------------

The flow sizes the core from the scanned netlist at 56% starting utilization
and an aspect ratio of 1.4:1 (``flow/floorplan.tcl``). Run F2 (a clean clone,
this freeze's netlist) printed::

   [INFO FLW-0514] cells 641412 um2 and SRAMs 1200819 um2 give a core of 2145.60 x 1530.90 um, die 2166.20 x 1553.08 um
   Floorplan check passed: 247 checks, core 2145.6 x 1530.9 um, starting utilization 56.1%

.. table:: Outline (run F2)

   ======= ============ ============ ========= =============
   area    width (um)   height (um)  mm2       aspect ratio
   ======= ============ ============ ========= =============
   core    2,145.60     1,530.90     3.285     1.40
   die     2,166.20     1,553.08     3.364     1.39
   ======= ============ ============ ========= =============

The die adds the 10.08 um core margin on each side, rounded to the rows and
the placement grid.
