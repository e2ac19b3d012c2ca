First synthesis and the deskew depth
====================================

Run 6 of the flow (record of runs 1 to 6) was the first synthesis of the complete
RTL with ``DESKEW_DEPTH`` at its default of 256. Yosys mapped it for the slow corner with LVT
first and SLVT allowed:

.. code-block:: text

   54072 1.09E+04 cells
   Chip area for top module '\flexe_slice': 10862.685840

Of the 54,072 cells, 11,449 are flops and 6,599 (12%) are SLVT. The twelve macros take
3,371 um2 of the area. The architecture's planning sizes added up to about 44,000. The
connection table (copies A and B with one-cycle register reads, about 9,200 mapped cells) and
the flag arrays of the banks are the largest overruns against them.

The statement of work estimates 50,000 cells. Depth is the one setting that moves the count:
each lane keeps D = ``DESKEW_DEPTH``/2 header flags in flops beside its macro. A synthesis of
``deskew_bank`` alone with Yosys's generic cells gave 815 cells at 256 and 590 at 128, so
the whole slice would come to roughly 51,500 cells at 128. We keep 256. At 128 each lane holds
64 words, and the skew tolerance falls from 116.5 to 128 ns to about 35 to 46 ns, against the
specification's 140 ns, which 256 already misses (design review DR-6). The count stays 8% over
the estimate of 50,000 and well under the locked ceiling of 150,000 synthesized cells.

The count at 128 is an estimate from the unit's generic synthesis, not a full run.
