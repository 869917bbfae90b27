.. ---------------------------------------------------------------------------
.. r12_reset_trees.rst  Reset distribution trees, and what the setup skew is
.. ---------------------------------------------------------------------------

r12: reset distribution trees
=============================

The reset ports reach their registers through bypass gates that
``test_mode`` selects, and below them through the buffers that synthesis
and the placement stage's repair strung along the nets. Sign-off on r08
read the mode ``bist`` path from ``rst_n`` at -843 ps against the 1,111 ps
bound of the asynchronous inputs, and the synchronized reset takes the same
nets in mode ``func``. Run r12 replaces those chains by placed buffer trees
(``flow/reset_tree.tcl``, commit ``af54e10``) and repeats r11 from its
clock-tree database through the global route. Figures at SS and FF are from
OpenROAD; nothing of r12 is routed in detail.

The chain
---------

On r11's clock-tree database, a walk from ``rst_n`` through at most three
bypass gates and then through buffers found 685 buffers (391 BUFx2, 39 BUFx3,
238 BUFx16f and BUFx12f, and 17 others) in up to 24 levels in front of
3,960 gates. The worst path in mode ``bist``::

   rst_n (in)                                     109.9
   _177084_/Y (AND2x2)  _177085_/Y (AOI21x1)      bypass gates
   21 buffers, 25 to 95 ps each                   to 1,459.3
   _189053_/Y (NOR2x2)                            1,543.0
   ...data_q[254]/D of bank 1's ring buffer       1,544.7, slack -469.1

Two ways to rebuild it were tried on that database, with
``runs/r12_reset_tree_trial.tcl`` and its forerunners:

.. table:: Mode bist at SS, placement parasitics, paths from the reset ports

   ========================================== ========== =========== ===========
   Reset distribution                          Worst (ps) Endpoints   Total (ns)
                                                          over bound
   ========================================== ========== =========== ===========
   as built (r11)                              -469.1     11,877      -1,874
   chain buffers removed, repair_design only   -1,026.0   --          --
   placed trees, then repair_design            -528.5     6,417       -1,215
   ========================================== ========== =========== ===========

With the buffers removed, repair_design strung its own buffers along the
3,841-load net again, 24 in a row with ten loads each. The placed trees
split each net's loads by position into groups of at most ten, put a buffer
at each group's centre, and repeat on the new buffers' inputs: 428 buffers
in three levels for that net, and eight smaller nets of 11 to 44 loads. The
first attempt placed them with ``insert_buffer``, which took about seven
seconds a buffer at this size, since it brings timing up to date after each
call; the stage therefore creates and connects them in the database
directly (seven seconds for all). An empty or unmatched argument to
``remove_buffers`` strips every buffer of the design (it did so once in a
trial, 30,240 of them, clock tree included); the stage passes the list
expanded and stops if more buffers go than it found.

The trees halve the endpoints over the bound, but not the worst one. That
path leaves the tree's leaf at 575 ps and then runs through about 1,000 ps
of the calendar's logic (``OR3``, ``OA33``, ``AND4`` and 20 more gates) to
the slot SRAM's address and the held slot: the reset is a term of a deep
cone there, and the chain happened to reach that corner of the die early.
No tree meets the bound on such a path; it needs the reset registered in
front of the calendar's cone, an RTL change.

Run r12
-------

Run r12 copied r11's databases up to the clock tree (the stages' content
hashes matched) and ran the repair and global-route stages with the trees
(``make BUILD=build12 GPL_TIMING_DRIVEN=0 grt``, 4 threads)::

   reset_tree: removed 693 buffers below rst_n lite_rst_n (693 found)
   reset_tree: _130230_, 3841 loads: 428 buffers in 3 levels
   [INFO RSZ-0094] Found 12346 endpoints with setup violations.   (r11: 18371)

.. table:: Run r12 against r11 (SS setup on clk, FF hold; test_mode free as in the flow)

   ============================== ============ ============ ============ ============
   Figure                         r11          r12          r11 second   r12 second
                                  repair       repair       global route global route
   ============================== ============ ============ ============ ============
   WNS (ps)                       -587.7       -587.7       -920.8       -823.6
   TNS (ns)                       -3,254       -2,486       -4,747       -3,274
   Hold (ps)                      -20.2        -20.1        -15.5        -43.2
   Slew misses                    --           --           838          820
   CUGR overflow                  --           --           31,151       28,710
   Wire length (um)               --           --           2,952,238    2,909,184
   Cell area (um2)                48,489       48,440       48,992       48,982
   ============================== ============ ============ ============ ============

The worst path at the second global route is the slot search's
``after_limit`` register, as in r11. The worst path of the bounded group
(the reset ports, with ``test_mode`` free) is ``rst_n`` to bank 3's ring
SRAM ``test_fail`` register at -576.7 ps. The hold figure is a scan hop in
bank 3's stage-2 registers (SI pin), after the second route; hold repair
between the two routes had left +10 ps.

What the setup skew is
----------------------

The repair stage reports 331 ps of setup skew on ``clk`` in r11 and r12::

   669.10 source latency g_bank[3].u_bank.u_ring_buffer.head[1]$_SDFFE_PP0P_/CLK ^
  -357.42 target latency g_bank[3].u_bank.u_ring_buffer.g_entry[2].u_gate.u_icg/CLK ^
   33.00 clock uncertainty
  -13.50 CRPR
  331.18 setup skew

The pair is a register and a clock gate's clock pin: a gating check, where
the gate stands upstream of its registers by construction. Between
registers the spread is smaller. The clock arrival at every clock pin of
r11's clock-tree database (SS, placement parasitics, 27,245 pins) was:

.. table:: Clock arrival on r11's clock-tree database (ps)

   =========================== ======= ======= ======== ======= =======
   Pins                        Count   Min     Median   95%     Max
   =========================== ======= ======= ======== ======= =======
   clock gates (CLK)           1,213   407.2   548.9    562.7   577.3
   registers behind a gate     19,993  535.8   620.2    649.8   676.5
   registers on the free tree  6,027   618.3   657.8    667.0   686.0
   SRAMs                       12      684.2   694.6    742.2   742.2
   =========================== ======= ======= ======== ======= =======

So the registers behind a gate now arrive earlier than the free ones, not
later, as the r06 record found on the older tree; the earlier statement
that gated branches arrive up to 150 ps after the free ones no longer
holds. The SRAMs, hung on the register tree after it is built, are clocked
up to 56 ps after the latest register.

Not run
-------

r12 has no detailed route: the machine routed r11 at the same time, and one
detailed route of this design needs most of its memory and about three
hours. r12's global route is the start of the next one.
