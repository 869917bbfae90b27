.. ---------------------------------------------------------------------------
.. r16_second_fanout_pass.rst  Second fanout-tree pass in the repair stage
.. ---------------------------------------------------------------------------

r16: second fanout-tree pass in the repair stage (not taken)
============================================================

The placement stage builds its fanout trees right after global placement,
and its electrical and setup repair follow. Run with a second time on r14's
placement database, ``flow/fanout_tree.tcl`` found chains again on 1,732
nets, with 9,520 buffers, most of them synthesis buffers that the first pass
had left alone plus the repair's wire buffers between them. Once the
builder's names were made unique (commit ``1b4cd7a``), the second pass ran
to its end there.

Run r16 put that second pass into the repair stage, after the clock trees
and ahead of the reset trees and repair (branch ``flow-j``, commit
``66ce510``). It took r14's clock-tree database through the repair and
global-route stages by hand, on 6 threads (r14: 8 for repair, 4 for the
global routes)::

   fanout_tree: 1732 nets, removed 9520 buffers (9520 found), 1755 critical loads kept on their drivers
   fanout_tree: 4151 buffers built

The electrical repair that followed inserted 6,063 buffers for 2.7% of area,
against 1,411 and 0.9% in r14, so the new trees left many slew and
capacitance misses of their own. The following table compares the two runs
at SS (setup) and FF (hold).

.. table:: r14 against r16 after repair and at both global routes

   ========================== ============ ============
   Figure                     r14          r16
   ========================== ============ ============
   WNS after repair (ps)      -510.4       -504.6
   TNS after repair (ns)      -1,772       -1,782
   Hold after repair (ps)     -19.0        +4.2
   First route overflow       16,774       17,653
   First route WNS (ps)       -779.4       -746.9
   First route TNS (ns)       -2,222       -2,511
   Second route overflow      15,466       16,198
   Second route WNS (ps)      -576.5       -720.0
   Second route TNS (ns)      -2,015       -2,491
   Second route hold (ps)     -20.7        -38.9
   Wire length (um)           2,619,179    2,622,927
   ========================== ============ ============

After repair the two runs are level. At the second global route r16 is worse
in every figure: its worst path ends in bank 2's ring buffer (``data_q[34]``)
at -720 ps, where r14's worst stayed in the slot search. The second pass is
therefore not taken into the flow, and the chains that the placement stage's
repair leaves stay as they are. The thread counts differ between the runs,
which can move the figures by themselves; that spread was not measured.
