P5: placement in a CI run from a clean clone
============================================

P5 is commit 00ca57e (clock gates open during reset, engine assertions that
wait for the reset), run by ``.ci/run`` in a fresh clone with an empty HOME
and a build folder of its own. The whole CI run took 15 minutes: synthesis
48 seconds, the flow through detailed placement, the floorplan check and its
bad case, the flow's bad cases, and the early sign-off, beside the unit
benches and ``signoff run --only lock,design,bench,mutants``.

.. code-block:: text

   [INFO FLW-0514] cells 641412 um2 and SRAMs 1200819 um2 give a core of 2145.60 x 1530.90 um, die 2166.20 x 1553.08 um
   [INFO FLW-0505] central channel and centre strip: 610332 um2 of logic in 1746645 um2, 34.9%
   worst slack max 0.06
   tns max 0.00
   PASS  mutants      2 of 2 items passed, 230 s

.. table:: Before and after

   ========================================== ============ ============
   figure                                     P4 (64ed4a2) P5 (00ca57e)
   ========================================== ============ ============
   worst setup slack (ns)                     +0.22        +0.06
   total negative slack (ns)                  0.00         0.00
   logic cells without buffers and ties       35,714       35,460
   flip-flops                                 4,969        4,969
   mutants caught, all / control              28/30, 14/20 27/30, 15/20
   ========================================== ============ ============

The worst path moved from the PAPR bank read (P4) to the mapper's step
register into its sample register (+0.06 ns); both are within the 5%
allowance of the period (-0.43 ns) that this stage of the work aims for.
The units step of this CI run failed because the interleaver and mapper
unit bench did not create its build folder in a fresh clone; that was fixed
in the next commit and tested with an empty work folder.
