..
   ===========================================================================
   p1_first_synthesis.rst : first synthesis and the engine count
   ===========================================================================

==========================================
P1: first synthesis and the engine count
==========================================

The first synthesis of the complete partition, with two transform engines,
gave 27,341 cells. After the RTL was completed it gave 25,537 cells, 5,408
of them registers, 59 clock gates and 11 RAM macros, with a cell area of
8,563 um2 including 5,016 um2 of RAMs. The synthesis estimate met the
1,000 ps clock with 9 ps to spare. SLVT cells were 12.2% of all cells.

The count lies within 2% of the planned 26,000 cells, so ``NUM_ENGINES``
stays at 2 and the throughput requirement stays at 2,800 cycles a block.
The partition testbench measures 2,286 cycles a block at the smallest
window with two engines.

What was not run: the single-engine partition was not built, because its
sequential schedule is not implemented in the RTL (an assertion holds the
parameter at 2). Its cell count is therefore missing from this comparison
and stays an open item.

The standard-cell area came out at about twice the planned 4,200 um2, so
the partition outline was derived again from this synthesis at 53% and
3:2, giving 157.2 x 105.3 um.
