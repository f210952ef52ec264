a1-start: where stepping A1's change lands on the released slices
=================================================================

Before the first rewiring run, ``make -f flow/a1.mk a1-measure`` was run on the released routed slice of each grade: ``build/eco/slice/10_eco.odb`` (1,000 MHz, after the first change) and ``build/grade_1100/slice/9_route.odb`` (1,100 MHz). The stage compares the synthesized A1 RTL with the routed netlist by random values at every register, clock gate, SRAM pin and output, finds a cut of existing nets that carries each changed function, and maps it onto the fewest free spares. It then times the paths through every net that the mapping would read or drive, on extracted wires, setup at SS and hold at FF in the functional mode. Nothing is written to the database. The figures below come from ``reports/a1_measure_patch.txt`` and ``reports/a1_measure_paths.txt`` of each grade's build.

The change
----------

Both syntheses change the same eight registers and nothing else: the fault bit of each fill-queue slot (``u_fill.g_slot[0..7].data_q[4]``). In both layouts one net feeds all eight data pins, and the new function is that net OR (``pin_q[1]`` AND NOT ``pin_q[0]`` AND NOT ``ctl_prefetch_q``). Of the 7,524 compared points, 126 toggle too seldom under random values to be told apart. They are left to the equivalence check of the rewired netlist, which proves the whole slice.

.. code-block:: text

   compared points 7524, changed 8, alike but seldom toggled 126 (left to the equivalence check)

The loads are the slots' fault-bit flops, within 4 um of each other, at about (61.7, 8.1) um at 1,000 MHz and (59.1, 8.8) um at 1,100 MHz. The divisors are the old data net, the pin register's kind bits (their QN nets) and ``ctl_prefetch_q`` (its QN net, or a buffered copy of it).

Spare groups
------------

Each slice has six groups of eight spares. At 1,000 MHz the first change took the NOR2, the inverter and the scan flop of ``spare_1_0``, so 45 are free there; at 1,100 MHz all 48 are free.

=========== ================= ====================== ======================= =======================
group       place (um)        from the loads (um)    free at 1,000 MHz       free at 1,100 MHz
=========== ================= ====================== ======================= =======================
spare_0_0   27.2, 20.0        46.3 / 43.3            8                       8
spare_0_1   26.8, 55.6        82.4 / 79.1            8                       8
spare_1_0   75.9, 20.0        26.1 / 28.1            5 (no NOR2, INV, flop)  8
spare_1_1   75.6, 55.4        61.1 / 63.9            8                       8
spare_2_0   124.9, 20.0       75.1 / 76.8            8                       8
spare_2_1   124.7, 55.4       110.3 / 112.9          8                       8
=========== ================= ====================== ======================= =======================

The nearest group, ``spare_1_0``, holds a mapping of three cells at both grades. At 1,100 MHz it is NOR2, AOI22 and INV, with the AOI22's two A inputs on the old data net. At 1,000 MHz the NOR2 and the inverter are gone, and NAND2 (as an inverter), AOI22 and OAI22 serve, with tie-low on the unused inputs. The summed distance from the group to the divisors' drivers and the loads, a bound on the new wire, is 303.8 um at 1,000 MHz and 335.4 um at 1,100 MHz.

.. code-block:: text

   1,000 MHz  OAI22(A1=0, A2=NAND2(A=eco_net_2, B=eco_net_2), B1=pin_q[1]/QN, B2=AOI22(A1=0, A2=0, B1=pin_q[0]/QN, B2=ctl_prefetch_q/QN))
   1,100 MHz  INV(A=AOI22(A1=_10615_, A2=_10615_, B1=pin_q[0]/QN, B2=NOR2(A=pin_q[1]/QN, B=buffered ctl_prefetch_q/QN)))

Slack of the touched paths
--------------------------

Worst paths through each net that the mapping reads or drives, before the change:

=================================== ====================== ====================== ====================== ======================
net                                 1,000 MHz setup SS     1,000 MHz hold FF      1,100 MHz setup SS     1,100 MHz hold FF
=================================== ====================== ====================== ====================== ======================
old data net of the fault bits      +362.1 ps              +36.7 ps               +241.9 ps              +40.8 ps
``pin_q[0]`` QN                     +300.1 ps              +24.2 ps               +460.6 ps              +29.4 ps
``pin_q[1]`` QN                     +308.0 ps              +46.2 ps               +354.9 ps              +37.1 ps
``ctl_prefetch_q`` QN (or copy)     +502.7 ps              +30.6 ps               +531.6 ps              +74.0 ps
whole slice                         +22.6 ps               +10.3 ps               +22.6 ps               +6.1 ps
=================================== ====================== ====================== ====================== ======================

The fault bit's data path has 242 ps or more at SS, against about 60 ps for three more cells and 25 to 30 um of wire each way, so the write lies off the install paths that limit the 1,100 MHz slice, as the plan expects. Hold can only gain, since cells are added to the data path. The divisors' worst hold paths end at scan inputs and other registers, and gain only the extra load of one spare input.
