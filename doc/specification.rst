ISPM specification
==================

ISPM is the instruction side of one eight-core DSP cluster. It holds 64 KiB of code in eight banks of two SRAM macros each, and gives each core a fetch port with a stream prefetcher and a loop buffer behind it. A DMA engine loads code and configuration over a 128-bit AXI4-Stream fill port. The block runs on one clock, ``clk``, at 850 MHz (period 1176 ps) in ASAP7, and is built as one partition (``ispm_partition``) placed eight times under a top (``ispm_top``). Partition k (instance ``u_partition<k>``) holds bank k and the fetch port of core k.

What is seen at the ports and in the configuration is given in the interface specification and is not repeated here.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 14 24 62

   * - level
     - unit (module)
     - function
   * - partition
     - bank (``ispm_bank``)
     - request capture register, grant and SRAM address launch, two macros, bank read register
   * - partition
     - arbiter (``ispm_bank_arbiter``)
     - rotating or fixed priority over eight request slots, with the list of denied cores
   * - partition
     - fill write buffer (``ispm_fill_buffer``)
     - two pending fill writes, written in cycles with no core request, and the credit return
   * - partition
     - prefetcher (``ispm_prefetcher``)
     - redirect register, range check, request register, six-stage in-flight pipeline, stream control
   * - partition
     - prefetch buffer (``ispm_prefetch_buffer``)
     - 8 clock-gated bundle entries, one for each window slot
   * - partition
     - loop buffer (``ispm_loop_buffer``)
     - ``LB_DEPTH`` recorded bundles with their PCs, hit compare, loop serving
   * - partition
     - fetch port
     - the fetch output register (valid, data, PC, error) and its 2:1 response bypass, held in the prefetcher
   * - partition
     - configuration registers
     - the partition's registered copy of the ``cfg`` pins, in ``ispm_partition``
   * - top
     - request crossbar
     - one request station for each core, with its valid decoded by bank before the register, driving the ``req_in`` pins of all eight banks
   * - top
     - return crossbar
     - for each core an 8:1 select of the bank responses into its return station
   * - top
     - fill decoder
     - two-beat input buffer, header parse, address counter, credits, fence, configuration registers
   * - top
     - fill distribution
     - registered stations along the spine for fill writes, credit returns and configuration
   * - top
     - reset pipeline
     - stages 1 and 2 of the block reset

The SRAMs are reached only through ``ispm_sram_256x128`` and the clock gates only through ``ispm_clock_gate``. Every partition output is driven from a register, and every partition input reaches a register through a few gates at most. The partition netlist is the same in all eight places and takes its bank and core identity from the top's wiring alone.

Loop-buffer depth
~~~~~~~~~~~~~~~~~

``LB_DEPTH`` is the parameter that moves the size of the partition most. Each entry holds a bundle, its PC bits 15 to 4 and a run bit, 141 flip-flops in all, with a 12-bit compare and one leg of the output mux. The accepted range of 8 to 14 entries therefore spans about 850 flip-flops. The depth is chosen after the first synthesis, within 8 to 14, to bring the partition nearest 20,000 cells.

The first synthesis of the partition (scan flops counted, no tap, fill or macro) gave these counts. Each entry costs about 224 cells, so even the deepest loop buffer leaves the partition far below the planned 20,000 cells. The plan's 20,000 was an estimate made before any RTL. ``LB_DEPTH`` is set to 14, the value nearest the plan, and nothing is added to reach a size.

.. list-table::
   :header-rows: 1

   * - ``LB_DEPTH``
     - cells
     - flip-flops
   * - 8
     - 7,017
     - 3,240
   * - 12
     - 7,912
     - 3,818
   * - 14
     - 8,402
     - 4,104

The top without its partitions synthesizes to 10,389 cells against the planned 16,000.

The planned sizes are corrected to these results. The partition is planned at about 8,400 synthesized cells at ``LB_DEPTH`` 14 and the top without its partitions at about 10,400. Placed with taps, the clock trees and repair buffers, the block holds about 129,000 cells in all (eight partitions and the top), against the requirements' estimate of about 176,000. Nothing was added to reach the estimate and no function was cut. The sign-off limits allow twice the corrected sizes, 17,000 cells in the partition and 21,000 in the top, and hold the outline fixed at RTL freeze as a goal on the die area.

Address map and memories
------------------------

A bundle is 16 bytes. A target is in range when ``target[31:16]`` equals the configured bank base. The bundle lies in bank ``target[6:4]`` at index ``target[15:7]``, so consecutive bundles rotate over the eight banks. Index bit 8 selects the macro (``u_sram_low`` for 0, ``u_sram_high`` for 1) and index bits 7 to 0 select the row. A fill write uses the same map on its bundle address, without the bank base.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - macro
     - ``fakeram_256x128`` from the ASAP7 platform, inside ``ispm_sram_256x128`` (instance ``u_macro``)
   * - organisation
     - 256 words of 128 bits, one port, write replaces the word
   * - size
     - 16.72 by 84.0 um, all signal pins on the left edge on M4
   * - pin order on the left edge, from the bottom
     - ``rd_out`` (0 to 36.6 um), ``wd_in`` (39.2 to 75.8 um), ``addr_in``, ``we_in``, ``ce_in``, ``clk`` (78.4 to 83.6 um)
   * - timing
     - clock-to-output 218 ps, setup and hold 50 ps
   * - views
     - typical only, so a 10% derate is applied to its delays and checks
   * - count
     - two per partition, 16 in all, 64 KiB

The read data of the macro is unknown after a cycle with ``ce_in`` low, so the bank read register loads its data through a clock gate enabled only by a read in the cycle before. Timing figures that rest on this typical-only view are estimates.

Fetch pipeline
--------------

Cycle 0 is the cycle with ``redirect_valid`` high at the port of core q, and the target lies in bank b. The interface specification, section Fetch pipeline, gives the port view. The internal view is below, with each register loaded at the end of the cycle named.

.. list-table::
   :header-rows: 1
   :widths: 6 14 44 36

   * - cycle
     - where
     - logic in the cycle
     - register loaded at its end
   * - 0
     - partition q
     - redirect pins, next output valid forced low
     - redirect register (valid, target)
   * - 1
     - partition q
     - range compare of ``target[31:16]``, loop-buffer compare of ``target[15:4]`` against all entries, one-hot head select
     - fetch output register on a hit or an error bundle, request register on a miss in range, in-flight stage 1
   * - 2
     - top
     - ``req_out`` to the request station of core q
     - request station
   * - 3
     - partition b
     - ``req_in`` at the pins
     - request capture register (eight slots)
   * - 4
     - partition b
     - arbitration, one-hot grant, index and macro select, wire to the macro pins
     - macro address and enable (sampled by the macro)
   * - 5
     - partition b
     - SRAM read, 2:1 macro select
     - bank read register (valid, core, data)
   * - 6
     - top
     - ``rsp_out`` across the spine, 8:1 select for core q
     - return station of core q
   * - 7
     - partition q
     - ``rsp_in`` at the pins, in-flight stage 6 compared with ``rsp_in_valid``
     - fetch output register through the 2:1 bypass, or a prefetch buffer entry
   * - 8
     - partition q
     - first bundle valid at the port
     -

A loop-buffer hit or an out-of-range target loads the fetch output register at the end of cycle 1, so the first bundle is valid in cycle 2. Neither sends a bank request. The bank path gives cycle 8 against the bound of 9, and the loop path cycle 2 against 3. The cycle in hand can't be spent on another station, because the prefetch window below is sized to this round trip.

The request register is loaded only on a miss in range, and the redirect pins do nothing in cycle 0 but load the redirect register and clear the next output valid. The fetch pins therefore reach registers through a few gates, and the cycle-1 path (range compare, loop-buffer compare, 140-bit one-hot mux into the output register) starts from registers.

Prefetcher
----------

After a redirect in range that misses the loop buffer, the prefetcher issues one request a cycle for consecutive bundles from the target. Each issued request enters a six-stage valid pipeline and meets its response at the ``rsp_in`` pins six cycles later. A redirect clears the pipeline, and a response that arrives in a cleared slot is dropped, so no epoch travels on the crossbars. A valid slot that meets no response has been denied at its bank. The prefetcher reissues the same request in that cycle, ahead of any new one, and the bank sees it again exactly six cycles after the denial.

Responses for the bundle that is next in PC order go through the 2:1 bypass straight into the fetch output register when it is free. Other responses wait in the prefetch buffer, which has one entry for each of the 8 window slots and is read in PC order. Bundles therefore reach the port in PC order, without gap or repeat, whatever the denials.

Window sizing
~~~~~~~~~~~~~

The window counts bundles requested and not yet presented at the port. The bundle in the fetch output register is not counted. A slot is taken by the issue decision in cycle 1 and freed when its bundle is loaded into the output register at the end of cycle 7, so it is busy for 7 cycles. One bundle a cycle needs 7 slots. The window has 8, which leaves one in hand.

The prefetcher issues nothing while 8 bundles are outstanding. Responses can arrive while ``bundle_ready`` is low, and the 8 prefetch buffer entries always have room for them. A denied request keeps its slot while it waits for its replay.

A sequential fetch that passes the end of the window produces the error bundle described in the interface specification, section Error bundle, and the prefetcher then waits for a redirect.

Loop buffer
-----------

Each entry holds a bundle, its PC bits 15 to 4, and a bit that marks it as part of the consecutive run that ends at the newest entry. The PC bits above 15 need not be stored, because any configuration packet clears the loop buffer and all recorded bundles therefore lie in the current window. A hit needs the range check, the enable and a matching entry inside the run. The compare is made against all entries in parallel and gives a one-hot head, which selects the bundle for the output register in cycle 1.

While a loop is served, the loop buffer presents the body from head to tail and wraps to the head, one bundle for each transfer, with no bank request. The tail is the newest recorded bundle. After recording, that is the bundle transferred last before the redirect, because a handshake in the redirect cycle is void.

Recording follows the interface specification, section Loop buffer. A transfer is written into the loop buffer one cycle late, so that a redirect in the cycle of the transfer can still cancel it without the redirect pin reaching the buffer. Bundles presented by the loop buffer itself and error bundles are not recorded, so a loop that reaches the end of the window ends at its last good bundle. When the core leaves such a loop by falling through, its redirect to the next bundle is out of range and gives the error bundle again.

When a configuration comes into force (cycle T+4 below), all loop buffers are cleared and stop recording until the next redirect at their port. A redirect at the pins in cycle T+3 or later counts, so the bundles after it are recorded again. A loop buffer that is serving a loop at that moment makes the prefetcher take an internal redirect to the bundle after the presented one in loop order. The presented bundle stays valid, and the stream goes on from the banks in PC order. With ``bundle_ready`` high and no conflict, the first bank bundle is presented in cycle T+12.

Bank arbitration
----------------

The rules are those of the interface specification, section Bank arbitration. Each bank captures the eight ``req_in`` slots in cycle 3 and grants at most one core in cycle 4. A fill write takes the bank only in a cycle with no core request, and in the ECO database also after 16 cycles of waiting (section Forced fill grant (ECO)). A core that is not granted is denied, and its request is dropped at the bank.

Rotation alone can't bound the wait of a core, because a denied core comes back only at its replay cycle and a rotating pointer may never find it there. Each bank therefore keeps its denied cores in the order of their first denial, and the oldest listed core that requests wins. Cores first denied in the same cycle are listed in increasing core number. The order is held in an age matrix of 28 pair bits, with a 3-bit replay counter for each core. A core leaves the list when it is granted, or when it does not request in its replay cycle (it has been redirected).

Wait bound
~~~~~~~~~~

A denied core is granted in one of its next 8 replay cycles at the latest. In each replay cycle it is either granted, or a core listed before it is granted and leaves the list. At most 7 cores are listed before it, and a core denied later is listed behind it. The eighth replay falls 48 cycles after the first denial. At the port, each replay delays the bundle by 6 cycles, so with ``bundle_ready`` high two consecutive bundles are presented at most 49 cycles apart. The bound holds in both arbitration modes and for any mix of cores and banks.

Fill and configuration
----------------------

The fill decoder sits at the west end of the spine. Beats enter a two-beat input buffer, so that ``fill_tready`` can be driven from a register and a beat in flight when ready falls still has room. A header beat (``fill_tuser`` high) starts a packet. A code header loads the address counter with its start bundle, and each following beat up to ``fill_tlast`` becomes one write to the next bundle, wrapping within the 64 KiB. The packet formats are given in the interface specification, section Fill port.

The fill distribution divides the spine into four columns, and column c serves partition c above it and partition c+4 below it. A write moves east one column a cycle until it reaches the column of its bank, whose station drives ``fill_in`` of that partition from a register. The partition's write buffer holds two writes and writes its head in a cycle with no core request. Each completed write returns a one-cycle credit pulse, which moves west one column a cycle back to the decoder. The decoder holds two credits for each partition and sends a write only when its bank has a credit.

Fence
~~~~~

A configuration packet is the header and exactly one settings beat. Once a configuration header without ``fill_tlast`` is transferred, ``fill_tready`` is low from the next cycle until the input buffer is empty and all 16 credits have returned, which means that all earlier code writes are in their banks. Only then is the settings beat taken, and it reaches the head of an empty buffer in the next cycle, which fixes its timing to the partitions. Ready is registered, and the header's type reaches the ready register through a few gates in the cycle of its transfer, so ``fill_tready`` never depends on ``fill_tdata`` in the same cycle.

Configuration timing
~~~~~~~~~~~~~~~~~~~~

The settings beat is transferred in cycle T. Each partition sees the configuration through the same number of registers, so all eight take it in the same cycle.

.. list-table::
   :header-rows: 1
   :widths: 10 15 75

   * - cycle
     - where
     - event
   * - T
     - top
     - settings beat at the pins, loaded into the input buffer
   * - T+1
     - top
     - decoded, configuration registers loaded
   * - T+2
     - top
     - configuration station of each spine column loaded, a single stage for all eight partitions
   * - T+3
     - partition
     - ``cfg_valid`` pulse and the new values at the pins, partition configuration registers loaded
   * - T+4
     - partition
     - configuration in force, loop buffers cleared

A redirect at the pins in cycle T+3 is processed in cycle T+4 and is checked against the new bank base, so T+3 is the earliest safe redirect after a reload. A redirect in cycle T+2 or earlier uses the old configuration. Requests already issued complete under either.

Reset
-----

There is one clock domain and therefore one reset. ``rst_n`` is synchronous and is delayed by three register stages, the same for both edges and at both levels, so the top and all eight partitions enter and leave reset in the same cycle.

.. list-table::
   :header-rows: 1

   * - stage
     - where
     - drives
   * - 1
     - top, reset pipeline at the west end of the spine
     - stage 2
   * - 2
     - top, one register for each partition and one for ``fill_tready``
     - the partition's ``rst_n`` pin, the reset of the ``fill_tready`` register, stage 3 of the top
   * - 3
     - a register in each partition and one for each unit of the top
     - the block reset of all control state

The output valid of each fetch port and the ``fill_tready`` register take stage 2, one cycle ahead of the control state, so both are low from the first cycle of reset. The partition passes its ``rst_n`` pin to the prefetcher for this purpose. Redirects are ignored while stage 3 is low, and fill beats are held off by ``fill_tready``. A redirect and a fill beat in the first cycle after reset are taken. The cycle-by-cycle view at the ports is given in the interface specification, section Reset.

A reset clears the prefetchers, loop buffers, arbiters with their lists, write buffers, credits, the decoder's packet state and the configuration. The SRAM contents are kept, and the bundle data and the data fields of the buffers are not reset. After reset the decoder drops beats until a header, so a packet cut by a reset is not misread. A code write that has not reached its bank when reset takes effect is lost.

Clocking
--------

One clock tree is built from the ``clk`` pin on the west edge, along the spine, to the clock pin of each partition at the middle of its spine edge and to the top's stations. The partition's tree is its own, and the top's tree allows for the insertion delay that the partition's timing view gives. The planned tree gives 450 to 730 ps of insertion delay at SS (a hand estimate). The port budgets count from the mean clock arrival at the port registers, so this delay does not eat into them. The SRAM clock pins hang on the register tree, with no separate macro tree.

Clock gates (``ICGx1_ASAP7_75t_R`` inside ``ispm_clock_gate``) gate each loop-buffer entry and each prefetch-buffer entry, the entries of the write buffer and the data of the bank read register. These data registers are not reset and need no hold muxes. The test enable of the gates is ``scan_en``, so the gates are open in scan shift.

Scan
----

Every flip-flop is a scan flip-flop of the SDFH type. It has only the QN output, so a chain inverts at each flip-flop. No flip-flop has an asynchronous reset. Each partition has two chains. The top has 16 chains, and chain 2k+j is partition k's chain j followed by a segment of the top's flip-flops near partition k. The chains are stitched by placement after the first global placement. With 4,148 flip-flops in a partition, each partition chain holds 2,074. Scan shift runs at 100 MHz with ``scan_en`` high, and ``scan_en`` is low in functional mode.

Floorplan
---------

.. list-table::
   :header-rows: 1

   * - item
     - plan
   * - die
     - 441.828 by 247.590 um, fixed at RTL freeze
   * - north row
     - partitions 0 to 3 from west to east, orientation R0
   * - south row
     - partitions 4 to 7 from west to east, mirrored (MX), so that the spine edge of each partition faces the spine
   * - spine
     - between the rows, planned 60 um high, with the crossbars, their stations, the fill distribution, the decoder and the reset pipeline
   * - channels
     - 10 um between partitions in a row (at most 12 um)
   * - fetch pins of the top
     - core k on the north edge over partition k (k = 0 to 3) or on the south edge over partition k (k = 4 to 7), in the partition's pin order
   * - other pins of the top
     - ``fill_*``, ``clk``, ``rst_n`` and ``scan_*`` on the west edge at the spine
   * - partition
     - 101.952 by 90.720 um, fixed at RTL freeze from synthesis
   * - partition pins
     - fetch pins on the edge away from the spine, all other pins on the spine edge
   * - macros
     - upright against the west and east edges of the partition, pins facing inward, read data pins toward the spine edge
   * - ECO room
     - spare cells and free rows beside the macros, next to the arbiter

In the frame of the partition the spine edge is south. The east macro stands in R0 and the west macro in MY, so both have their pins facing the middle of the partition with ``rd_out`` at the bottom, next to the bank read register at the spine edge. The address, enable and clock pins then lie at the far end, about 80 um from the spine edge, and that wire is part of the cycle-4 path.

Partition outline
~~~~~~~~~~~~~~~~~

Utilization counts standard cells with scan and the macros over the core area of the partition. The plan estimated the partition at about 20,000 cells, which gave a core near 118 x 90 um. The RTL was frozen at commit 7f79074, and the outline was then fixed from its netlist.

.. list-table::
   :header-rows: 1

   * - content
     - basis
     - area (um2)
   * - two macros
     - 16.72 x 84.0 um each
     - 2,809
   * - standard cells
     - 8,381 synthesized cells, of them 4,148 flip-flops counted as ``SDFHx1_ASAP7_75t_R``
     - 1,961
   * - total
     -
     - 4,770

At 54% the core needs 8,833 um2. The macros are 84 um tall and stand against the side edges, and with their halos they set the core height at 88.56 um (328 rows). The width follows as 1,848 sites of 0.054 um, 99.792 um, which gives 54.0%. A margin of 20 sites at each side and 4 rows at the top and bottom keeps the pins clear of the core's rails and straps, so the partition outline is 101.952 x 90.720 um. The loop buffer (14 entries of 141 flip-flops) and the prefetch buffer (8 entries of 128) hold about 3,000 of the flip-flops.

Die
~~~

Four partitions of 101.952 um and three channels of 10 um make 437.8 um, and about 2 um at each end gives a die 441.828 um wide. Two rows of 90.72 um and the 60 um spine make 241.4 um, and about 3 um above and below for the top's edge wiring gives 247.590 um (917 rows). The die is therefore about 1.8:1, not the planned 2:1, because the partition came out narrower than planned.

Spine
~~~~~

At its busiest point the spine carries the eight return buses (8 x 129 wires), the eight request buses (8 x 13), the fill bus (about 142) and the configuration, reset, scan and credit wires, about 1,370 horizontal wires in all. M4 (48 nm pitch) and M6 (64 nm pitch) give 36.5 horizontal tracks per um together. At 70% use the wires need 54 um. The top's cells, about 2,100 um2 at 70% density, take about 3,000 um2, or 6 um over the 500 um length of the spine. The spine is planned at 60 um.

Partition pins
~~~~~~~~~~~~~~

The spine edge carries 522 pins: ``req_out`` 13, ``req_in`` 80, ``rsp_out`` 132, ``rsp_in`` 129, ``fill_in`` 138, ``fill_credit_return`` 1, ``cfg`` 22, and ``clk``, ``rst_n``, ``scan_en``, ``scan_in`` and ``scan_out`` 7. The 84.6 um between the macros hold about 1,760 vertical tracks at 48 nm pitch, so the pins fit on alternate tracks. The far edge carries the 196 fetch pins.

Layers and power
----------------

Partitions route signals on M1 to M6, and their supply pins lie on M6. The top routes on M1 to M7 in the spine, the channels and the edge margins, and only on M7 over the partitions. M8 and M9 carry power alone. The top's M8 and M9 mesh reaches each partition's M6 supply pins through M7 vias, and the top's own cells in the spine sit on a grid of their own.

Static IR drop is limited to 3% per rail, and the drops of the two levels add. The budget is split as 1% in the partition and 2% in the top, with 3 mW for each SRAM macro (48 mW for the 16). Hand estimates gave well under 1% in the partition and about 1.5% in an edge-fed M8 and M9 mesh at the top.

Timing
------

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - item
     - value
   * - modes
     - ``func`` at 850 MHz (1176 ps), ``shift`` at 100 MHz (10 ns)
   * - uncertainty
     - setup 35 ps, hold 10 ps, in both modes
   * - OCV
     - 5% early and late on cells and nets; 10% on the SRAMs' delays, early and late, and on their setup and hold checks, which it makes larger
   * - setup corner
     - SS, 0.63 V, 100 C
   * - hold corners
     - SS and FF
   * - threshold voltage
     - SLVT at most 25% of the cells in each level
   * - port drivers and loads
     - ``BUFx2_ASAP7_75t_R`` and 4 fF

Port budgets
~~~~~~~~~~~~

Budgets at the top count from the mean clock arrival at the port registers. Budgets at the partition count from the mean clock arrival inside the partition, so its own insertion delay lies within the budget. Each entry gives the ``-max`` and ``-min`` delay in ps; the measured share is the top's worst late and early share of that crossing over the eight partitions, at SS or FF, on the layout of run R37 (``make budgets``; the early shares counted as described below).

.. list-table::
   :header-rows: 1

   * - level
     - pins
     - input delay (ps)
     - output delay (ps)
     - measured input share (ps)
     - measured output share (ps)
     - status
   * - top
     - ``fetch<k>_*``
     - 420
     - 345
     -
     -
     - fixed by the plan
   * - top
     - ``fill_*``
     - 600
     - 600
     -
     -
     - fixed by the plan
   * - partition
     - ``fetch_redirect_*``, ``fetch_bundle_ready``
     - 550 / -25
     -
     - 501.1 / 6.3
     -
     - derived
   * - partition
     - ``fetch_bundle_*`` outputs
     -
     - 450 / -40
     -
     - 398.6 / -21.2
     - derived
   * - partition
     - ``rsp_out_*``
     -
     - 775 / -35
     -
     - 660.5 / 11.2
     - derived
   * - partition
     - ``req_out_*``
     -
     - 675 / -35
     -
     - 545.7 / -24.1
     - derived
   * - partition
     - ``fill_credit_return``
     -
     - 400 / -35
     -
     - 236.3 / -18.9
     - derived
   * - partition
     - ``rsp_in_*``
     - 325 / 0
     -
     - 215.7 / 39.8
     -
     - derived
   * - partition
     - ``req_in_*``
     - 700 / 0
     -
     - 532.2 / 39.2
     -
     - derived
   * - partition
     - ``fill_in_*``
     - 525 / 0
     -
     - 381.6 / 56.6
     -
     - derived
   * - partition
     - ``cfg_*``
     - 500 / 0
     -
     - 321.6 / 54.4
     -
     - derived
   * - partition
     - ``rst_n``
     - 275 / 0
     -
     - 177.6 / 42.9
     -
     - derived

The partition's budgets are the top's share of each crossing, derived from the routed top's timing, which the partition's constraints carry. ``make budgets`` reads the routed top at SS and at FF with the partition's timing view of that corner in all eight places. At each partition pin it takes the late and early arrival (inputs) or required time (outputs) and counts it from the mean clock arrival inside that partition, which is the arrival at its clock pin plus the partition's own mean insertion delay at that corner. The early shares count instead from the arrival at the clock pin plus the early clock arrival at the reference register, the register nearest the mean from whose clock arrival the partition's constraints count the budgets: sign-off reads a ``-min`` budget from that early arrival, so that is the promise that the partition's own sign-off holds. It lies 10.6 ps ahead of the mean at FF and 23.5 ps at SS in run R30's partition. Counted from the mean, as up to run R33, an input's early share read that much too low and an output's that much too high, which hid that the fetch outputs' early share on run R30's top, -33.4 ps at SS and -20.8 ps at FF, lay under their ``-min`` of -25 ps as sign-off reads it. The late shares still count from the mean, which lies ahead of the late arrival from which sign-off reads a ``-max`` budget, so they err on the safe side. An output's share is the rest of the period after the pin's required time, less the setup uncertainty that the partition applies again. A budget is the worst late share plus 25 ps, rounded up to 25 ps; the ``-min`` delay is the worst early share less 10 ps, rounded down to 25 ps and never above zero, so that the partition's hold checks take no credit from the top. The check fails where a share leaves its budget, and runs with the own checks after every layout of the top.

The ``-max`` figures were derived from the routed top of run R15, whose flow repairs hold only where it is missed. The earlier figures (fetch outputs 650 ps, ``rsp_out`` 875, ``req_out`` and ``req_in`` 800, ``rsp_in`` 350, ``fill_in`` 575, credit 625, configuration 550, ``rst_n`` 300) came from the layout of run R07, whose router had padded every port and partition path that met hold by less than about 50 ps: the worst fetch output carried six such hold buffers, 252 ps at SS and 99 ps at FF, where sign-off still found 111 ps of hold slack. The ``-min`` figures are unchanged since run R12, but for the fetch, crossbar and credit outputs. The fetch outputs' -40 ps (since run R37) is set, not derived: their early share, counted from the reference register's early arrival, was -33.4 ps on run R30's top and -22.0 to -33.5 ps in run R34's trials, and the rule's -50 ps cost each partition about 150 more hold buffers on these outputs (trial E11 of run R34). Up to run R28 the top held those as if they changed at the mean clock edge, although the partition holds them 51 to 73 ps longer in sign-off at FF, and the top carried about 430 hold buffers for it. Since run R29 their ``-min`` is -35 ps: the partition promises to hold them 35 ps longer than a ``-min`` of 0 asks, and the top takes that as credit. The figure is set, not derived: the derivation's rule keeps every ``-min`` at or below zero so that the partition takes no credit from the top, and this one gives credit the other way. The partition's layout constraints count the outputs' hold from the early mean clock arrival, as sign-off reads it: counted from the reference register, the layout's timer had read it 16 ps worse than sign-off, and a credit of 25 ps then cost each partition 129 buffers on those outputs (run R25). The run record of run R29 gives the cost and the gain in hold buffers at both levels.

The top is laid out against the budgets. Laid out against the partition's timing view, as before run R21, a share floated with the partition's own slack at that pin: in four layouts under these figures (run R16) a share moved by up to 120 ps from one layout to the next, and three of the four failed ``make budgets``. The top's synthesis and layout now read a budget view of the partition instead: its timing view at SS and FF with each port's arcs moved by the partition's own slack at that port, taken in the session that writes the view, so that a top path that meets a moved arc meets the budget. The setup and hold constraints of the inputs and the late clock-to-output of every output move. Every output keeps its early clock-to-output, so that the top holds each output as the partition really drives it, and ``make budgets`` holds the top to the output's ``-min`` promise: the fetch outputs since run R21, whose trials took the top from about 1,100 hold buffers to 2,200 and more with them moved, and the crossbar and credit outputs since run R37, which had kept about 190 hold buffers at the request stations that sign-off does not need (run R29, trial E9). Sign-off, flat timing and ``make budgets`` read the real views. On the layout of run R43 every share lies within its budget; the closest late shares are the fetch inputs' 504.0 ps against 550 and the fetch outputs' 399.3 ps against 450, and the closest early shares are the request outputs' -30.9 ps against their promise of -35 and the fetch outputs' -27.9 ps against -40. The return and credit outputs' early shares are 8.6 and -13.8 ps against -35, the fetch inputs' 5.3 ps against -25, and every other input's 35 ps or more against 0. The fetch budgets are the same in all eight contexts, because the fetch pins of each partition face a die edge, mirrored rows included.

Fetch port
~~~~~~~~~~

The core takes 765 ps of the period (65%) for branch resolution and decode, split as 420 ps before the inputs of the block and 345 ps after its outputs. A path from a fetch input to a fetch output in one cycle would have the remaining 35% (411 ps). There is none, because every fetch output is driven from a register. From a fetch input the block has 1176 - 420 - 35 = 721 ps up to the first register, its setup included. To a fetch output it has 1176 - 345 - 35 = 796 ps from the clock at the output register, clock-to-output included. At the partition the fetch budgets hold the top's wire and buffers between the die edge and the partition pin, and the offset between the top's mean clock arrival and the partition's, as measured above (550 and 450 ps in place of the planned 450 and 375).

Return crossbar
~~~~~~~~~~~~~~~

The farthest pair of the return crossbar is bank 0 (north-west) to core 7 (south-east). Its path runs three partition pitches of 128 um along the spine and across it, about 420 um of buffered M4 and M6. With the 8:1 select, OCV and uncertainty it is estimated at 950 ps of the 1176 ps cycle at SS. The return station of each core is placed at its partition's spine edge, so the long wire lies in cycle 6 and the station to ``rsp_in`` path in cycle 7 is short. One station closes, and a second would break the window sizing.

Other hand estimates at SS: grant and SRAM address launch about 650 ps, SRAM read cycle about 390 ps, loop-buffer cycle (cycle 1) about 950 ps. These are estimates from the floorplan and the typical-only SRAM view, not runs.

Decisions after review
----------------------

The rules below were settled after the design review of the plan and are part of the interface.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - rule
     - reason
   * - Every configuration packet clears every loop buffer, whatever its values, and recording stops until the next redirect at each port.
     - A reload at an unchanged bank base would otherwise leave old code in a loop buffer, and old bundles still in the prefetch buffer would be recorded after the clear.
   * - ``bundle_valid`` is low in the cycle after a redirect and stays low until the target bundle.
     - An old-path bundle must not be accepted in cycle 1.
   * - A configuration packet is the header and exactly one settings beat. After the header, ``fill_tready`` is held low until every credit has returned.
     - A one-beat packet could be held back only by a same-cycle path from ``fill_tdata`` to ``fill_tready`` (600 + 600 + 35 ps is more than 1176 ps).
   * - A configuration is in force in all partitions in the same cycle, T+4, and the earliest safe redirect is in T+3.
     - Software must know when a reload takes effect, whichever partition it reaches last.
   * - An error bundle is never recorded.
     - It would otherwise join a loop body and be replayed as zero data without the error flag.
   * - Cores first denied in the same cycle are listed in increasing core number.
     - The list needs a total order for the wait bound.
   * - A denied core waits at most 8 replays (48 cycles), and consecutive bundles are at most 49 cycles apart with ``bundle_ready`` high.
     - Rotation alone does not bound the wait of a core whose requests are dropped and replayed.

Forced fill grant (ECO)
-----------------------

The ECO of the requirements, section 7, makes a fill write take its bank after 16 cycles of waiting, so that a core streaming from the bank can no longer starve it. The ECO database follows this section and the interface specification, section Forced fill grant (ECO), which gives the rules at the pins and derives the bounds on the fill path, the fence and a denied core's wait. The frozen database follows the rest of this document, which the ECO leaves as it stands. For the ECO database this section replaces the rule of sections Bank arbitration and Fill and configuration that a fill write takes the bank only in a cycle with no core request, and the wait of the settings beat at the fence becomes bounded.

Write ages
~~~~~~~~~~

Each bank arbiter keeps the age of each buffered write in a 5-bit register, ``head_age`` for the head write and ``second_age`` for the second. A write's age is 0 in its arrival cycle, the cycle after ``fill_in_valid`` at the partition pins, and grows by one in every cycle that the write stays in the buffer. When the head write is written, ``head_age`` takes ``second_age`` + 1 if a second write moves up, and 0 otherwise. ``second_age`` is 0 while there is no second write and after the second write moves up. A write that enters the head directly, into an empty buffer or in the cycle in which the only write is written, starts at 0 in the same way.

In a cycle in which ``head_age`` equals ``FILL_WAIT_LIMIT`` (16, a parameter of ``ispm_bank_arbiter``), the head write takes the bank whatever the cores request. The second write is always younger than the head, so it moves up with an age of at most 16 and is written at 16 at the latest. Every write is therefore written at most 16 cycles after its arrival. Both ages clear on the block reset together with the write buffer, and fill writes are held off in reset cycles as in the frozen database.

Forced cycle
~~~~~~~~~~~~

A cycle in which the head write takes the bank at age 16 while a core requests is forced. The arbiter masks every grant bit, holds ``grant_valid`` low and sets ``fill_grant``. The bank merges the read and write terms of the macro address and selects with an or, and with no grant bit set the read terms are zero, so the macros see the write's row alone. The valid of the bank read register is loaded from ``grant_valid``, so no response leaves the bank, and the clock gate of the read data stays closed. Every requesting core is denied in that cycle, so the list with its pair bits and the replay counters move exactly as for any denial. The rotation mask is kept in every cycle with ``grant_valid`` low, and in fixed mode the start mask comes from the ``cfg`` pins as in every cycle.

Implementation
~~~~~~~~~~~~~~

The ECO adds the two age registers, with their compare and update logic, to the arbiter of each partition, and brings the second entry's valid from the write buffer to the arbiter. That is ten new flip-flops in each partition. They are scan flip-flops like all others, reset by the partition's block reset and stitched into one of the partition's two chains. They are clocked from an ungated leaf of the partition's existing clock tree through a clock buffer of their own, so that no signed-off leaf gains load. The leaf is found by walking the tree and stopping at clock gates, because the leaves nearest the ECO room are gated (the design review, case E3), and the ECO's run record names it. The new cells are placed in the ECO room beside the south ends of the macros, next to the arbiter. The outline, pins, macros and every other cell stay where they are. The top's database is not changed, and it takes the partition's new GDS and timing views.

The frozen RTL and scripts are kept as they are, so that make still rebuilds the frozen database. The changes to the RTL, the reference model and the testbench are a patch in ``eco/`` that make applies to a copy. The ECO database is signed off at both levels and by flat timing, with its own sign-off configurations. They keep the same limits, list what must stay as in the frozen database, and add a goal of at most 16 cycles on the worst fill wait.

The ECO's testbench is the frozen testbench with the patch applied. Its reference model predicts each forced cycle exactly, from the arrival of each write and the requests at its bank, and the grants that follow it. The partition and top testbenches check that no response follows a forced cycle. The conflict and fill runs hold the bundle gaps, the first bundle after a redirect and the settings beat to the bounds of the interface specification, section Forced fill grant (ECO), in place of the frozen ones. The fill_starve run of section Verification is added. The frozen testbench still runs unchanged on the frozen database.

Verification
------------

The self-checking testbench drives ``ispm_top`` alone and compares its outputs with a reference model written from the interface specification. Each run is selected by ``+test=NAME`` and ends with ``BENCH PASS`` or ``BENCH FAIL``.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - run
     - what it drives and checks
   * - workload
     - eight cores streaming from distinct banks with ``bundle_ready`` high, over a steady window of at least 1,000 cycles, with the activity used for power
   * - loop
     - all eight cores running loops from their loop buffers
   * - latency
     - a redirect to each bank from each core without conflict, and redirects that hit the loop buffer
   * - conflict
     - bank conflicts, including five cores streaming from bundles 2, 65, 131, 193 and 258 and three from 0, 64 and 129, in rotating and fixed mode, with the gap between consecutive bundles held to 49 cycles
   * - fill
     - code and configuration packets during fetch, a reload then a redirect while other cores stream, a reload at an unchanged bank base, redirects in cycles T+2 and T+3 at near and far partitions, a configuration header with ``fill_tlast``, and the fence behind a streaming core
   * - reset
     - reset alone, in mid-traffic and in mid-packet with ``fill_tvalid`` held, and a redirect and a fill beat in the first cycle after reset
   * - range
     - out-of-range targets, the end of the window, and a loop ending at the last bundle of the window
   * - ready
     - ``bundle_ready`` held low and random, with responses arriving while it is low
   * - redirect
     - redirects in consecutive cycles and two cycles apart, alternating loop-buffer hits and misses with responses in flight, and a redirect in a cycle with a handshake
   * - lbdisable
     - each loop buffer disabled while it serves a loop
   * - random
     - a seeded mix of redirects, ready, fills and configuration
   * - fill_starve
     - ECO testbench only: back-to-back fill writes to every bank while all eight cores stream from distinct banks, so that every bank has a request in every cycle, in rotating and fixed mode. The fill wait of each write, as the interface specification defines it (section Forced fill grant (ECO)), comes from the reference model, which follows the fill path to the bank apart from the arbiter's ages, and whose cycle of every write is held to the ports: ``fill_tready`` in every cycle, the fence, and the bundle cycles of the cores that a forced cycle denies. The top-level testbench does not probe inside the block. The partition testbench measures the wait at the partition pins, from ``fill_in_valid`` to the ``fill_credit_return`` pulse. The run fails unless every bank took a forced grant in each mode. On the frozen RTL the same run reports the starved writes.

The testbench prints four figures, and the ECO's testbench a fifth, each from one run only.

.. list-table::
   :header-rows: 1
   :widths: 28 12 44 16

   * - line
     - run
     - meaning
     - required
   * - ``FIGURE bank_bundles_per_cycle``
     - workload
     - bundles transferred over all eight ports per cycle, cores streaming from distinct banks
     - at least 8.0
   * - ``FIGURE loop_bundles_per_cycle``
     - loop
     - the lowest core's bundles per cycle while all eight run from their loop buffers
     - at least 1.0
   * - ``FIGURE redirect_bank_cycles``
     - latency
     - the worst redirect-to-first-bundle latency through a bank without conflict, over all core and bank pairs
     - at most 9 (design 8)
   * - ``FIGURE redirect_loop_cycles``
     - latency
     - the worst redirect-to-first-bundle latency from a loop buffer
     - at most 3 (design 2)
   * - ``FIGURE worst_fill_wait_cycles``
     - fill_starve (ECO testbench)
     - the worst fill wait over every bank, with all eight cores streaming, in both arbitration modes, from the reference model held to the ports cycle by cycle
     - at most 16 (design 16)

Latency counts from the cycle with ``redirect_valid`` high (cycle 0) to the first cycle in which ``bundle_valid`` is high with the first bundle.

The ordering rules are model-checked in Murphi by ``make model``, outside CI. The message model covers requests, grants, denials and replays, responses, redirects, fill writes waiting for idle cycles, and the configuration fence followed by a redirect. It checks that each response reaches the core and stream that asked for it, that a read after the fence and redirect returns the new code, that bundles arrive in PC order, the wait bound of the denied list, and freedom from deadlock. The prefetch pipeline model follows the prefetcher cycle by cycle at reduced sizes, with the in-flight pipeline, window, prefetch buffer, bypass, loop buffer, redirect clearing, replay, the void handshake and the configuration clear. It checks PC order after each redirect, that no response is lost, that the loop body is served in order with its wrap, the window bound, and freedom from deadlock.

Sign-off covers the rest: the testbench on RTL and netlists with coverage and mutants, equivalence, setup and hold with extracted parasitics in both modes at each corner, port budgets, the power grid and IR drop, and DRC and LVS. Separate scripts run a scan shift simulation through all 16 chains, a four-state simulation in which no control output is unknown after reset, flat timing across both levels in all eight placed contexts, and a check of the placed design against this floorplan.
