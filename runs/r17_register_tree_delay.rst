.. ---------------------------------------------------------------------------
.. r17_register_tree_delay.rst  Register tree delay trimmed to the mean arrival
.. ---------------------------------------------------------------------------

r17: register tree delay trimmed to the mean arrival
====================================================

Sign-off's clocks check holds the registers on port paths of ``clk`` to
within 5% of the period (55.6 ps) of the registers' mean arrival at every
corner. On the r11 route 39 of the 272 were over at SS, the widest
``u_req_ingress.skid_bank[1]`` at 640.9 ps against a mean of 578.2 ps.

Cause
-----

The registers of ``clk`` fall into three groups by the last stage of their
clock path. The following table gives them on r14's repaired database at
SS with placement parasitics (midpoint of early and late arrival, in ps).

.. table:: Clock arrival of the registers of clk by last stage, r14

   ====================================== ========= ======= ======= =======
   Last stage                             Registers Min     Mean    Max
   ====================================== ========= ======= ======= =======
   ICGx2 gate, no buffer below            6,144     501.3   546.6   567.7
   Tree buffer below a gate               13,669    538.0   586.0   619.9
   Ungated register tree (``clk_regs``)   5,940     585.1   617.6   643.4
   ====================================== ========= ======= ======= =======

The tree builder delays the ungated register tree, through seven delay
buffers ahead of ``clkbuf_regs_0_clk``, until it meets the latest gated
branch. The clock-tree stage then takes the buffers out below the 1,024
outer-timer gates and resizes the gates, so their 6,144 registers become the
earliest group and pull the mean of all registers down to 583.9 ps. Nearly
every port register hangs on the register tree, about 30 ps after the mean
as a group, and the request ingress registers at the south edge add a long
leaf wire (``clkbuf_leaf_390_clk_regs``, 53 um from its driver). Three of
them were more than 55.6 ps after the mean on r14 (640.4 ps at most).

Fix
---

The clock-tree stage now removes the delay buffers ahead of the register
tree's root, one at a time, while its registers' mean late arrival stays more
than half a buffer after that of all registers (commits ``d522436`` and
``22f1923``). The first form of the step averaged early and late arrival, as
the in-memory trial with the slow corner alone had done. With both corners
loaded in the stage, the early arrival is the fast corner's, which read the
tree at 512 ps against 587 ps, and the step bypassed nothing. It now
compares late arrivals::

   Delay buffers bypassed ahead of the register tree: 1, its late mean 633.3 ps against 620.4 ps for all 25945 registers

Run r17
-------

Run r17 took r14's placement database through the clock-tree, repair and
global-route stages of branch ``flow-k`` by hand, on 6 threads (r14: 8 for
the tree and repair, 4 for the global routes). The port registers were
measured in the same way on both runs, at SS with placement parasitics.

.. table:: r14 against r17, port registers and timing

   ================================== ============ ============
   Figure                             r14          r17
   ================================== ============ ============
   Mean of all clk registers (ps)     583.9        578.6
   Port registers, mean (ps)          614.1        592.6
   Port registers, min / max (ps)     538.3/640.4  538.2/617.3
   Over 55.6 ps from the mean         3            0
   Hold cells in repair               7,238        6,173
   WNS after repair (ps)              -510.4       -510.4
   TNS after repair (ns)              -1,772       -1,695
   Hold after repair, FF (ps)         -19.0        -4.2
   Setup endpoints missing            8,701        8,365
   Instances after repair             206,616      205,547
   Cell area after repair (um2)       29,093       28,983
   ================================== ============ ============

Setup TNS improves because many failing paths launch from ungated registers
into gated ones, and the repair stage needed 1,065 fewer hold cells.

At the global routes the result is mixed. The port registers stay within
the bound against the mean of all registers, read at SS with global-route
parasitics (``estimate_parasitics -global_routing`` on each run's
``grt.odb``), but the stage's own figures at the second route are a little
worse than r14's. The following table gives both.

.. table:: r14 against r17 at the global routes

   ================================== ============ ============
   Figure                             r14          r17
   ================================== ============ ============
   First route overflow               16,774       17,296
   First route WNS (ps)               -779.4       -816.9
   First route TNS (ns)               -2,222       -2,343
   Second route overflow              15,466       15,413
   Second route WNS (ps)              -576.5       -608.9
   Second route TNS (ns)              -2,015       -2,135
   Second route hold (ps)             -20.7        -28.1
   Port registers late / early        15 / 2       0 / 2
   Port registers, min / max (ps)     410.4/550.7  406.9/524.4
   Mean of all clk registers (ps)     490.6        481.5
   ================================== ============ ============

The two early registers at global-route parasitics are scan-chain ends in
bank 3's ring buffer (``g_entry[2].data_q[188]`` at 406.9 ps), whose
branch reads 563.8 ps with placement parasitics on r14, so the estimate for
that branch is in doubt and needs a routed extraction. At the second route
r17's worst path ends in bank 3's ring buffer (``lookup_hit``, -608.9 ps),
with the slot search next (-572.6 ps), where r14's worst was the slot
search. Whether the 32 ps of WNS come from the change or from the different
thread counts was not separated. The step is kept in the flow for the port registers.

.. figure:: r17_grt.png

   Run r17 after the global-route stage: all layers of the placed cells and
   macros, the notch at the north-east corner, drawn from ``grt.odb``.

Not checked
-----------

The arrivals were measured at SS only, in mode ``func``, and not at TT or
FF or in modes ``shift`` and ``bist``, where the check applies too. No
detailed route, extraction or sign-off run was made on r17.
