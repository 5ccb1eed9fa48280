Pechora-OFDM integration notes
==============================

``pechora_ofdm`` is handed to the chip as a hard block of 2,166.20 x
1,553.08 um with its origin at the lower left corner; the pin sides below
hold for R0. It holds 51,758 functional cells and eight
RM_IHPSG13_1P_512x64_c2_bm_bist SRAMs, uses
Metal1 to Metal5 for signals and TopMetal1 for its supply straps, and leaves
TopMetal2 to the chip. This note gives what the chip needs to place, feed,
clock, constrain and test it.

Every figure below comes from run F15 unless it is marked as the figure of
an earlier run. F15 is the release run. It ran
``make signoff SIGNOFF_ARGS="--record -j 8"`` in one invocation from a clean checkout of commit 955092c
with an empty build folder. Release 1.0 is that commit, and the commits
after it add only the run's records. The invocation built the block through
the flow and its ECO stage and ran ``signoff run``, the own checks, ``make
views`` and ``make views-check``. Sign-off passed, and so did every own
check and view check. The sign-off figures are from that run. The rest were
measured on F15's routed database, its hand-off views and sign-off's
parasitics by the scripts named with them.

Run F13 (commit c06738e) was the first release candidate. It built the
block through the routed base from the same inputs, but its ECO stage still
buffered by wire length, and its IR analysis fed the whole TopMetal1 pin
shapes. The few figures that F15 did not measure again are F13's and are
marked so.

Run F16 ran the same invocation from a clean checkout of commit 1a85cb0,
whose only change to the build inputs is the timing of ``fabric_rst_n``
against ``fabric_clk`` (Resets below). It built the same layout: the DEF of
its final database is identical to that of F15's layout rebuilt, and
``strmcmp`` finds the two GDS files equal. Sign-off, every own check and
every view check passed again. The views handed over are F16's. Its SDC
and Liberty models carry the new reset timing, and the layout figures
below, measured on F15, hold for it unchanged.

Hand-off views
--------------

``make views`` writes the views into ``build/handoff/`` from the routed
database and GDS that sign-off judged, those of the ECO stage
(``6_final.odb`` and ``6_final.gds`` of the flow variant ``eco``), and reads
each one back. The target fails if a view cannot be written or read back.
The F15 log does not time ``make views``. Going by the times of its files,
it ran for about 10 min on 4 threads after the sign-off run, which had
already exported the parasitics. On run F5 it took 6 min from an empty
``build/handoff/``, of which 76 s went to sign-off's extraction, and 4 min
43 s where the parasitics were already there.

.. table:: Hand-off views (run F15)

   ============================================ =================================================== ========================================
   file                                         content                                             read back
   ============================================ =================================================== ========================================
   ``pechora_ofdm.gds``                         the flow's GDS with the SRAM layouts merged, the    KLayout: one top cell of the die's size,
                                                file that sign-off's DRC and LVS read, with its     eight SRAMs with their layout
                                                SHA-256 in ``pechora_ofdm.gds.sha256``
   ``pechora_ofdm.lef``                         abstract: size, pins on their layers, supply        OpenROAD with the kit's technology LEF,
                                                straps as pins, obstructions, antenna areas         against the database's pins
   ``pechora_ofdm.v``                           final netlist without fill and antenna diodes       OpenSTA: link, SDC, report_checks
   ``pechora_ofdm_physical.v``                  final netlist with every cell (151,110)             OpenSTA: link, SDC, SPEF, report_checks
   ``pechora_ofdm_CORNER.spef``                 sign-off's extraction at the slow, typical and      every driver with a load annotated
                                                fast corners
   ``pechora_ofdm.func.sdc``,                   the mode's constraints without                      read with each netlist
   ``pechora_ofdm.shift.sdc``                   ``set_driving_cell``, with the port delays'
                                                reference pins written out (below)
   ``pechora_ofdm_MODE_CORNER.lib``             Liberty model for setup, both modes, three corners  OpenSTA: pins against the netlist, arcs
   ``pechora_ofdm_MODE_CORNER_min.lib``         Liberty model for hold (``read_liberty -min``)      as above
   ``pechora_ofdm.approved.rpt``                every master of the routed netlist on the approved  ``scripts/check_approved.tcl``
                                                list
   ``pechora_ofdm.density.rpt``                 metal and front-end density of the GDS
   ============================================ =================================================== ========================================

The SPEF files are the ones that sign-off extracts (``parasitics/`` of its
run), so the models carry the parasitics that the block was signed off
with. The models and the read-backs also take the Liberty that sign-off
reads (below, timing with the netlist).

Constraints
-----------

The hand-off SDC files hold the block's own constraints of each mode as
``signoff`` read them, less ``set_driving_cell``, and read without the
sign-off command. The block's port budgets count from the mean clock
arrival at its registers, which the project's SDC finds through a helper of
the sign-off installation. ``scripts/views_sdc_reference.tcl`` asks that
helper, one corner a session on the routed database and sign-off's SPEF, as
sign-off does, which register clock pin lies nearest the mean, and
``scripts/views_sdc.tcl`` writes that pin for each clock and corner into the
file as a table, in place of the helper's calls. A session that reads a
hand-off SDC must first set the corner of its Liberty and SPEF::

   set ::pechora_ofdm_corner slow_1p08V_125C   ;# or typ_1p20V_25C, fast_1p32V_m40C
   read_sdc pechora_ofdm.func.sdc
   set_propagated_clock [all_clocks]

It stops with an error naming the corners when the variable is not set. A
session that writes a timing model sets ``::pechora_ofdm_ideal_clocks`` to 1
instead, and the port delays then count from the clock edge at the port. The
generator fails when a line outside a comment still calls the helper or
reads a file; ``make views-check-bad`` shows it failing on
``tests/cases/views_sdc_unresolved.sdc`` appended to the functional SDC.

Pins
----

Every signal pin sits on the die edge: Metal3 pins of 0.72 x 0.20 um on the
west and east edges, Metal2 pins of 0.20 x 0.72 um on the north and south
edges. The west and east pins lie within the span of the central channel,
between the keep-outs of the PAPR bank rows, and the clock, reset and scan
pins near the middle of their edges.

.. table:: Pins (run F15, y or x of the pin centres in um)

   ============ ================================================= ===== ====== ====================== =======================
   interface    ports                                             side  layer  span (um)              budget, clock
   ============ ================================================= ===== ====== ====================== =======================
   encoder      ``enc_valid``, ``enc_ready``, ``enc_data[15:0]``, west  Metal3 y 753.90 to 837.90     3.5 ns in and out,
                ``enc_layer``, ``enc_first``                                                          ``core_clk``
   AHB-Lite     ``fabric_clk``, ``fabric_rst_n``, ``ahb_hsel``,   west  Metal3 y 503.58 to 1,050.42   10 ns in and out,
                ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``,                                             ``fabric_clk``
                ``ahb_hwrite``, ``ahb_hsize[2:0]``,
                ``ahb_hwdata[31:0]``, ``ahb_hready``,
                ``ahb_hreadyout``, ``ahb_hresp``,
                ``ahb_hrdata[31:0]``
   up-converter ``iq_valid``, ``iq_ready``, ``iq_data[31:0]``     east  Metal3 y 524.58 to 672.42     3.9 ns in and out,
                                                                                                      ``core_clk``
   timing block ``sym_strobe``                                    east  Metal3 y 735.42               3.5 ns in, ``core_clk``
   core clock   ``core_clk``, ``core_rst_n``                      north Metal2 x 1,063.20 to 1,102.56
   scan         ``scan_en``, ``test_mode``, ``scan_in[15:0]``,    south Metal2 x 1,023.84 to 1,142.88 3.5 ns in and out
                ``scan_out[15:0]``                                                                    (scan data)
   ============ ================================================= ===== ====== ====================== =======================

The budgets are the specification's (Pechora-OFDM specification, clocks,
resets and modes) with minimum delays of 0 ns. They count from the mean
clock arrival at the block's registers, as sign-off measures them, and not
from the clock edge at the block's clock pin. Seen from the pin, the block
takes the mean insertion delay (table below) on top: at the slow corner an
encoder input must arrive within 2.765 + 3.5 = 6.265 ns of the ``core_clk``
edge at the block's pin and may change 2.765 ns after it. Sign-off timed
each input driven by an sg13g2_buf_4 and each output with 20 fF, and a
weaker driver or a larger load takes its difference from the budget. The
outputs are driven by sg13g2_buf_1, so a long chip route needs a buffer near
the pin. The one exception is ``scan_out[14]``, which is driven by an
sg13g2_buf_8.

Nine read data bits (``ahb_hrdata[20, 21, 23, 24, 25, 26, 27, 29, 31]``)
are tied low by tie cells, and ``ahb_htrans[0]`` is not read.

Timing with the models
----------------------

The chip can time the block through the Liberty models: the setup model with
``read_liberty -max`` and the ``_min`` model with ``read_liberty -min``, one
pair for each corner. Their check arcs count from the clock edge at the
block's pin and already include the block's 5% OCV share, which OpenSTA's
``write_timing_model`` leaves out. Their delay arcs carry no derate, so the
chip's own ``set_timing_derate`` must apply to the block's instance as to
any cell. The ``_min`` model holds the shortest delay from each clock to each
output, because ``write_timing_model`` writes only the longest, which would
make hold at the chip optimistic, by up to 3.2 ns at ``ahb_hrdata[18]`` at
the slow corner.

``make views-check`` times every port through the models and through the
flat netlist with its SPEF, with the hand-off SDC, at the slow and fast
corners in both modes, and fails on a difference over 20 ps.

.. table:: Models against the flat netlist (run F16, ``make views-check``)

   ====== ================ ============== ===================
   mode   corner           port slacks    largest difference
   ====== ================ ============== ===================
   func   slow_1p08V_125C  296            0.002 ns
   func   fast_1p32V_m40C  296            0.001 ns
   shift  slow_1p08V_125C  64             0.003 ns
   shift  fast_1p32V_m40C  64             0.003 ns
   ====== ================ ============== ===================

The model cannot hold a port that the block constrains only by a bound
(``set_max_delay -ignore_clock_latency``): ``core_rst_n`` in both modes,
``fabric_rst_n`` in the shift mode, and every functional port in the shift
mode. In the functional mode the models give ``fabric_rst_n`` setup and
hold arcs against ``fabric_clk`` for its recovery and removal, and the check
compares it like the AHB inputs. It turns the bound into a setup arc
against the capture clock, which counts that clock's insertion delay, so
the check lists these ports without comparing them. The chip must keep the
block's own bound on them (one ``core_clk`` period from the pin to the first
register, with no hold check) and judge it on the netlist.

A model written from the wrong SDC is caught: ``make views-check-bad``
writes one from ``tests/cases/views_wrong.func.sdc``, which keeps
``set_driving_cell``. It was run on F15's views after the release run, and
293 of the 294 port slacks at the slow corner then differed by 0.06 to
0.29 ns.
A different input delay or clock period in the SDC changes no arc, since
``write_timing_model`` drops the port delays and the periods.

Timing with the netlist
-----------------------

Sign-off times the block with the flow platform's copy of the kit's
standard-cell Liberty, revision 0.1.3
(``$FLOW_HOME/platforms/ihp-sg13g2/lib``). The kit's own folder
(``$PDK_ROOT/ihp-sg13g2/libs.ref``) holds revision 0.1.4, whose cells are
slower. On sign-off's worst path of run F15 the data arrives 0.29 ns later
with revision 0.1.4. The cell-by-cell comparison was made on run F13's
worst path and was not repeated: there the data-path cells were 1 to 7%
slower and the clock buffers within 3%. The SRAM views are the same in
both. The flow's synthesis, clock tree and repairs time with the kit's
revision 0.1.4, which leaves the block some margin under sign-off's. The
hand-off views and ``scripts/sram_clock_lead.tcl`` take sign-off's
revision, so that the models, the flat netlist and sign-off agree. ``make
views`` times the flat netlist with its SPEF and the hand-off SDC in
OpenSTA, one corner a session, and ``make views-check`` does the same with
the kit's revision:

.. table:: Worst slack of the flat netlist with each standard-cell revision (run F15, functional mode)

   ================= ================================ ================================
   corner            revision 0.1.3 (sign-off's)      revision 0.1.4 (the kit's folder)
   ================= ================================ ================================
   slow_1p08V_125C   setup +0.762 ns, hold +0.109 ns  setup +0.485 ns, hold +0.078 ns
   typ_1p20V_25C     setup +2.765 ns, hold +0.081 ns  setup +2.712 ns, hold +0.058 ns
   fast_1p32V_m40C   setup +3.428 ns, hold +0.066 ns  setup +3.389 ns, hold +0.047 ns
   ================= ================================ ================================

With revision 0.1.3, setup at the slow corner and hold at every corner read
as at sign-off. Setup at the typical and fast corners, where a path from an
input is the worst, reads 27 and 19 ps more than sign-off's +2.738 and
+3.409 ns, because the hand-off SDC leaves the drivers of the inputs, the
clock ports among them, to the chip. On run F13, with sign-off's
sg13g2_buf_4 put back on every input, the flat netlist read sign-off's
figures at both corners. That trial was not repeated on F15.
With revision 0.1.4 the block still meets setup and hold at every corner,
in the shift mode too (hold +0.047 ns at the fast corner). A chip that
times with revision 0.1.4 should take the right-hand column as the block's
margin.

Clocks
------

``core_clk`` enters at the north edge and drives two sg13g2_buf_16,
0.157 pF at the slow corner.
``fabric_clk`` enters at the west edge and drives one sg13g2_buf_16,
0.056 pF. The two clocks are asynchronous, and every crossing inside the
block is a two-flop synchronizer or data held under a handshake. The chip
must not time paths between them through the block, and it must not merge
them into one clock.

.. table:: Insertion delay and skew from the clock pin to the registers (run F15)

   ============== ================= ================ ============== ===========
   clock          corner            mean (ns)        range (ns)     skew (ns)
   ============== ================= ================ ============== ===========
   ``core_clk``   slow_1p08V_125C   2.765            2.561 to 3.162 0.601
   ``core_clk``   typ_1p20V_25C     1.771
   ``core_clk``   fast_1p32V_m40C   1.223            1.110 to 1.446 0.336
   ``fabric_clk`` slow_1p08V_125C   0.537            0.527 to 0.549 0.022
   ``fabric_clk`` typ_1p20V_25C     0.338
   ``fabric_clk`` fast_1p32V_m40C   0.224            0.214 to 0.232 0.018
   ============== ================= ================ ============== ===========

The means are sign-off's (``clocks``); the ranges and skews are from
``scripts/sram_clock_lead.tcl`` on sign-off's parasitics, which measures the
slow and fast corners only. The registers at the ports lie within 0.292 ns
of the mean at the slow corner, 0.231 ns at the typical and 0.200 ns at the
fast one (sign-off, ``port_skew``). The tree's largest clock-pin slew at the
typical corner is 119.5 ps.

The SRAM clock pins are clocked ahead of the registers, from taps on the
tree (design review R9). The lead is 0.722 to 0.859 ns at the slow corner
(limit 0.6 to 1.0) and 0.332 to 0.398 ns at the fast corner (at least 0.25),
from the same script. It is the block's own matter and needs nothing from
the chip.

Resets
------

Both resets are active low, asserted asynchronously and released through a
two-stage ``reset_sync`` in their own clock domain. The chip can drive
``core_rst_n`` from any source. ``fabric_rst_n`` is the bus reset of the
AHB-Lite master: it must be released synchronously to ``fabric_clk``, with
the bus idle across the release, because the AHB address-phase registers
take it straight from the pin so that a transfer in the first cycle after
the release is captured. A reset ends two rising edges of its clock after
the pin rises. ``test_mode`` takes the resets straight from their pins.

.. table:: Resets alone (Pechora-OFDM specification, clocks, resets and modes, as built in run F15)

   ================ ======================================================= =========================================
   reset            what it does                                            what stays
   ================ ======================================================= =========================================
   ``core_rst_n``   every core unit idle, the frames being written and      the fabric registers; after the reset the
                    read dropped, output queue, counters and valid flag     core fetches a fresh snapshot, and no
                    cleared, ``enc_ready`` and ``iq_valid`` low             beat is taken and every strobe queues a
                                                                            zero period until it arrives
   ``fabric_rst_n`` registers to their defaults, ``ahb_hreadyout`` low      the core, which runs on its last snapshot
                    until two fabric cycles after the pin rises
   ================ ======================================================= =========================================

In the functional mode the block's SDC gives ``fabric_rst_n`` the AHB
inputs' budget against ``fabric_clk`` (10 ns, with 0 ns for hold), so
sign-off times recovery and removal at the registers that take the pin,
the seven AHB address-phase registers and the fabric reset synchronizer. On
run F16 their worst recovery slack was +8.139 ns (slow corner) and their
worst removal slack +0.313 ns at the address-phase registers and +0.116 ns
at the synchronizer (fast corner). ``core_rst_n`` in the functional mode,
and both resets in the shift mode, are bounded from the pin to the first
register by one core period with no removal check. ``core_rst_n`` carries 0.051 pF and
``test_mode`` 0.214 pF at the slow corner. Neither has antenna diodes inside
the block.

Scan
----

The block has 16 chains, stitched by location, with no lock-up latches and
no chain that mixes clocks. ``scan_en`` opens every clock gate and selects
the scan inputs, and ``test_mode`` bypasses the reset synchronizers. Both
are 0 in functional use, and the links keep their rules only with
``scan_en`` at 0 (interface, test signals). Each ``scan_out`` is the AND of its chain's last
flip-flop and ``scan_en``, so it is low in functional use. In the shift mode
both clocks run at 25 MHz, and the scan data ports have 3.5 ns in and out
against the clock of their chain.

.. table:: Scan chains (run F15, ``scripts/scan_shift.py`` on the routed netlist)

   ========== ============== ====================== ================================
   chains     clock          flip-flops             ports
   ========== ============== ====================== ================================
   0 to 14    ``core_clk``   333 or 334 each        ``scan_in[14:0]``, ``scan_out[14:0]``
   15         ``fabric_clk`` 169                    ``scan_in[15]``, ``scan_out[15]``
   ========== ============== ====================== ================================

The chip's tester must shift chain 15 with ``fabric_clk`` and the others with
``core_clk``, and must hold the functional ports still while it shifts (the
shift mode bounds their paths but does not budget them).

Supplies and power grid
-----------------------

The block has one supply pair. Its pins are the TopMetal1 straps of its grid,
2.2 um wide and upright, from y = 11.12 to 1,542.46 um: 28 ``VDD`` straps
from x = 60.38 to 2,101.58 um and 29 ``VSS`` straps from x = 22.58 to
2,139.38 um (left edges), each rail on a 75.6 um pitch, with ``VSS`` 37.8 um
to the left of each ``VDD``. They reach the cell rails by stacked vias and
the SRAMs' Metal4 supply pins through Metal5 straps over the SRAMs.

The chip feeds the block by crossing these straps with its TopMetal2 straps,
which run horizontally over the whole block, and by dropping TopVia2 at
every crossing with a strap of the same net. The block's abstract leaves
TopMetal2 and TopVia2 free for that.

The IR analysis feeds the grid only where the chip's TopMetal2 straps would
cross the block's straps. We take those straps every 100 um for each net,
with ``VDD`` at y = 50, 150, ... 1,450 um and ``VSS`` at y = 100, 200, ...
1,500 um, and ``scripts/gen_feed_points.py`` writes every crossing with a
strap of the same net, 420 points for ``VDD`` and 435 for ``VSS``, into
``signoff/pechora_ofdm.feed.toml``. A chip whose straps run at a wider pitch
must measure the block's drop again with its own points.

.. table:: Static IR drop (run F15, sign-off ``ir`` with those feed points, typical corner, workload run at 66.5 mW)

   ====== ================== =============================================== ==============================
   rail   drop               worst place                                     share of the 3% rail budget
   ====== ================== =============================================== ==============================
   VSS    0.098% (1.18 mV)   fanout buffer ``fanout9471`` (sg13g2_buf_2) at  3.3%, which leaves 2.90% to
                             (1,871.22, 525.73)                              the chip
   VDD    0.118% (1.42 mV)   clock buffer of ``core_clk`` at                 3.9%, which leaves 2.88% to
                             (1,855.92, 522.15)                              the chip
   ====== ================== =============================================== ==============================

The feed pattern adds little. On run F13's layout, sign-off fed every
TopMetal1 pin shape along its whole length and read 0.096% and 0.115%,
against 0.098% and 0.117% with the feed points, because most of the drop
lies in the Metal1 rails and the stacked vias below the straps. With the
feed points every grid segment and via is within the technology LEF's DC
limit (``own-check-current`` on sign-off's currents: worst Metal1 at 23.7%
of its limit, TopMetal1 at 0.7%).

Keep-outs and obstructions
--------------------------

The abstract obstructs Metal1 to Metal5 and TopMetal1 over the whole die, so
the chip can neither place cells over the block nor route across it below
TopMetal2. The block's own keep-outs (the 20 um halos around its SRAMs) are
inside its outline and need nothing from the chip. The block asks for no
halo outside its die, but every signal pin sits on the die edge, so the chip
must leave room to reach them: 108 Metal3 pins on the west edge over about
550 um and 35 on the east edge over about 210 um.

Antennas
--------

The abstract gives each signal pin the gate and diffusion areas that the
cells on its net inside the block present (``ANTENNAGATEAREA`` and
``ANTENNADIFFAREA``, summed from the cell and SRAM LEFs by
``scripts/views_lef_fix.py``), so that the chip's antenna check sees the
gates behind the block's inputs. Most inputs reach a single sg13g2_buf_1
input (0.18 um2 of gate), which a long chip wire on any layer can break.
Only one input carries an antenna diode inside the block (``scan_in[7]``),
placed by the flow's antenna repair. The chip should place an
sg13g2_antennanp beside each of the block's other inputs, or keep its wires
to them short. The partial
metal area of the block's own wire from the pin to the gate is not in the
abstract.

Inside the block, the SRAMs' abstracts carry no antenna areas, so the flow
puts an sg13g2_antennanp beside every SRAM input and beside every gate that
an SRAM output drives. Sign-off's antenna check and the kit's deck count a
diode that only a higher metal joins. A stricter copy of the kit's antenna
deck, which counts no diode at all, was run by hand on F15's GDS as a probe,
with the same commands as on F13's, as the run record "Release 1.0 (run
F15)" describes under Antenna probe. It found the same single net as on F13
over the ratio of 200, at 200.04 on cumulative Metal3 and above (Ant.b), at
an input of one sg13g2_nand2b_1 (``_74128_`` at x = 1,537.92, y = 718.20
um, with its gate shapes at x = 1,538.40 to 1,538.53 um and y = 719.1 to
721.2 um), and none elsewhere. The sign-off command's notes on closing let
such a ratio stand up to 220.

Metal fill and density
----------------------

The block has no metal or active fill: its rows are filled with
sg13g2_fill cells only, and sign-off's DRC ran without the density rules.
Its GDS is far under the kit's minimum densities on every metal:

.. table:: Density of the block's GDS (run F15, ``scripts/views_density.py``, 800 um windows at a 400 um step)

   =========== ========== ============== ===============================
   layer       over die   windows        kit rule, global (window)
   =========== ========== ============== ===============================
   Activ       31.8%      31.1 to 36.6%  35 to 55% (25 to 65%)
   GatPoly     21.6%      18.9 to 24.2%  at least 15%
   Metal1      28.0%      24.9 to 31.4%  35 to 60% (25 to 75%)
   Metal2      18.5%      11.8 to 23.0%  35 to 60% (25 to 75%)
   Metal3      22.5%      15.9 to 27.5%  35 to 60% (25 to 75%)
   Metal4      20.0%      11.1 to 24.9%  35 to 60% (25 to 75%)
   Metal5      12.3%      7.7 to 16.1%   35 to 60% (25 to 75%)
   TopMetal1   5.7%       5.7 to 6.0%    25 to 70%
   TopMetal2   0.0%       0.0%           25 to 70%
   =========== ========== ============== ===============================

The chip's fill must therefore cover the block's area on Activ, Metal1 to
Metal5, TopMetal1 and TopMetal2, and it must run on the merged GDS: a fill
tool that reads the abstract sees the whole die obstructed and leaves it
empty, which fails the window rules over 3.4 mm2. Fill over the block adds
capacitance to its nets that none of the hand-off views contains. The
block's setup slack is +0.762 ns at the slow corner and its hold slack
+0.066 ns at the fast corner (sign-off), so after fill the chip must extract
the block's area again and time it flat with its netlist, or keep the fill
at the spacing the chip's extraction shows to be harmless.

What sign-off did not check
---------------------------

* The SRAMs are black boxes to sign-off's DRC and LVS: their insides are
  taken as the kit delivers them.
* Metal and active density, and any fill (above).
* The IR drop with a chip feed pattern other than the one assumed above.
* Antenna effects of chip wires on the block's pins; sign-off's antenna
  check covers the block's own wires. The stricter deck above was a probe
  run once by hand, not a check that ``make signoff`` runs.
* The chip's timing: the block is signed off with its own port budgets and a
  driver and load of its own at each port.

Release 1.1
-----------

Release 1.1 adds one read-only register, ``PEAK`` at 0x034, which holds the
largest max(\|I\|, \|Q\|) of the samples sent in the last output period that
has ended, and ``ID`` then reads 0x504F4632 instead of 0x504F4631
(Pechora-OFDM interface, registers). Software can tell the two releases
apart by ``ID``. On release 1.0 a read of 0x034 gets an ERROR response. The
register is made as a functional ECO on the routed database of release 1.0,
so the new cells and wires lie inside the block, and the outline, the pins
and the power grid stay as they were. The figures in the sections above are
those of release 1.0.

.. table:: Release 1.1 against release 1.0, as the chip sees it

   =============================== ===============================================================
   item                            release 1.1
   =============================== ===============================================================
   register map                    ``PEAK`` at 0x034 added, ``ID`` reads 0x504F4632
   GDS                             new file with a new SHA-256, changed inside the block only
   netlists                        new files, written from the ECO's database
   Liberty models                  new files, written from the ECO's database with the parasitics
                                   of the release 1.1 sign-off run, so their arcs can differ
   SPEF                            new files, sign-off's extraction of the ECO's layout
   hand-off SDC                    the same constraints in both modes, with the reference pins of
                                   the port delays found again on the new layout
   LEF abstract                    unchanged: size, origin, class, every pin with its direction,
                                   use, layer and shape, the supply straps and the obstructions
   supplies, clocks, port budgets  unchanged, and so are the modes and the feed points of the IR
                                   analysis
   =============================== ===============================================================

The new flip-flops join existing chains, and no chain end moves. On the
layout of run G7 the project's scan shift check shifts all 16 chains (5,272
flip-flops): chain 4 has 369, chain 6 has 368, chain 7 has 349 and chain 15
has 185, and the others are as in release 1.0.

Release 1.1 is not signed off yet (Pechora-OFDM release 1.1, status), so
its views have not been written from a 1.1 layout. The make targets below
were tried with the 1.0 layout standing in, where every view read back and
matched the 1.0 views byte for byte. The views of release 1.1 go to
``build/eco/handoff/``, with the same file names as those of release 1.0. ``make eco-views`` writes them from the ECO's
``6_final.odb`` and ``6_final.gds`` in
``build/eco/flow/results/ihp-sg13g2/pechora_ofdm/peak`` and from the
parasitics of the release 1.1 sign-off run in
``build/signoff/pechora_ofdm_1_1``, and reads each one back as for release
1.0. ``make eco-views-check`` then times every port through the models and
through the flat netlist and fails on a difference over 20 ps. The Liberty
cell and the netlist module are called ``pechora_ofdm`` in both releases, so
the chip must take all of its views from one release's folder.

``make eco-lef-compare`` checks that the abstract has not changed. It reads
``build/handoff/pechora_ofdm.lef`` of release 1.0 and
``build/eco/handoff/pechora_ofdm.lef`` of release 1.1 with
``eco/compare_lef.py`` and writes ``build/eco/handoff/lef_compare.rpt``,
with one line for each item that says whether it is equal or differs. It
fails when the header or the macro's name, size, origin, class, foreign
cell, site or symmetry differ, when a pin is
added, removed or differs in direction, use, layer or shape, when a supply
strap differs, or when an obstruction differs. A line it cannot read also
fails it. The antenna areas of a pin follow the cells behind it inside the
block, so the report lists every pin whose areas changed, and these do not
fail the comparison. A chip that ran its antenna check with the abstract of
release 1.0 should run it again for the pins listed. ``make
eco-lef-compare-bad`` shows that the comparison fails on a copy of the
release 1.0 abstract in which ``enc_valid`` has moved 0.84 um along the west
edge, written by ``tests/cases/lef_pin_moved.py``.
