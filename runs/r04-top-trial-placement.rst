R04: top trial placement and station fences
===========================================

The top was first placed on a planned partition abstract. Global placement put all 1,032 return-station flops in the middle of the die, far from the partitions they feed, and the return crossbar missed badly.

.. list-table::
   :header-rows: 1

   * - placement
     - setup WNS
     - TNS
   * - stations free
     - -94.5 ps
     - -12,537 ps
   * - stations fenced beside their partitions
     - -67.5 ps
     - -3,166 ps
   * - fenced, after setup repair
     - 0
     - 0

The fence script finds, by connectivity, the registers that drive each partition's inputs and places them in a four-row strip along that partition's spine edge. On the partition's placed views the top then placed at WNS 0, TNS 0, worst functional path +147.8 ps (return crossbar), in 1 min 32 s and 0.7 GB. The floorplan check passed with no miss, and its bad case failed as it must.
