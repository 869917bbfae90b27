.. ---------------------------------------------------------------------------
.. r06_hold_and_congestion.rst  Hold repair and the congestion diagnosis
.. ---------------------------------------------------------------------------

r06: scan chains by clock leaf, delay cells for hold, and where routing overflows
=================================================================================

Run r06 took the r04 netlist (RTL ``5829e03``) on the r04 floorplan through
placement, clock trees, repair and global route with the flow of commit
``ce2df1b``, on 8 threads. Three changes against r04 were in it:

- Global placement was routability-driven.
- After the clock tree, each scan chain keeps its flops but joins them leaf net
  by leaf net. Placement had stitched the chains in a serpentine, so that about
  23,000 of the 26,020 shift hops joined flops on different leaf nets.
- Hold repair may use the HBxp67 delay cells. They are barred elsewhere with
  every other ``*xp*`` cell, and repair_design and the setup repair still do
  not take them.

The FF corner also lost the second, newer RVT simple library that the kit
holds beside the platform's, which had been read over it in r04.

Hold
----

The tree stage printed, for chain 0 of 16::

   Scan chain  0:  1729 flops on  285 leaf nets, hops between leaf nets  1416 before,  284 after

and the repair stage::

   [INFO RSZ-0046] Found 5078 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 7985 hold buffers.

Of the 7,985 cells, 7,920 are HB4xp67. The hold repair of r04 had found
16,647 endpoints and inserted 21,952 BUFx2, most of them on SI pins.

.. table:: Repair of runs r04 and r06

   ============================== ========== ==========
   Figure                         r04        r06
   ============================== ========== ==========
   Hold endpoints before repair   16,647     5,078
   Hold cells inserted            21,952     7,985
   Hold after repair (ps, FF)     -122       -7.3
   WNS after repair (ps, SS)      -734       -762
   TNS after repair (ns, SS)      -6,031     -6,032
   Instances (no taps or fill)    213,726    199,736
   ============================== ========== ==========

The hold left after repair is on ring SRAM write data of bank 3, after the
detailed placement that follows the repair moved the cells. The clock tree
still has 361 ps of setup skew and -185 ps of hold skew: the builder gives
the 1,211 clock-gate pins a tree of their own (``Clock net "clk" for macros
has 1211 sinks``) and the registers another, and the gated branches arrive
up to 150 ps after the ungated ones.

Congestion
----------

FastRoute on the r04 repair ran 10 of its 50 congestion passes in 30 minutes
and was stopped. CUGR trials on the same database, with the stage's layer
adjustments of 0.25 and with lower ones, gave::

   adjustment 0.25 on M2 to M7                        Total wire overflow: 244315
   0.45 M2, 0.35 M3, 0.15 M4, 0.10 M5 to M7          Total wire overflow:  87546
   0.30 M2, 0.10 M3 and M4, 0.05 M5 to M7            Total wire overflow:  71190

Two maps were drawn from the r04 repair: a net-box (RUDY) density in 5 um
bins, and the CUGR guides binned per layer against the layer's tracks. The
RUDY map had its hottest band at y = 100 um from x = 100 to 220 um, the
31 um corridor between the south bank SRAM row and the slot SRAM row under
the notch line, with lines along the 16.2 um pin channels. By the guides,
M4 carried 0.62 of its tracks at the median bin and 1.47 at the 99th
percentile, M3 0.58 and 1.10, while M5 had 0.38 and M7 0.19. The horizontal
layers over the centre of the core are full and the vertical ones are not.
The region under the notch reaches the rest of the core only through the
corridor or over the SRAMs on M6.

The routability-driven placement did not change the picture: its own
estimate stayed at 17 to 18% of tiles overflowed through 14 rounds, and the
RUDY maximum of the placed design moved from 114 to 108.

Global route of r06
-------------------

The global route stage of commit ``f4f14d2`` (CUGR, M2 at 0.30, M3 and M4 at
0.10, M5 to M7 at 0.05) was run on the r06 repair, directly with OpenROAD
since the floorplan script had changed under it. It printed::

   Total wire overflow:   62051
   Bottleneck:            (3, 377, 156)
   [INFO GRT-0018] Total wirelength: 3265848 um
   worst slack max -1470.63
   worst slack min -268.10

The slack is from the global-route parasitics, in which the congested nets
take long detours. Its first try stopped in fill on ``DPL-0050 No fillers
found for LVTN``, and the filler list now holds all three threshold flavours
(commit ``5891dbd``).

Next
----

- Run r07 moves the slot SRAMs into the north arm, which frees the region
  under the notch, and widens the pin channels (commit ``8f18170``).
- The clock gates need to be balanced with the registers in one tree.
