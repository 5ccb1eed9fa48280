P1: first placement of the full design
======================================

The first full-size run (commit 0d83d13, one butterfly) went through global
placement on the planned floorplan: the eight SRAMs in four rows of two,
flush with the west and east core edges, and the logic in the central
channel. Global placement itself took 45 seconds on 8 threads.

::

   [INFO GPL-1002] Placed Cell Area            608659.6470
   [INFO GPL-1003] Available Free Area         1667934.3744
   [INFO GPL-1005] Routability final weighted congestion: 1.0741
   worst slack max -63.36
   tns max -47100.19

The -63 ns came from unbuffered nets: the core reset fanned out to 575
flip-flops through one mux cell. After repair_design (3,330 buffers on 1,236
nets) the slack was -13.92 ns, and nearly all of the failing paths were RTL
structure, not placement:

.. table:: Worst path groups after buffering (989 failing endpoints)

   ========= ========= ==========================================================
   slack ns  endpoints path group
   ========= ========= ==========================================================
   -13.92    9         engine operation register to bank 0 address register
   -12.31    64        engine operation register to bank 2 data register
   -11.98    1         engine operation register to bank 0 enable register
   -5.71     21        engine operation register to butterfly operand registers
   -5.58     16        engine operation register to clip lane subtract
   -4.77     9         mapper state to map_word
   -3.94     15        twiddle index to twiddle magnitude
   -2.28     256       output stage cut-off timer to FIFO data
   ========= ========= ==========================================================

The engine decoded its operation, formed the word pair, computed the parity
and bank numbers and steered the crossbar in one cycle, with the decode
fanning out through chains of buf_1. The fix was in the RTL (commit
cacd98a): three registered planning stages ahead of the bank request
registers, flags that travel with each slot, and a registered twiddle fold.
The mapper and output stage were pipelined in commit a2bebd3.
