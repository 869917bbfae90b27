.. ---------------------------------------------------------------------------
.. runs.rst  Table of flow runs
.. ---------------------------------------------------------------------------

Runs
====

Each run of the flow that decided something is listed below, newest last,
with a record of its own. WNS and TNS are setup figures on ``clk`` at the
slow corner in mode ``func``; hold is the worst hold slack at the fast
corner (r03 onwards; r02, r04 and r05 give it at the slow corner before the clock
tree). Instances and cell area are from the floorplan stage, except for r03,
whose figures are from its repair stage. The r03 overflow is that of a CUGR
trial, since FastRoute stopped. A dash marks a figure that the run did not
reach.

.. table:: Runs of the grignan flow

   ===== ============== ============= ========== ========= ======== ======== ========= ========= =====================
   Run   Commit         Stage reached WNS (ps)   TNS (ns)  Hold     Overflow DRC count Instances Area (um2, cells)
   ===== ============== ============= ========== ========= ======== ======== ========= ========= =====================
   r01   before         placement     --         --        --       --       --        258,259   30,658
         a42e5bd        (stopped)
   r02   84aa15c        placement     -696       -3,345    -6.7     --       --        177,291   22,179
         flow eed4150
   r03   b704336        global route  -660       -4,812    -105     190,124  --        225,264   30,049
         flow 4e141be   (failed)
   r04   5829e03        placement     -787       -4,676    -6.4     --       --        181,430   23,572
   r05   5829e03        placement     -1,115     -9,948    -4.7     --       --        181,430   23,572
         flow 00c81a8
   ===== ============== ============= ========== ========= ======== ======== ========= ========= =====================

Records
-------

- r01_first_synthesis.rst
- r02_first_placement.rst
- r03_first_full_pass.rst
- r04_rtl_changes_placed.rst
- r05_synthesis_buffers_removed.rst
