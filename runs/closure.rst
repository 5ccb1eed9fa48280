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
