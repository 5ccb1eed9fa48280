P2 and P3: placement after pipelining
=====================================

Both runs go through detailed placement (3_5) with the flow's settings on 6
threads. P2 is commit cacd98a (engine planning stages, mapper and output
stage pipelined); P3 is commit ed54c42 (15-cycle clip and final passes with
two-stage multiplies, split butterfly sums, register copies kept through
synthesis, one-hot symbol select in the mapper).

.. table:: Before and after

   ========================================== ============ ============ ============
   figure                                     P1 buffered  P2           P3
   ========================================== ============ ============ ============
   worst setup slack (ns)                     -13.92       -2.94        -3.27
   total negative slack (ns)                  -4,624.65    -89.59       -58.62
   failing register-to-register endpoints     989          75           0
   ========================================== ============ ============ ============

P2's worst groups were the clip lane's squared magnitude (-2.94 ns), the
butterfly's twiddle products (-1.40), the mapper's bit select (-1.07) and
the clip lane's T x RS product (-0.91). P3 removed all of them; its only
failures start at the ``iq_ready`` input port::

   Startpoint: iq_ready (input port clocked by core_clk)
   Endpoint: u_output.cut_pending_samples[9]$_DFFE_PN0P_
                          3.90    3.90 ^ input external delay
        8    0.29    1.46    1.11    5.77 v fanout6366/X (sg13g2_buf_1)
                                  11.34   data arrival time
                                  -3.27   slack (VIOLATED)

``iq_ready`` reached the output stage's FIFO pop and, through it, the
period and cut-off bookkeeping, with 4.2 ns left after the 3.9 ns input
budget. The fix keeps ``iq_ready`` on the output register and a skid
register only, so every counter updates on a registered pop.
