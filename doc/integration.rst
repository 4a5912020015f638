ISPM integration notes
======================

ISPM (``ispm_top``) is delivered as a hard block for the instruction side of one eight-core DSP cluster. It connects to the eight cores' fetch units, to the cluster's DMA engine through an AXI4-Stream fill port, to the cluster clock and reset, and to the scan controller. It has no register port. Bank base, arbitration mode and loop-buffer enables are set by configuration packets on the fill port. The signals are listed in the interface specification, section Ports of ispm_top, and the block is placed as delivered, with no change to its layout, netlist or constraints.

Each figure below names the run that produced it. R43 is the signed-off build of both levels and of the ECO database (commit 74f8983). "This hand-off build" is run R47, ``make handoff`` on R43's ECO database, which wrote the block's own views and compared them with R43's sign-off of the ECO top. Release 1.0 is built from the ECO database of R19 (section ECO: forced fill grant), whose figures are given in its run record; R43's databases have not been released.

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
     - 600
     -
     - cluster reset controller, synchronous
   * - ``scan_en``, ``scan_in``
     - in
     - 1, 16
     - 2000 in shift, 235 in functional mode
     -
     - scan controller
   * - ``scan_out``
     - out
     - 16
     -
     - 2000 in shift, 235 in functional mode
     - scan controller

The budgets are the ``-max`` delays, and every ``-min`` delay is 0. They count from the mean clock arrival at the block's port registers, not from the ``clk`` pin (section Clock). They assume a ``BUFx2_ASAP7_75t_R`` driving each input and a 4 fF load on each output. The fetch budgets give the core 765 ps of the 1176 ps period for branch resolution and decode. Every output of the block is driven from a register, and no path runs from an input to an output within one cycle. Bits 3 to 0 of each ``redirect_target`` are ignored and have no timing arc.

The partition's own budgets, which the top's layout must keep in every one of the eight places, are derived in the specification, section Port budgets. ``ispm_partition_budgets.txt`` of the hand-off gives the top's measured share of each crossing against them.

Pins
----

The die is 441.828 by 247.590 um, with its origin at the south-west corner. Signal pins are 0.024 by 0.084 um shapes at the die edge.

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - layer
     - position (um)
   * - ``fetch<k>_*``, k = 0 to 3
     - north
     - M5
     - x from 38.844 + 111.936 k to 66.924 + 111.936 k, over partition k, in the partition's pin order
   * - ``fetch<k>_*``, k = 4 to 7
     - south
     - M5
     - x from 38.844 + 111.936 (k - 4) to 66.924 + 111.936 (k - 4), over partition k
   * - ``fill_*``
     - west
     - M4
     - y from 107.868 to 133.212, at the spine
   * - ``clk``
     - west
     - M4
     - y = 123.804
   * - ``rst_n``
     - west
     - M4
     - y = 133.404
   * - ``scan_*``
     - west
     - M4
     - y from 133.596 to 139.740

Exact places are in ``ispm_top.lef``. The abstract obstructs M1 to M9 and the threshold-voltage layers over the whole die, so no routing layer is left free over the block and the cluster's wires pass around it.

Clock
-----

``clk`` is the only clock. It runs at 850 MHz in functional mode and at 100 MHz in scan shift, and all ports are synchronous to its rising edge. The block's tree starts at the ``clk`` pin and runs along the spine to the top's registers and to each partition's clock pin, which is clocked ahead by the partition's own insertion delay, so that the registers of both levels see one edge.

.. list-table:: Insertion delay from ``clk``, rising edge
   :header-rows: 1

   * - corner
     - Liberty, min and max clock tree path at 20 ps transition (ps)
     - mean at all registers (ps)
     - port registers (ps)
   * - SS (WC)
     - 482.8 to 542.4
     - 522.8
     - 512.5 to 535.7
   * - TT (TC)
     - 353.7 to 401.2
     - not measured
     - not measured
   * - FF (BC)
     - 276.1 to 318.2
     - 295.3
     - 288.0 to 303.3

The Liberty figures are the ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs at ``clk`` in the block's timing models (this hand-off build). The measured figures are the own measurement check, ``make measure``, on the flat layout of both levels (R43's ECO database; the frozen database's figures differ by 0.2 ps at most), which runs at SS and FF only. The cluster's clock tree must balance the block as a sink with this insertion delay, so that the mean arrival at the block's port registers lines up with the clock at the cores' fetch registers and at the DMA engine.

Reset
-----

``rst_n`` is synchronous and active low, and the block delays it by 3 register stages. If ``rst_n`` is low in cycle t, the block is in reset from cycle t+3. If it rises in cycle u, the block leaves reset in cycle u+3, and a redirect or a fill beat in that cycle is taken. That cycle is the first safe access. A reset of one cycle is enough. The behaviour of each port around reset is given in the interface specification, section Reset.

The cluster must release the cores and the DMA engine no earlier than the block, that is not before cycle u+3. In cycles t to t+2 the ports still transfer as usual. A code write that has not reached its bank by cycle t+3 is lost, so the DMA engine must send again any reload that a reset interrupted. The SRAM contents are kept through a reset, and code loaded before it can be fetched after it.

Fill and configuration
----------------------

The packet formats, ready and the fence are given in the interface specification, section Fill port. Code is loaded with code packets and the reload ends with one configuration packet, which is a header and one settings beat. The settings beat is held back until every earlier code write is in its bank. If it is transferred in cycle T, the configuration is in force in all partitions from cycle T+4. A core must not redirect into reloaded code before cycle T+3. The cluster must guarantee this, for example by a DMA completion path of at least three cycles to the cores.

Every configuration packet clears every loop buffer, even when its values are unchanged, and each loop buffer records nothing more until the next redirect at its port. A packet sent only to change the arbitration mode therefore also ends all loops being served, and those cores continue from the banks. Without the closing configuration packet, a fetch of a bundle whose write is still waiting for its bank returns the old code.

A configuration header with ``fill_tlast`` high is dropped. After reset the bank base is 0, arbitration is rotating from core 0 and all eight loop buffers are enabled.

ECO: forced fill grant
----------------------

The delivered block is the ECO database: the signed-off partition with a forced fill grant added by an ECO, in all eight places, under the signed-off top. A fill write now waits at most 16 cycles at its bank, even while every core streams from that bank, where before a streaming core could hold it, and with it the fence, indefinitely. The rules and their derivation are in the interface specification, section Forced fill grant (ECO). For the cluster they give these bounds:

.. list-table::
   :header-rows: 1

   * - bound
     - before the ECO
     - after the ECO
   * - a code beat from its transfer at the fill port to its bank write
     - none while a core streams from the bank
     - 47 cycles
   * - the settings beat of a configuration packet after its header
     - none while a core streams from a bank with a waiting write
     - 53 cycles
   * - two consecutive bundles at a fetch port, ``bundle_ready`` high
     - 49 cycles
     - 97 cycles
   * - first bundle after a redirect, under bank conflicts
     - 56 cycles
     - 104 cycles
   * - first bundle after a redirect through a bank, with no other request and no forced cycle at the bank
     - 8 cycles
     - 8 cycles

The pins, the outline, the abstract and the supply connections are those of the signed-off block, and the LEF views are the same files. The timing models and the GDS are written again from the ECO database. ``r17-eco.rst`` of the hand-off records what the ECO changed and what it was checked by.

Scan
----

The block has 16 scan chains, from ``scan_in[i]`` to ``scan_out[i]``. Chain 2k+j is partition k's chain j followed by a segment of the top's flip-flops near partition k. The flip-flops have only an inverted output, so each chain inverts at each flip-flop, and a chain of odd length returns the shifted data inverted. The exact lengths come with the netlist. Shift runs at 100 MHz with ``scan_en`` high. ``scan_en`` also opens all clock gates, and it must be low in functional mode. The interface specification, section Scan, gives the rest.

Power
-----

.. list-table::
   :header-rows: 1

   * - supply
     - layer
     - pins
   * - ``VDD``
     - M9
     - 22 straps, 1.6 um wide, full die height, at x = 6.4 + 20 k um (k = 0 to 21)
   * - ``VSS``
     - M9
     - 22 straps, 1.6 um wide, full die height, at x = 3.2 + 20 k um (k = 0 to 21)

The cluster's grid connects to these straps from above. The abstract also shows where the block's lower straps and rails meet the die edge on M1, M2, M6 and M8, and those shapes are not meant as connections. The supply is 0.63 V at SS, 0.7 V at TT and 0.77 V at FF, as in the kit's libraries.

The limit of static IR drop for the block is 3% per rail, counted from its M9 supply pins, with 3 mW for each of its 16 SRAM macros. The 3% is split as 1% in each partition and 2% in the top, and R43 measured 0.29% and 1.03%. The cluster's own drop up to the block's supply pins adds to it and must be budgeted at the cluster level. R43's sign-off estimated the ECO block's power at 113.7 mW from the testbench's activity at TT, of which 106.4 mW is the partitions' share (eight times 13.30 mW).

SRAM views
----------

The 16 SRAM macros are the kit's ``fakeram_256x128``, which has one typical Liberty view and no layout. The following rest on that view and are estimates: the timing of every SRAM path inside the partitions at every corner (the typical view stands in for SS and FF, with a 10% derate on its delays and on its setup and hold checks, each in the pessimistic direction: the library's 50 ps setup and hold times are timed as 55 ps), the block's power, and the SRAM share of the IR drop. No port arc of the block's Liberty passes through an SRAM, because every port is registered. In ``ispm_top.gds`` each macro is an empty cell named ``fakeram_256x128``, which the memory's layout must replace before tape-out.

Hand-off
--------

``make handoff`` writes these views into ``build/handoff``. They are not kept in the repository.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``ispm_top.gds``
     - the block's layout, with the eight partitions' layouts merged in
   * - ``ispm_top.lef``
     - the block's abstract
   * - ``ispm_top_WC.lib``, ``_TC.lib``, ``_BC.lib``
     - the block's timing models at SS, TT and FF
   * - ``ispm_partition.lef``, ``ispm_partition_WC.lib``, ``_TC.lib``, ``_BC.lib``
     - the partition's abstract and timing models
   * - ``ispm_top.v``, ``ispm_partition.v``
     - the routed netlists, the top holding eight instances of ``ispm_partition``
   * - ``ispm_top_WC.spef`` and so on, ``ispm_partition_WC.spef`` and so on
     - parasitics of each level at each corner
   * - ``ispm_top_func.sdc``, ``_shift.sdc``, ``ispm_partition_func.sdc``, ``_shift.sdc``
     - the constraints of each level and mode
   * - ``ispm_partition_budgets.txt``
     - the top's share of each crossing against the partition's budgets
   * - ``ispm_top_ports.txt``
     - the block's timing model against sign-off (section Timing model against sign-off)

The block's models are written as the partition's are: one corner a session, from the top's constraints without the driving cells, which the model would otherwise count into every arc, with the partitions in place as their own timing models of the same corner and the flow's parasitics. The models carry the arcs of both modes at the functional period, since ``scan_en`` is left free. Their setup and hold values include the 5% OCV derate of the constraints, and their clock-to-output arcs do not. The cluster must therefore derate the block's cell delays by 5% as it does any cell's, as sign-off did with the partition's models.

Each level has one SPEF per corner. The kit has one set of extraction rules, so the three are the same extraction, made by the place-and-route tool from the routed database as the flow makes it. Sign-off extracts again from the layout with OpenROAD and the same rules, and the two differ: on R43's ECO databases the flow's extraction gives 6.7% more total capacitance on the top and 9.4% more on the partition, summed over the nets of each SPEF (this hand-off build against R43's sign-off parasitics at SS).

The constraint files in ``constraints/`` serve every mode. They select the mode by the environment variable ``SIGNOFF_MODE`` (``func`` or ``shift``, read in the first lines of each file), and name the budgets' reference register through a script of the sign-off tool. The hand-off's SDC files are those constraints evaluated for one mode on the routed level with all three corners loaded, so they need neither. Each names the register nearest the mean clock arrival at every corner as the budgets' ``-reference_pin``, and is in ps and fF like the libraries. They serve timing of the block with its netlist and parasitics. With the block as a Liberty cell, the cluster times its ports by the model's arcs from ``clk``, and the budgets hold when the cluster's clock reaches ``clk`` ahead of its own registers by the block's mean insertion delay.

``make handoff`` builds the databases first (``partition-abstract`` and ``top-final``). The hand-off of an ECO or of other databases takes these make variables:

.. list-table::
   :header-rows: 1

   * - variable
     - default
   * - ``HANDOFF_PARTITION_RESULTS``
     - ``build/flow/partition/results/asap7/ispm_partition/base``
   * - ``HANDOFF_TOP_RESULTS``
     - ``build/flow/top/results/asap7/ispm_top/base``
   * - ``HANDOFF_TOP_GDS``
     - ``6_final.gds`` in ``HANDOFF_TOP_RESULTS``, the block's merged GDS
   * - ``HANDOFF_PARTITION_VIEWS``
     - ``build/flow/partition/views``
   * - ``HANDOFF_SIGNOFF_TOP``
     - ``build/signoff/ispm_top``, the top's sign-off run of the same databases
   * - ``HANDOFF_SOURCES``
     - ``partition-abstract top-final``, the targets that build the databases; empty to take them as they are

Timing model against sign-off
-----------------------------

The block's timing models were compared with the top's sign-off at eight ports in functional mode at each corner: the fetch inputs ``fetch0_redirect_valid``, ``fetch0_bundle_ready`` and ``fetch4_redirect_valid`` (a north and a mirrored south partition), the fetch outputs ``fetch0_bundle_valid`` and ``fetch4_bundle_valid``, and the fill port's ``fill_tvalid``, ``fill_tuser`` and ``fill_tready``. The sign-off figure is the slack of the worst path through the port in R43's own parasitics and constraints, timed by OpenROAD as sign-off times it. The model's figure is the slack of the same port with the block's Liberty alone in a wrapper, under the same driver, load, derate and uncertainty, with each input's arrival and each output's required time taken from the sign-off paths (this hand-off build).

.. list-table:: Model slack minus sign-off slack (ps)
   :header-rows: 1

   * - port
     - check
     - sign-off slack at SS (ps)
     - SS
     - TT
     - FF
   * - ``fetch0_redirect_valid``
     - setup
     - 178.3
     - -2.2
     - -3.2
     - -3.2
   * - ``fetch0_redirect_valid``
     - hold
     - 92.8
     - +2.5
     - +3.2
     - +3.5
   * - ``fetch0_bundle_ready``
     - setup
     - 122.1
     - -2.2
     - -3.2
     - -3.3
   * - ``fetch4_redirect_valid``
     - setup
     - 176.5
     - -1.9
     - -2.9
     - -3.2
   * - ``fetch0_bundle_valid``
     - setup
     - 600.1
     - +1.7
     - +2.7
     - +3.1
   * - ``fetch0_bundle_valid``
     - hold
     - 151.8
     - -2.3
     - -3.0
     - -3.3
   * - ``fill_tvalid``
     - setup
     - 111.6
     - -8.0
     - -8.5
     - -8.0
   * - ``fill_tvalid``
     - hold
     - 96.4
     - -5.5
     - +1.2
     - +3.3
   * - ``fill_tuser``
     - setup
     - 150.4
     - -8.5
     - -8.5
     - -9.2
   * - ``fill_tready``
     - setup
     - 286.8
     - -2.6
     - +1.5
     - +3.7
   * - ``fill_tready``
     - hold
     - 197.1
     - +1.9
     - -1.7
     - -3.5

The ports not listed behave as their neighbours (``fetch0_bundle_ready`` and ``fetch4_redirect_valid`` hold +2.1 to +3.6, ``fetch4_bundle_valid`` as ``fetch0_bundle_valid`` to 0.4 ps, ``fill_tuser`` hold -4.8 at SS, +3.5 at TT and +5.1 at FF); ``ispm_top_ports.txt`` has every figure. At the fetch ports the differences, 1.3 to 3.6 ps, have one sign for each port and check at every corner, as a difference in the clock arrival inside the block would give; earlier hand-off builds traced such a difference to the flow's extraction, which puts that arrival earlier than sign-off's own (about 9 ps in R13's, 4 in R33's and 6 in R40's). It was not traced again in this build. The fetch inputs therefore read 1.9 to 3.3 ps pessimistic for setup and 2.1 to 3.6 ps optimistic for hold, and the fetch outputs the reverse. The fill inputs' setup differs by 8.0 to 9.2 ps, and their hold and ``fill_tready``'s differences change sign between SS and FF. At the cluster level the block's Liberty thus claims up to 5.1 ps more hold margin at the inputs (``fill_tuser`` at FF) and 3.7 ps more setup margin at the outputs (``fill_tready`` at FF) than sign-off grants, and the cluster's hold and setup checks at those ports need that much in hand.
