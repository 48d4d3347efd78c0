======================================
Run 01: First Synthesis and Lane Count
======================================

The full RTL was synthesized at the slow corner with the LVT and SLVT
libraries and the functional constraints, once with ``NUM_LANES`` = 3 and
once with 4, to set the lane count that comes nearest the planned 53,000
cells.

=============  ========  ===========  ========  ===============================
NUM_LANES      Cells     Area (um2)   Flops     Estimated slack at 909 ps
=============  ========  ===========  ========  ===============================
3              74,981    17,212       16,636    +6 ps
4              98,151    22,678       21,563    not read
=============  ========  ===========  ========  ===============================

Three lanes come nearest the plan, so ``NUM_LANES`` stays 3. The count of
the three-lane design is 41 % above the plan, and its flops are 2.3 times
the plan's 7,250. Each lane holds about 4,500 flops: the 16-entry queue of
CIC outputs (608), the CIC state and combs (about 900), the MAC engine
(about 1,350), the detector's 512 valid bits and pipeline (about 1,260),
and the NCO and mixer pipelines. The limit of the specification is
106,000 cells, so the count stands, and the core is sized from this
netlist rather than from the plan's estimate.

The first netlist split every multiplier's operands into quarters. That
added 594 flops and gave no better estimate, so the split went back to
one operand in two halves (73,501 cells, 16,974 um2, 16,072 flops), the
netlist that the first placement used.
