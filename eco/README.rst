Engineering change of the slice
===============================

The slice is frozen, so its one change is kept here as patches on a copy of the sources. ``rtl.patch`` makes the slice drop a prefetch fill that returns after an invalidation, as the Interface specification gives it (section Prefetch fills after an invalidation). It adds a late flag beside each stream's prefetch outstanding register and holds a late fill in the fill queue as a faulted one, so the fill takes its turn, clears the flag and installs nothing. The pins, the walker and the fill bus stay as they are. ``tb.patch`` changes the testbench and its reference model to expect the drop.

``make eco-sources`` (``flow/eco_sources.mk``) copies ``rtl/``, ``tb/``, ``designs/``, ``constraints/``, ``signoff/``, ``model/`` and ``tests/cases/`` into ``build/eco/src/`` and applies every ``eco/*.patch`` there in name order with ``patch -p1``. A patch that needs fuzz, leaves a reject or has already been applied stops the build. The copy is made again only when the content of a patch or of a copied file changes, and the frozen sources are never touched.

Stepping A1
-----------

Stepping A1 changes the slice once more, in metal and vias only, and its patches stand in ``a1/`` so that the released levels keep their sources. ``a1/rtl.patch`` holds a prefetch fill that enters the fill queue while the slice's registered ``ctl_prefetch`` is 0 as a faulted one, as the Interface specification gives it (section Prefetch fills while prefetching is off). ``a1/tb.patch`` gives the testbench and its reference model the same rule and adds the run ``a1_prefetch_gate``.

``make -f flow/a1_sources.mk a1-sources`` copies ``build/eco/src/`` after ``eco-sources`` has made it into ``build/a1/src/`` and applies every ``a1/*.patch`` there in name order, with the same rules as above.
