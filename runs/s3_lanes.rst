S3: partition synthesis at eight and four lanes
===============================================

The partition was synthesized twice with the same flow and the same RTL apart from ``LANES`` in ``das_pkg``: at eight lanes from commit 0df7cb1, and at four lanes from the commit that sets ``LANES`` to 4. From ``reports/synth_stat.txt`` of each build::

    LANES = 8:   39246 8.31E+03 cells     Chip area for top module '\das_head': 8314.560720
    LANES = 4:   34013 7.63E+03 cells     Chip area for top module '\das_head': 7631.254440

.. list-table::
   :header-rows: 1

   * - Lanes
     - Cells
     - Area (um2, with the 3,053 um2 of the eight macros)
     - Cycles a query (workload run)
   * - 8
     - 39,246
     - 8,315
     - 32
   * - 4
     - 34,013
     - 7,631
     - 64

Four lanes come nearer the estimate of 28,000 cells, so ``LANES`` is 4. Only 4 and 8 lie in the accepted range and divide the sixteen channels into whole beats. At four lanes the twelve bench runs pass, and the workload run prints ``FIGURE cycles_per_query 64.00`` and ``FIGURE lanes 4``, which meets the throughput goal (``64 × 4 / 8 = 32``). The remaining 6,000 cells over the estimate are mostly the reorder slots with their 64 accumulators and the pending table.
