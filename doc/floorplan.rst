Pechora-OFDM floorplan and clocking
===================================

This document derives the outline, the SRAM rows, the channel heights, the
pins and the power grid of ``pechora_ofdm`` from the synthesized design. The
scripts in ``flow/`` compute every figure below at build time. The outline
is that of run F2, on the netlist of the RTL freeze (runs/rtl_freeze.rst);
the SRAM and channel figures below it are those of placement run P4, on an
RTL that differed only in its clock-gate reset.

Outline
-------

The core is sized from the scanned netlist at 56% utilization and an aspect
ratio of 1.4:1. After scan replacement the standard cells take
641,412 um2 and the eight SRAMs 1,200,819 um2 (784.48 x 191.34 um each), so
the core is (641,412 + 1,200,819) / 0.56 = 3.29 mm2:

.. table:: Outline (run F2)

   ======= ============== ============== ==========
   area    width (um)     height (um)    mm2
   ======= ============== ============== ==========
   core    2,145.60       1,530.90       3.285
   die     2,166.20       1,553.08       3.364
   ======= ============== ============== ==========

The die adds a margin of about 10 um on every side. Since the RTL freeze
the outline is fixed in ``flow/config.mk`` (``DIE_AREA`` and ``CORE_AREA``),
so a later RTL change keeps it. The per-SRAM write registers of design
review R19 raised the starting utilization to 56.6%, and the floorplan
check allows at most 57% before the outline has to be derived again.

SRAM rows
---------

``flow/macros.tcl`` finds the SRAMs by instance name and places them in four
rows of two, flush with the west and east core edges, each with a 20 um
halo:

.. table:: SRAM placement

   ===== ====================== ====================== ============
   row   west                   east                   orientation
   ===== ====================== ====================== ============
   A     IL0 (interleaver half) OB0 (output buffer)    R0, pins down
   B     B0 (PAPR bank)         B1 (PAPR bank)         R0, pins down
   C     B2 (PAPR bank)         B3 (PAPR bank)         MX, pins up
   D     IL1 (interleaver half) OB1 (output buffer)    MX, pins up
   ===== ====================== ====================== ============

All four PAPR banks face the central channel, where the transform engine
sits between them. The interleaver and output buffers face the north and
south channels, which hold only their port registers. Between the two
columns a centre strip of 2,146.56 - 2 x 784.48 = 577.6 um runs the full
height of the core.

Channel heights
---------------

The outer channels are sized from the port logic of the SRAMs that face
them (the cells on the nets of their signal pins) at 55% local density, in
whole rows of 3.78 um, plus a halo on each side. The central channel takes
the rest of the height:

.. table:: Channels (run P4)

   ========== =========== ======================================================
   channel    height (um) content
   ========== =========== ======================================================
   north      66.46       5,206 and 10,335 um2 of IL0 and OB0 port logic
   central    632.62      all other logic, with the centre strip
   south      66.46       5,206 and 10,335 um2 of IL1 and OB1 port logic
   ========== =========== ======================================================

The central channel and the centre strip hold 611,879 um2 of logic in
1,748,064 um2 of free area, 35.0% before the clock tree and repair, well
under the 55% limit of the plan (design review R7). The script stops the
flow if that density passes 55%.

SRAM port cells
---------------

Every SRAM signal pin has its port cell placed in line with the pin, just
outside the keep-out (``flow/port_cells.tcl``, before the first global
placement). A port cell is the register or gate that alone drives an input
pin (address, enables, write data, bit mask), together with the hold mux of
a register with an enable, or the register that alone captures an output
pin. The cells are fixed while global placement runs, so that it pulls
their fan-in towards the SRAM edge, and released afterwards for repair and
legalization. Gates that feed several SRAMs, such as the bank crossbar's
muxes, stay free. Without this the port registers sat among their fan-in in
the centre strip, on average 170 to 340 um from their pins (run F5), and a
write data bit reached four interleaver pins spread over 600 um of the SRAM
edge.

Pins
----

``flow/pins.tcl`` puts the encoder and AHB-Lite pins on the west edge and
the up-converter and strobe pins on the east edge, all within the span of
the central channel (between the keep-outs of rows B and C). ``core_clk``
and ``core_rst_n`` sit within 20 um of the middle of the north edge, and the
scan ports within 60 um of the middle of the south edge. The script fails if
any signal port is left without a side.

Power grid
----------

The standard cells are fed by Metal1 rails joined by stacked vias to
TopMetal1 straps (2.2 um wide, 75.6 um pitch), which are the block's supply
pins. Metal5 runs parallel to the rails on this kit, so a Metal5 strap could
reach the rails only through TopMetal1; we therefore lay Metal5 straps
(2.0 um wide, 15 um pitch) over the SRAMs alone, where they cross the SRAMs'
upright Metal4 supply pins (VDD!, VDDARRAY!, VSS!) and join TopMetal1 above.
TopMetal2 is left to the chip. The flow checks that every supply pin is on
its net and that every SRAM supply shape reaches the grid. Sign-off's IR
analysis feeds the straps where the chip's TopMetal2 straps, taken every
100 um for each net, would cross them (``scripts/gen_feed_points.py``).

Scan chains
-----------

``flow/floorplan.tcl`` replaces every flip-flop with its scan twin before
the power grid exists (scan_replace fails on this kit once the grid is
built). After the first global placement ``flow/scan_stitch.tcl`` stitches
the chains by location: the flip-flops of each clock are ordered along a
serpentine through 40 um horizontal strips and cut into chains of equal
length, so that no chain mixes clocks and no lock-up latch is needed.

.. table:: Scan chains

   ============== ============ ====================== ==============================
   chains         clock        length (flip-flops)    ports
   ============== ============ ====================== ==============================
   0 to 14        core_clk     319 or 320             scan_in[0:14], scan_out[0:14]
   15             fabric_clk   169                    scan_in[15], scan_out[15]
   ============== ============ ====================== ==============================

No chain ends on the first stage of a synchronizer (``sync_cell`` or
``reset_sync``): such a flip-flop would be moved one place up its chain. The
scan outputs leave the tie cells that held them low in the RTL and are
driven by an sg13g2_and2_1 of the chain's last flip-flop and ``scan_en``, so
that they stay low in functional use as in the RTL (Pechora-OFDM interface,
ports). The flow reads the functional constraints with ``scan_en`` free
(``constraints/pechora_ofdm.flow.sdc``), so that the paths from each Q to the
next scan data input get hold repair at the fast corner; the functional and
shift modes of sign-off hold ``scan_en`` by case analysis. The path from
``scan_en`` through those gates to the scan outputs therefore exists only in
the flow, and the flow constraints declare it false: held constant in both
sign-off modes, ``scan_en`` never launches a transition that a scan output
port captures. ``scripts/scan_shift.py`` shifts a pattern through every chain of
the final netlist.

Clocking
--------

Both clocks enter from ports: ``core_clk`` at the north edge and
``fabric_clk`` on the west edge beside the AHB-Lite pins. Every unit's clock
passes through a ``clock_gate`` (sg13g2_slgcp_1), and the port-event
registers run on the free-running clocks.

The clock tree stage (``flow/backend.mk``) builds both trees with clusters
of at most 8 sinks, the kit's fanout limit, and buffers every 100 um at the
root. The SRAMs are clocked ahead of their registers (design review R9):

1. ``flow/cts_pre.tcl`` takes the eight SRAM clock pins off their nets
   (``u_engine.engine_clk`` behind the engine's clock gate for the four PAPR
   banks, ``core_clk`` for the interleaver and output buffers) before the
   tree is built, so that the tree builder balances the registers alone.
2. ``flow/cts_post.tcl`` reads the SDC again with the tree in place, so
   that the port budgets follow the tree, and drives each SRAM clock pin
   from a new sg13g2_buf_16 on the net of that SRAM's old clock tree whose
   arrival gives the lead nearest 0.8 ns at the slow corner, with a small
   weight on distance. Each lead is judged as sign-off is expected to see
   it: the tree's estimate plus the step that the same SRAM's lead took
   from the tree stage to sign-off on run F9 (``SRAM_LEAD_DRIFT``, +0.05 ns
   for the PAPR banks and -0.09 to -0.15 ns for the others, whose taps sit
   high in the tree). A tap whose expected lead falls outside 0.68 to
   0.92 ns at the slow corner, or under 0.30 ns at the fast corner, moves to
   the next net. The requirement is 0.6 to 1.0 ns and 0.25 ns. On run F13
   the expected leads of the interleaver and output buffer SRAMs were within
   0.05 ns of sign-off's. The engine banks stay behind the engine's clock
   gate.
3. Registers more than 300 um from their clock driver get an sg13g2_buf_4
   of their own, since the tree reached some band port registers straight
   across an SRAM row.
4. Setup and hold are then repaired at both corners, with 0.05 ns of margin,
   and the hook writes the leads to ``4_sram_clock_lead.rpt``.

``scripts/sram_clock_lead.tcl`` reports the lead of each SRAM, and the
insertion delay and skew of each clock's registers, at one corner a session;
``make own-check-lead`` runs it at the slow and fast corners on the
database and parasitics of the sign-off run.

Routing and finishing
---------------------

Signals route on Metal2 to Metal5 (Metal1 carries the cells' pins and
rails). The placer reads a flat capacity reduction of 0.3; global routing
(``flow/grt_pre.tcl``) leaves 55% of Metal2 and 40% of Metal3 free, where
the pins are reached, and 15% of Metal4 and Metal5.

The repair after global routing estimates wire capacitance per layer. On
Metal5, where the long nets to the SRAM rows run, the platform's figure is
0.086 fF/um, while sign-off's slow-corner extraction gave 0.200 fF/um on the
routed run L2 (``scripts/rc_calibration.py``, runs/full_pass.rst);
``flow/grt_pre.tcl`` sets 0.200 on Metal5 and 0.188 on Metal3 for that
repair. The repair aims 15% under the slew and capacitance limits and
buffers every net longer than 500 um (``MAX_WIRE_LENGTH``), since the nets
between the outer bands and the centre met their limits on the estimate and
missed them by up to 12% at sign-off (run F11e). On run F13 it buffered
1,096 nets with 2,054 buffers. It repairs setup only. Hold is repaired at
the clock tree stage and in the ECO stage, on the extracted layout.

The SRAM's abstract has no antenna values, so ``repair_antennas`` cannot
see the gates behind its inputs, nor the wire that its outputs bring to the
gates they drive. Before global routing, each SRAM input driven by logic gets
an sg13g2_antennanp just outside the 20 um halo, in line with its pin, and
each gate that an SRAM output drives gets one beside it; inputs tied by a
tie cell are left out, as the tie cell's drain serves. Antennas are then
repaired after global routing (5 rounds at most) and after detailed routing
(3 rounds at most). The rows are filled with sg13g2_fill_1 to _8 only: the
kit's decap cells break rule M1.b. No metal density fill is added.

Fixes on the routed database are a scripted stage, ``make eco``
(``flow/eco.tcl``), which ``make signoff`` runs before the sign-off command.
In a flow variant of its own it extracts the routed database as sign-off
does: the kit's extraction rules, with the capacitance scaled by 1.12 for
the slow corner (maximum RC) and 0.88 for the fast one (minimum RC). With
``ECO_INPUT_SPEF`` naming a sign-off run's parasitics folder, the first
round reads those files instead. A round repairs slew, capacitance, fanout,
setup and hold with the unchanged cells locked, routes again the nets whose
pins changed or moved, repairs antennas and fills; rounds repeat on a fresh
extraction while misses remain, two at most. The stock final report and GDS
steps then take the result, and sign-off reads the variant's database and
GDS. The stage is keyed on the base database, ``flow/eco.tcl`` and
``ECO_INPUT_SPEF``.
