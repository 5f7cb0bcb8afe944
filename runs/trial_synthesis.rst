.. ============================================================================
.. trial_synthesis.rst
.. First synthesis and the choice of the lane count
.. ============================================================================

==========================
Trial synthesis and sizing
==========================

1. Units
========

Every unit was synthesized alone at the slow corner (1.08 V, 125 C) with a
period of 11.428 ns, before the lane count was set. The correlator came first,
as the design review asked. The counts below are at four lanes and include
buffers.

=================== ======= ========= ================================================
Unit                Planned Synthesis Main cost
=================== ======= ========= ================================================
``scn_correlator``  6,000   21,066    lag bank 5,900; per-lane results and halves
``scn_accumulator`` 2,500   12,819    4 x 8 queue entries of 41 bits; port pipelines
``scn_host``        2,000   7,672     512 reference tap bits; 120 RW bits per lane
``scn_crossbar``    3,500   6,766     12 x 6:1 request and 4 x 12:1 return muxes
``scn_lane``        4,000   5,421     34-bit CIC state; FIR history
``scn_sample_port`` 300     1,105     8 x 25 FIFO bits with reset
``scn_bist``        700     923
``scn_bank``        170     149
=================== ======= ========= ================================================

The plan's estimates held for the bank and the BIST only. The correlator
keeps 17 complex accumulators, the previous halves and eight result
registers of every lane, and the accumulator holds its queues in flip-flops.

2. Lane count
=============

The top was synthesized with the lanes as black boxes for each lane count.
The total adds the lane, 5,421 cells, once per lane.

======= ============ ========= ========= ===========
N_LANES Top, cells   Registers Total     Top area um2
======= ============ ========= ========= ===========
3       49,156       9,937     65,419    7,673,934
4       54,285       11,013    75,969    7,762,496
5       59,819       12,052    86,924    7,851,998
6       65,188       13,088    97,714    7,944,038
======= ============ ========= ========= ===========

Each lane adds about 10,600 cells, 5,400 in the lane and 5,200 in the
correlator, the accumulator and the host. The lane count was set to 3, the
count whose total comes nearest the planned 30,000 cells. The top then holds
49,156 cells against the specification's 36,000 and its sign-off bar of 1.5
times that. The area is dominated by the twelve SRAMs (5.90 mm2 of the
7.67 mm2).

3. Not done
===========

Clock gating was not inferred. Synthesis with the scan-enabled gate named
gated no register, because the enables are kept with their registers. Gating
the queue storage and the result registers through the clock gate wrapper
would save an estimated 3,000 to 5,000 cells and is open.
