R02: partition trial placement
==============================

The first synthesis of the full partition RTL (``LB_DEPTH`` 12) gave 7,912 cells and 3,818 flops, far below the planned 20,000. A sweep of the parameter alone (8, 12, 14) gave 7,017, 7,912 and 8,402 cells, so ``LB_DEPTH`` was set to 14 and the plan's figure recorded as missed. The outline came from 54% utilization: 98.928 x 90.720 um.

Placement at SS with ideal clocks met the 5% bound of the trial with room.

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - setup WNS
     - TNS
     - hold WNS
   * - global placement
     - 9,116
     - +130.7 ps
     - 0
     - -0.4 ps
   * - repair and detailed placement
     - 9,129
     - +133.8 ps
     - 0
     - -0.7 ps

The worst paths were ``rsp_out_*`` against the estimated 850 ps output delay, and ``redirect_target_q`` to ``issue_q`` inside the prefetcher (+114.5 ps). Two inputs reached registers through deep logic (``fetch_bundle_ready`` to ``head_q``, 17 levels, and ``rsp_in_valid`` to ``issue_q``, 19 levels). Both met timing, but the fetch port must hold in eight contexts, so the prefetcher was changed to let the pins drive only small event registers (commit 7f79074). Synthesis slack on those paths went from 162 to 404 ps and from 255 to 494 ps.

Equivalence of the placed, stitched netlist with the RTL passed. Hold was not judged here, because the clocks were ideal.
