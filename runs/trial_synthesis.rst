Trial synthesis: choosing BUTTERFLIES
=====================================

Run on the RTL of commit 0d83d13 with the flow's synthesis settings
(Yosys with ``read_slang``, ABC_AREA, the approved cell list in
DONT_USE_CELLS). ``BUTTERFLIES`` was
set in a build-time copy of the package for the two-butterfly netlist. Cells
are counted by ``flow/scripts/count_cells.py``, without buffers, ties and
macros.

.. table:: Cells of the synthesized netlist

   ============ ============ ====== ======= ============ ================
   BUTTERFLIES  logic cells  flops  buffers logic um2    Yosys and ABC
   ============ ============ ====== ======= ============ ================
   1            35,327       3,421  7,766   469,014      13 min 54 s
   2            56,097       4,297  58,842  715,760      25 min 53 s
   ============ ============ ====== ======= ============ ================

One butterfly is nearest the planned 32,000 cells (10% over, against 75%
over with two), so ``BUTTERFLIES`` is 1. The two-butterfly netlist is also
dominated by ABC's buffers, which came with the second clip lane's wide
multipliers.

The plan's estimate for the transform engine and peak unit was 15,000 plus
13,000 cells with two butterflies. Module-level syntheses of the units (generic
mapping onto the slow library, so only a guide) gave:

.. table:: Cells by unit, module-level synthesis

   ================================== ============= ===============
   unit                               one butterfly two butterflies
   ================================== ============= ===============
   transform engine with peak unit    23,322        41,802
   output stage                       4,979         4,979
   mapper                             993           993
   interleaver                        755           755
   configuration crossing             804           804
   AHB-Lite registers                 245           245
   symbol controller                  252           252
   ================================== ============= ===============

With one butterfly a 32-iteration symbol takes 372,742 cycles (bench run
``+test=workload``), under the 400,000 target for that size. The locked limit
still holds the two-butterfly target of 200,000, which is listed as pending.
