release-1-0: the release bars on both changed levels
======================================================

After ``make signoff`` from a clean checkout of commit a18de6d (run signoff-all-4, every level SIGNOFF PASS), ``signoff run --release`` was run on each level after the engineering change, in the same checkout, each with an ``--out`` of its own. A release run is a whole run with the release bars, in which nothing may be open, and it compares the run's main figures with ``runs/signoff.csv``.

.. code-block:: text

   signoff run signoff/iommu_slice_eco.toml --release -j 7
   PASS  record       17 of 17 items passed
   SIGNOFF PASS iommu_slice_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

   signoff run signoff/iommu_top_eco.toml --release -j 8
   PASS  record       18 of 18 items passed
   SIGNOFF PASS iommu_top_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults

Not applicable: lock (the clean checkout has no locked limits beside it; in the working checkout the lock check passes for both levels), antenna (the kit's LEF has no antenna rule), rebuilt (no committed views), faults (none listed), and levels at the slice.

Comparison with the README
--------------------------

The release runs read the same layouts as signoff-all-4, and their record checks found every main figure within 2% of ``runs/signoff.csv``, from which the README's table is taken: setup slack +31.1 ps (changed slice) and +33.1 ps (changed top) at SS, hold +10.4 ps and +0.1 ps at FF, 17,752 and 18,937 cells at synthesis, IR drop 0.32% and 0.94%, 1,000 translations per 1,000 cycles, a hit latency of 4 cycles and an invalidation bound of 3 edges. The README's table agrees with both runs; its verdict rows after the change read SIGNOFF PASS, as here.
