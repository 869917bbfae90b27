.. ---------------------------------------------------------------------------
.. runs.rst  Table of flow runs
.. ---------------------------------------------------------------------------

Runs
====

Each run of the flow that decided something is listed below, newest last,
with a record of its own. WNS and TNS are setup figures on ``clk`` at the
slow corner in mode ``func``; hold is the worst hold slack at the fast
corner. A dash marks a figure that the run did not reach.

.. table:: Runs of the grignan flow

   ===== ============== ============= ========== ========= ======== ======== ========= ========= =====================
   Run   Commit         Stage reached WNS (ps)   TNS (ns)  Hold     Overflow DRC count Instances Area (um2, cells)
   ===== ============== ============= ========== ========= ======== ======== ========= ========= =====================
   r01   before         placement     --         --        --       --       --        258,259   30,658
         a42e5bd        (stopped)
   r02   84aa15c        placement     -696       -3,345    -6.7     --       --        177,291   22,179
         flow eed4150
   ===== ============== ============= ========== ========= ======== ======== ========= ========= =====================

Records
-------

- r01_first_synthesis.rst
- r02_first_placement.rst
