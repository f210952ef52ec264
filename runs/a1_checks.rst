Stepping A1: later checks
=========================

These runs follow release 1.2. They try the A1 tops' open frozen check again, compare each A1 slice's timing views with its A0 views, add the directed cases of review row A5, prove the A1 bound with a model checker, and run ``make signoff-a1`` again from a clean checkout with those changes in. The design, its RTL and its layouts are unchanged.

The A1 tops' frozen check
-------------------------

The sign-off command is at version 1.6d, as in the release runs. ``signoff run signoff/iommu_top_a1.toml --only frozen`` on the development build stops as before, in 31 s:

.. code-block:: text

   OPEN  frozen       0 of 1 items passed, 31 s
           error run: frozen.start is the final layout itself [open: tool: ...]

The check also takes a database as its start. A scratch copy of the configuration (not committed) that named the A0 top's routed database, ``build/eco/top/9_eco.odb``, in place of its DEF was refused, since the sign-off command's reader is older than the router that wrote it:

.. code-block:: text

   ERROR frozen       0 of 1 items passed, 72 s
           error run: openroad exited with 1: Error: incompatible database schema revision 0.139 > 0.129

So the start stays the A0 top's routed DEF, which the A1 top's DEF equals byte for byte. The two 'tool:' rows of ``signoff/pending`` stand, and ``scripts/check_unchanged_top.py`` stays in their place.

A1 views against A0 views
-------------------------

``scripts/compare_views.py`` reads two Liberty views of the slice, takes each table on its own breakpoints, reads both tables at each other's points, and fails on a pin, arc or table that only one view has, or on a value that moved by more than the bound. ``make -f flow/a1.mk a1-views-compare`` runs it at the three corners of a grade with the mean register latency files beside the views, with bounds of 1 ps and 0.1 fF. Its test, ``tests/a1/test_compare_views.sh``, passes the A1 fast view and sees the script fail on a value raised by 2 ps, a pin left out, a latency moved by 1.5 ps, a cut file and a missing file.

======================== ====== ============================================================ =================
level                    corner largest change, in ps                                        mean latency (ps)
======================== ====== ============================================================ =================
``iommu_slice_a1``       SS     0.79, ``fill_index[6]`` setup                                0.028
``iommu_slice_a1``       TT     0.53, ``fill_index[6]`` setup                                0.026
``iommu_slice_a1``       FF     0.39, ``fill_index[6]`` setup                                0.025
``iommu_slice_1100_a1``  SS     0.47, ``miss_vpn[16]`` clock to output                       0.001
``iommu_slice_1100_a1``  TT     0.34, ``miss_vpn[16]`` clock to output                       0.000
``iommu_slice_1100_a1``  FF     0.23, ``miss_vpn[16]`` clock to output                       0.000
======================== ====== ============================================================ =================

Every A1 view has its A0 view's 335 pins and 2,596 tables. About half the tables moved at all. In 1,334 of them only the last slew point moved, since it is the clock pin's transition limit, which moved by 0.042 ps at 1,000 MHz and 0.003 ps at 1,100 MHz. The clock pin's capacitance moved by 0.071 fF at 1,000 MHz and 0.004 fF at 1,100 MHz. A bound of 0.5 ps fails on the three ``fill_index[6]`` constraints of 0.71 to 0.79 ps.

Erratum A5
----------

``make -f flow/a5_case.mk a5-case-test`` runs three cases of a bench patch of its own (``tests/a5/tb.patch``) on the A1 and the A0 RTL at 1.0 ns, each in 3 to 4 s:

.. code-block:: text

   listed miss A5: a5_reset_grant fails on the a1 rtl, 65 wrong faults, after the miss taken at reset - 8
   a1 rtl: a5_workaround passes, with ENABLE cleared 0 cfg_clk cycles ahead: registers reset 14 edges after its start, 12 after the write
   a1 rtl: a5_recovery passes, recovered after the faulting miss taken at reset - 8
   listed miss A5: a5_reset_grant fails on the a0 rtl, 65 wrong faults, after the miss taken at reset - 8

The A0 RTL gives the same lines for the other two cases. The 65 wrong faults are the miss itself, all 32 lookups after the registers were written again, and all 32 lookups 500 cycles later. The cause, read in the RTL: the miss arbiter grants on the live ENABLE and registers the grant, the lookup engine takes the registers at the next edge, and with a count of 0 the search inserts a gap that matches every page, which only an invalidation of kind 0 or 1 clears. The Integration notes, section Errata, give the workaround and the recovery. ``a5-case-bad-input-test`` sees the workaround case fail when its ENABLE write is left out. Seeds 1 to 6 of ``a5_reset_grant`` on the A1 RTL gave the same offset and 65 wrong faults each. The target copies and patches its bench afresh at each call, so two calls must not run at once. Untested: the prefetch engine, which takes the registers the same way and with a count of 0 returns a faulted prefetch fill, and the FAULT record that the hit miss leaves.

The A1 bound in the model checker
---------------------------------

``formal/a1_bound`` wraps the A1 slice with the walker's side as assumptions at its pins and is run by sby through ``flow/a1_bound.mk`` (Design plan, section Stepping A1):

============================= ==================================================== ================ ============================
target                        property                                             engine           result
============================= ==================================================== ================ ============================
``a1-gate-proof``             a prefetch fill pushed while ``ctl_prefetch_q``      abc pdr          PASS, unbounded (3 s)
                              reads 0 installs nothing, on the A1 RTL
``a1-gate-proof``             the same, on the A0 RTL                              abc pdr          FAIL at step 15, as it must
``a1-bound-cover``            an install 25 edges after its push                   smtbmc, yices    reached at step 53 (15 min)
``a1-bound-bad-input-test``   no install later than 24 edges after the push        smtbmc, yices    FAIL at step 53, as it must
``a1-bound-proof``            invariants of the queue, flags, replay queues and    k-induction, 2   PASS (30 s)
                              waiting streams
``a1-bound-proof``            at most 25 edges of queued wait when a prefetch      k-induction, 12  PASS (8 min)
                              fill arrives
``a1-bound-proof``            no install later than 25 edges after the push        k-induction, 2   PASS (6 s)
============================= ==================================================== ================ ============================

The cover's trace is the hand worst case: three demand page fills ahead of the prefetch fill, each held 8 cycles while the fourth stream loads P0 every cycle. A first form of ``a1-bound-proof``, induction at depth 40 on fewer invariants, was undecided: it stopped on unreachable states of the miss unit's replay queue and on a count of fills per key that wrapped at 8 in a 3-bit sum. With the invariants of the replay queues and of the streams that wait for a demand fill added, the sums widened, and the queue's wait at a prefetch fill's arrival proved as a step of its own, each task passes. The whole target took 25 min 47 s with two jobs (01:25 to 01:51), and ``a1-bound-bad-input-test``, run beside it, failed on the 24-edge assertion at step 53, as it must, in 5.5 min. The proof assumes one fill for each open miss of its kind and stream, no fill of kind 3, and at least 6 edges (prefetch) or 13 edges (demand) from the walker's pin register to the slice's, as read in the walker's RTL. No proof at the top backs these. The cover runs without the invariants assumed.

signoff-a1-2: make signoff-a1 on the later checks
-------------------------------------------------

``make signoff-a1`` was run from a clean checkout of commit c37a2ac, with the lock copied in (``git status`` clean), without the release bars and without recording. It took 2 h 7 min (21:29 to 23:36) and passed 49 of 51 steps:

.. code-block:: text

   FAIL  views_compare_test (0 s)
   FAIL  spare_patch_test (0 s)
         mv: cannot stat '/work/sa2/build/a1/slice/synth.vars.new': No such file or directory
   pass  top_signoff_1000 (3779 s)
   pass  top_signoff_1100 (3984 s)
   failed: views_compare_test spare_patch_test
   49 passed, 2 failed

The two tests start side by side, and each make call refreshed the same stamp through one shared temporary file, so both stopped before they ran. Commit 54248ff gives each call a temporary file of its own. In the same build, on commit 07fbf28, both tests were then run side by side with a third A1 make call and passed (6 of 6 and 5 of 5 cases). In the same run the report file of ``views_compare_1000`` and ``_1100`` was empty, since the redirection took only the chain's last command; the steps' verdicts came from the comparisons' exit codes, and commit 42f5a1d writes the file whole.

The sign-off verdicts and figures equal those of signoff-a1-1:

.. code-block:: text

   SIGNOFF PASS iommu_slice_a1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS iommu_slice_1100_a1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF OPEN iommu_top_a1 (not signed off): 29 passed; open: frozen, goals; not applicable: antenna, rebuilt, faults
   SIGNOFF OPEN iommu_top_1100_a1 (not signed off): 29 passed; open: frozen, goals; not applicable: antenna, rebuilt, faults

=============================== ================= ================= =====================
figure                          1,000 MHz pair    1,100 MHz pair    as in signoff-a1-1
=============================== ================= ================= =====================
slice setup / hold              +31.0 / +10.4 ps  +23.7 / +5.8 ps   yes
top setup / hold                +20.6 / +0.7 ps   +25.1 / +5.3 ps   yes
flat hold, FF                   +9.6 ps           +5.3 ps           yes
port skew, FF                   32.1 ps           13.4 ps           yes
IR sum, VDD / VSS               1.23 / 1.20%      1.36 / 1.33%      yes
=============================== ================= ================= =====================

Each record check passed (17 of 17 and 18 of 18). The A1 case, the A5 cases, the mask lists (V1 to M6 at all four levels), the unchanged-top check, the scan shift and the four-state start passed as before. The sign-off's ``rtl_simulation_s`` figure of the A1 slices read 13.4 and 14.8 s.

Continuous integration
----------------------

``.ci/run`` on a clean clone of c37a2ac, with an empty HOME, passed 24 of 24 steps in 16.4 min, the two A5 steps among them (21 s and 4 s). On a clean clone of ca116c7, with the gate's proof added, it passed 25 of 25 steps in 19.2 min (``a1_gate_proof`` 49 s, ``a5_case`` 29 s). The commits after ca116c7 change the README alone.
