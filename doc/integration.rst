ISPM integration notes
======================

ISPM (``ispm_top``) is delivered as a hard block for the instruction side of one eight-core DSP cluster. It connects to the eight cores' fetch units, to the cluster's DMA engine through an AXI4-Stream fill port, to the cluster clock and reset, and to the scan controller. It has no register port. Bank base, arbitration mode and loop-buffer enables are set by configuration packets on the fill port. The signals are listed in the interface specification, section Ports of ispm_top.

Ports and budgets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 22 10 12 16 16 24

   * - ports
     - direction
     - width
     - input delay (ps)
     - output delay (ps)
     - connects to
   * - ``fetch<k>_redirect_valid``, ``_redirect_target``, ``_bundle_ready``
     - in
     - 34 per core
     - 420
     -
     - fetch unit of core k
   * - ``fetch<k>_bundle_valid``, ``_bundle_data``, ``_bundle_pc``, ``_bundle_error``
     - out
     - 162 per core
     -
     - 345
     - fetch unit of core k
   * - ``fill_tvalid``, ``fill_tdata``, ``fill_tlast``, ``fill_tuser``
     - in
     - 131
     - 600
     -
     - DMA engine
   * - ``fill_tready``
     - out
     - 1
     -
     - 600
     - DMA engine
   * - ``clk``
     - in
     - 1
     -
     -
     - cluster clock
   * - ``rst_n``
     - in
     - 1
     -
     -
     - cluster reset controller, synchronous
   * - ``scan_en``, ``scan_in``
     - in
     - 1, 16
     -
     -
     - scan controller
   * - ``scan_out``
     - out
     - 16
     -
     -
     - scan controller

The fetch and fill budgets count from the mean clock arrival at the block's port registers, not from the ``clk`` pin. They assume a ``BUFx2_ASAP7_75t_R`` driving each input and a 4 fF load on each output. The fetch budgets give the core 765 ps of the 1176 ps period for branch resolution and decode. Every output of the block is driven from a register, and no path runs from an input to an output within one cycle.

Clock
-----

``clk`` is the only clock. It runs at 850 MHz in functional mode and at 100 MHz in scan shift, and all ports are synchronous to its rising edge. The block's clock tree starts at the ``clk`` pin on the west edge. Its insertion delay was planned at 450 to 730 ps at SS. On the signed-off layout the mean clock arrival over all registers of the block is 501.9 ps at SS and 283.7 ps at FF, and the port registers lie within 22 ps of it (run R13, ``make measure``). The cluster's clock tree must balance the block as a sink with that insertion delay, so that the mean arrival at the block's port registers lines up with the clock at the cores' fetch registers and at the DMA engine.

Reset
-----

``rst_n`` is synchronous and active low, and the block delays it by 3 register stages. If ``rst_n`` is low in cycle t, the block is in reset from cycle t+3. If it rises in cycle u, the block leaves reset in cycle u+3, and a redirect or a fill beat in that cycle is taken. A reset of one cycle is enough. The behaviour of each port around reset is given in the interface specification, section Reset.

The cluster must release the cores and the DMA engine no earlier than the block, that is not before cycle u+3. In cycles t to t+2 the ports still transfer as usual. A code write that has not reached its bank by cycle t+3 is lost, so the DMA engine must send again any reload that a reset interrupted. The SRAM contents are kept through a reset, and code loaded before it can be fetched after it.

Software rules
--------------

Code is loaded with code packets and the reload ends with one configuration packet, which is a header and one settings beat. The formats are given in the interface specification, section Fill port. The settings beat is held back until every earlier code write is in its bank. If it is transferred in cycle T, the configuration is in force in all partitions from cycle T+4. A core must not redirect into reloaded code before cycle T+3. The cluster must guarantee this, for example by a DMA completion path of at least three cycles to the cores.

Every configuration packet clears every loop buffer, even when its values are unchanged, and each loop buffer records nothing more until the next redirect at its port. A packet sent only to change the arbitration mode therefore also ends all loops being served, and those cores continue from the banks. Without the closing configuration packet, a fetch of a bundle whose write is still waiting for its bank returns the old code.

A configuration header with ``fill_tlast`` high is dropped. After reset the bank base is 0, arbitration is rotating from core 0 and all eight loop buffers are enabled.

Scan
----

The block has 16 scan chains, from ``scan_in[i]`` to ``scan_out[i]``. Chain 2k+j is partition k's chain j followed by a segment of the top's flip-flops near partition k. The flip-flops have only an inverted output, so each chain inverts at each flip-flop, and a chain of odd length returns the shifted data inverted. Each partition chain is planned at about 2,000 flip-flops, and the exact lengths come with the netlist. Shift runs at 100 MHz with ``scan_en`` high. ``scan_en`` also opens all clock gates, and it must be low in functional mode.

Floorplan and power
-------------------

The die is planned near 506 by 246 um and is fixed at RTL freeze. The fetch pins of cores 0 to 3 lie on the north edge and those of cores 4 to 7 on the south edge, each group over its own partition, from west to east. The fill, clock, reset and scan pins lie on the west edge at the spine, which runs east to west through the middle of the die.

The block routes signals on M1 to M7 and carries power on M8 and M9, with its supply pins on M9 (planned). No routing layer is left free over the block, so the cluster's wires pass around it.

The limit of static IR drop for the block is 3% per rail, counted from its supply pins, with 3 mW for each of its 16 SRAM macros. The 3% is split as 1% in each partition and 2% in the top. The cluster's own drop up to the block's supply pins adds to it and must be budgeted at the cluster level.

Hand-off
--------

.. list-table::
   :header-rows: 1

   * - item
     - level
     - form
   * - layout
     - block
     - GDS
   * - abstract
     - partition
     - LEF
   * - timing model
     - partition
     - Liberty for each corner (SS, TT, FF)
   * - budgets
     - partition
     - the partition's SDC, whose port budgets are derived from the routed top, and ``ispm_partition_budgets.txt``, the top's measured share of each crossing against them
   * - netlist
     - partition and top
     - Verilog
   * - parasitics
     - partition and top
     - SPEF, one for every corner because the kit has one set of RC rules
   * - constraints
     - partition and top
     - SDC for each mode (``func``, ``shift``)
   * - ECO record
     - block
     - a short record of each ECO made after closure and what it changed

``make handoff`` builds them from a clean checkout into ``build/handoff`` (the ECO record excepted, which is kept with the ECO), and they are not kept in the repository. The timing model comes for SS, TT and FF, and the SDC of each level holds both modes, selected by ``SIGNOFF_MODE``. The partition's port budgets are derived from the routed top's timing, as the specification's section on port budgets describes, and the hand-off's table shows the top's share of each crossing against them. Figures that rest on the typical-only SRAM view are estimates.
