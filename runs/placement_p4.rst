P4: placement at commit 64ed4a2
===============================

P4 is the first run after ``iq_ready`` was taken to the output register and
its skid alone (commit 64ed4a2). It goes through detailed placement (3_5) on
8 threads. Two things changed in the flow since P3, both found on the P1
database.

The keep-outs held 1,064 cells after global placement, 1,051 of them tie
cells. repair_tie_fanout puts a tie beside every tied SRAM pin (the BIST
inputs, A_DLY and the fixed bit masks) before the keep-outs exist, and the
global placer left them there. The keep-out hook now unplaces the ties that
lie in a keep-out (5,467 of them here), and global placement finds them a
place.

``make place`` now also runs through repair_design and detailed placement,
and the floorplan check and the early sign-off run read ``3_place.odb``. At
global placement a few cells still sat in the keep-outs and even on an SRAM
outline (77 cells in a global placement of commit 0d83d13), which only
legalization removes.
check_placement now stops the flow after detailed placement, since
detail_place only logs what it finds.

.. code-block:: text

   [INFO FLW-0514] cells 642960 um2 and SRAMs 1200819 um2 give a core of 2146.56 x 1530.90 um, die 2167.10 x 1553.72 um
   [INFO FLW-0505] central channel and centre strip: 611879 um2 of logic in 1748064 um2, 35.0%
   [INFO FLW-0513] scan plan: 4806 core_clk and 169 fabric_clk flip-flops, chains of at most 321
   [INFO FLW-0523] 5467 tie cells taken out of the SRAM keep-outs
   Setup check: SDC clean, no unconstrained endpoint, 8 clock gates kept, 9934 scan pins not stitched yet
   worst slack max 0.22
   tns max 0.00

.. table:: Before and after

   ========================================== ============ ============
   figure                                     P3 (ed54c42) P4 (64ed4a2)
   ========================================== ============ ============
   worst setup slack (ns)                     -2.32        +0.22
   total negative slack (ns)                  -67.69       0.00
   failing endpoints                          95           0
   logic cells without buffers and ties       34,322       35,714
   flip-flops                                 4,672        4,969
   ========================================== ============ ============

The P3 column is our rerun of that commit with the flow of P4, so its slack
differs from the record of P3. The worst paths now run from the PAPR bank
SRAMs to their DOUT registers:

.. code-block:: text

   0.000    0.000 ^ u_engine.u_bank3.u_ram.u_macro/A_CLK (RM_IHPSG13_1P_512x64_c2_bm_bist)
   6.809    6.809 ^ u_engine.u_bank3.u_ram.u_macro/A_DOUT[56] (RM_IHPSG13_1P_512x64_c2_bm_bist)
   0.236    7.046 ^ wire7399/X (sg13g2_buf_4)
   ...
   0.270    7.847 ^ wire7396/X (sg13g2_buf_4)
   0.021    7.868 ^ u_engine.u_bank3.read_data[56]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                                     0.220   slack (MET)

Four repeaters mean that global placement pulled the DOUT registers of B3
about a millimetre from the SRAM's pin edge, towards the logic that reads
them. The plan gives this path about 1.1 ns for wire and skew, and the
repeaters take 1.06 ns of it, so these registers should be held at the pin
edge (a placement region or padding) before the clock tree step.

The floorplan check (``make check-floorplan``) passes, 247 checks with a
starting utilization of 56.1%, and fails as it should on the database spoilt
by ``tests/cases/floorplan_bad.tcl`` (13 faults: bank B2 turned and loose,
the keep-outs gone, 4,716 cells in them, an encoder pin on the north edge).
``make check-flow-bad`` shows the setup, macro and supply checks stopping
their stages on the cases in ``tests/cases``. The early sign-off run on
``3_place.odb`` gives SIGNOFF PARTIAL with no failure:

.. code-block:: text

   PASS  constrained  19 of 19 items passed, 20 s
           note: 9934 scan pins have no driver yet, which only an early run allows: _77833_/SCD, _77833_/SCE, _77834_/SCD and 9931 more
           note: timed by set_max_delay alone, with no port budget: core_rst_n, fabric_rst_n
   PASS  exceptions   3 of 3 items passed, 20 s
   PASS  sdc          21 of 21 items passed, 20 s

Not run: hold, the clock tree and the SRAM clock lead, global routing. The
placer's routability estimate had 30.7% of the tiles overflowed, most of them
over the SRAMs, where only Metal5 is free, so global routing must confirm the
channels. The chains are planned but not stitched. Synthesis of this RTL
takes under a minute, where the unpipelined RTL of P1 kept ABC busy for 14
minutes.
