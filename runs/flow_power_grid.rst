Power grid: Metal5 straps over the standard cells
=================================================

The first grid followed the plan to the letter: Metal1 rails, Metal5
horizontal straps every 37.8 um and TopMetal1 vertical straps every 75.6 um
over the whole core, with the rails joined to Metal5 and Metal5 to TopMetal1.
On the first floorplan (the two-butterfly netlist) pdngen stopped before the
SRAM grid was inserted:

.. code-block:: text

   [INFO PDN-0001] Inserting grid: core
   [WARNING PDN-0178] Remaining channel (10.0800, 457.1600) - (2256.9600, 1168.2400) on Metal1 for nets: VSS, VDD
   [ERROR PDN-0179] Unable to repair all channels.

Every free region of the core was reported as a channel. The rails run
horizontally, like the Metal5 straps, so the two layers never cross and
pdngen has nowhere to put a Metal1 to Metal5 via. Joining the rails to
TopMetal1 directly, with the Metal5 straps still in the core grid, did not help
either: pdngen then reported the rails between the straps as channels, in
bands 15 um high.

We now join the rails to TopMetal1 through stacked vias, and lay the Metal5
straps only over the SRAMs, where they cross the Metal4 supply pins. The
SRAM grid has 2 um straps every 15 um, so at least two cross the 39 um high
VDD! periphery strip whichever way up the SRAM stands.

.. table:: Grid runs

   =================================== ========================= ===================================
   grid                                pdngen                    supply check
   =================================== ========================= ===================================
   Metal5 straps in the core grid      PDN-0179, no shapes       not reached
   Metal5 straps over the SRAMs only   8 SRAM grids inserted     every SRAM Metal4 shape has a via
   =================================== ========================= ===================================

With the second grid the supply check (``flow/supply_check.tcl``) passes:

.. code-block:: text

   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.
   [INFO FLW-0542] every supply pin is on its net and every SRAM supply shape reaches the grid

The same check stops the flow on ``tests/cases/pdn_no_sram.tcl``, the core
grid without the SRAM grid (``make check-flow-bad``): 68 of 68 Metal4 shapes
of each VDD! and VSS! pin and 64 of 64 of each VDDARRAY! pin have no via, and
check_power_grid reports the floating shapes (PSM-0038, PSM-0069).

Not checked yet: static IR drop and the current density of the rails and the
stacked vias, which need a routed database with activity. The plan expects
Metal5 straps over the standard cells as well, so the drop analysis will show
whether the Metal1 rails between TopMetal1 straps 75.6 um apart are enough.
