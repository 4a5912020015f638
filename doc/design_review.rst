ISPM design review
==================

The plan was reviewed before any design work by reviewers who had no part in it and were given only the requirements and the plan. They worked concrete cases through it and reported a fault only where they could show the failing case. Findings 1 to 9 are serious and 10 to 15 minor. A second review, made by reading the plan and the requirements without running anything, gave cases A to E. Each held for the plan, and each was settled in the specification while the RTL was written. Every fix below is part of the specification and the interface specification.

The ECO's forced fill grant was reviewed by reading the plan, the specification and the arbiter's RTL, with eight cores streaming from distinct banks so that every bank has a request in every cycle. It gave cases E1 to E3, serious, and e4 to e6, minor. Their fixes are the ECO's rules, in section Forced fill grant (ECO) of both specifications, and apply to the ECO database alone.

Bench runs are named as in the specification, section Verification. The ECO testbench is the frozen testbench with the ECO's patch applied. The message model and the prefetch pipeline model are the Murphi models run by ``make model``.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - With every partition output registered, the request register had to follow the loop-buffer compare. The first bank bundle then came in cycle 9, and an 8-slot window held for 9 cycles gave 8/9 bundle a cycle per core (about 7.1 for eight cores).
     - serious
     - The response pins feed the fetch output register through a 2:1 bypass, with no response capture register. The window counts bundles requested and not yet presented. A slot is busy for 7 cycles, so 8 slots sustain one bundle a cycle.
     - latency run (``redirect_bank_cycles`` 8), workload run (``bank_bundles_per_cycle`` 8.0)
   * - 2
     - A one-bit epoch aliased. With redirects in cycles 0, 2 and 4, or a loop capture followed by a quick exit, a response from two redirects back matched the current epoch and old code was delivered under the new PC.
     - serious
     - Each prefetcher keeps a six-stage in-flight valid pipeline, which a redirect clears. No epoch travels on the crossbars.
     - redirect run, prefetch pipeline model
   * - 3
     - A bundle accepted in the cycle of the loop-back redirect joined the loop body, so a four-bundle loop ran at 4 bundles in 6 cycles.
     - serious
     - A handshake in a cycle with ``redirect_valid`` high is void. The body ends at the bundle accepted last before the redirect.
     - loop run (``loop_bundles_per_cycle`` 1.0), redirect run
   * - 4
     - After a reload, a redirect read old code. Its read reached the bank before the fill write, which was still waiting for an idle cycle, and a loop buffer enabled again meanwhile recorded the old code.
     - serious
     - A configuration packet is a fence and is taken only when every earlier code write is in its bank. A reload ends with a configuration packet, and a redirect follows it.
     - fill run, message model
   * - 5
     - Disabling a loop buffer that was serving a loop cleared it with no bank request outstanding, and the core received no further bundle.
     - serious
     - Disabling a serving loop buffer gives the prefetcher an internal redirect to the next bundle in loop order.
     - lbdisable run, prefetch pipeline model
   * - 6
     - Denied requests are dropped and replayed, so a rotating pointer never found the denied core. In a cycle model, five cores streaming from bundles 2, 65, 131, 193 and 258 kept core 0 denied on bundle 17 for 10,000 cycles. Three cores from bundles 0, 64 and 129 did the same with an 8-cycle replay.
     - serious
     - Each bank lists its denied cores in order of first denial, and the oldest listed core wins when it requests. A core leaves the list at its grant or when it misses its replay cycle. A core waits at most 8 replays (48 cycles), and consecutive bundles are at most 49 cycles apart.
     - conflict run (both patterns, rotating and fixed mode), message model
   * - 7
     - With ``rst_n`` pipelined, a redirect in the first cycle after ``rst_n`` rose was ignored, and the core, which has no ready on redirects, hung. When reset was asserted, the ports went on handshaking for the depth of the pipeline.
     - serious
     - The block's reset is ``rst_n`` delayed by 3 stages, the same at every level and for both edges. The cluster releases the cores and the DMA no earlier than the block.
     - reset run
   * - 8
     - A reset in the middle of a fill packet made the next data beat, still held by the DMA, read as a header, possibly as a configuration.
     - serious
     - ``fill_tuser`` marks header beats, and after reset the decoder drops beats until a header.
     - reset run (mid-packet with ``fill_tvalid`` held)
   * - 9
     - Counted from the clock pin, the fill port's 600 ps output delay left about 400 ps for clock insertion, while the planned tree gives 450 to 730 ps at SS.
     - serious
     - Fetch and fill budgets count from the mean clock arrival at the port registers, so insertion cancels. The port registers are kept near the mean.
     - sign-off timing at the top (constraints, slack, skew at port registers)
   * - 10
     - An outline of 111 by 90 um was about 6% small for 54% utilization with 2,809 um2 of macros, 1,458 um2 of scan flip-flops and about 1,440 um2 of other cells.
     - minor
     - Partition planned near 118 by 90 um and die near 506 by 246 um, both set at RTL freeze from synthesis.
     - floorplan check in CI (utilization), sign-off placement
   * - 11
     - The partition's fetch-pin budget left out the partition's insertion delay.
     - minor
     - The partition's budgets count from the mean clock arrival inside the partition.
     - sign-off timing of the partition (port budgets)
   * - 12
     - A second return station breaks the window sizing.
     - minor
     - Dropped. The return crossbar has one station.
     - latency run, workload run
   * - 13
     - Cell counts did not say whether physical-only cells count.
     - minor
     - Counts are synthesized standard cells with scan, without tap, endcap, fill and decap cells.
     - sign-off cell count of each level
   * - 14
     - Loop-buffer hits and out-of-range targets sent a bank request anyway.
     - minor
     - The request register is loaded only on a miss in range.
     - loop and range runs, where an extra request shows only as bank cycles lost to other cores
   * - 15
     - After a change of bank base, a loop-buffer hit skipped the range check and served old code.
     - minor
     - Hits are range-qualified, and every configuration clears the loop buffers.
     - fill run, range run
   * - A
     - A reload at an unchanged bank base left old code in the loop buffers, because only a change of base or a disable cleared them. Old bundles still in the prefetch buffer could also be recorded after a clear.
     - serious
     - Every configuration packet clears every loop buffer, and recording stops until the next redirect.
     - fill run (reload of recorded code at the same base), prefetch pipeline model
   * - B
     - Nothing held ``bundle_valid`` low in the cycle after a redirect, so an old-path bundle could be accepted in cycle 1.
     - serious
     - ``bundle_valid`` is low from the cycle after a redirect until the target bundle.
     - redirect run, prefetch pipeline model
   * - C
     - The fence could not hold back a one-beat configuration packet without a same-cycle path from ``fill_tdata`` to ``fill_tready``, which needs 600 + 600 + 35 ps of a 1176 ps cycle.
     - serious
     - A configuration packet is a header and exactly one settings beat. After the header, ``fill_tready`` is held low until every credit is back, so ready never depends on ``fill_tdata`` in the same cycle.
     - fill run (header with ``fill_tlast``, fence behind a streaming core), sign-off timing at the top
   * - D
     - Software could not tell when a configuration took effect. Partitions far from the decoder applied it later, so a redirect soon after the packet could be checked against the old base.
     - serious
     - The configuration is in force in all partitions in cycle T+4 after the settings beat. The earliest safe redirect is in cycle T+3.
     - fill run (redirects in T+2 and T+3 at near and far partitions)
   * - E
     - An error bundle could become part of a captured loop and be replayed as zero data without the error flag.
     - serious
     - An error bundle is never recorded, so a loop ends at the last good bundle.
     - range run (loop ending at the last bundle of the window), prefetch pipeline model
   * - E1
     - A forced cycle met logic that takes every request as a read. With only the grant bits masked, the bank still loaded a read for core 0 (the old word at the write's row, or unknown data), and core 0 then received the responses of two banks ORed together. Without the mask, the merged address wrote the wrong row. Masking the requests instead dropped a listed core from the list, and the rotation restarted at core 0.
     - serious
     - A forced cycle is a fill cycle only, with no read, no response and no read index merged into the macro address. Every requesting core is denied as in any conflict, and the list and the rotation move as for a denial, in both arbitration modes.
     - ECO testbench: the check of the partition and top testbenches that no response follows a forced cycle, and the reference model's exact prediction of each forced cycle and of the grants after it
   * - E2
     - A wait counted for the head write alone misses the requirement, and a figure read from that count can't fail. With a count that starts when a write reaches the head, a write arriving in cycle 0 is forced in cycle 16. A second write, arriving in cycle 2, reaches the head in cycle 17 and is forced in cycle 33, 31 cycles after its arrival, while a figure read from the count says 16.
     - serious
     - The fill wait counts from the arrival at the partition's ``fill_in`` pins to the write, and every write waits at most 16 cycles, with an age for each of the two buffered writes. The partition testbench measures the wait at the pins, apart from the arbiter's ages, and the top testbench's figure comes from its reference model, held to the ports cycle by cycle.
     - fill_starve run (``worst_fill_wait_cycles`` at most 16, back-to-back writes under full streaming in both modes, every bank forced), which reports the starvation on the frozen RTL
   * - E3
     - The clock leaf nearest the ECO room is gated. On the gate of the bank read data, the age count lost an edge after each forced cycle, so the second write was forced after 17 cycles, and it missed reset while the bank was idle. On the gate of the write buffer's head entry it never counted. A new load on a signed-off leaf would also use up its hold margin of 6.1 ps.
     - serious
     - The new flip-flops hang on an ungated leaf, found by walking the tree and stopping at clock gates, through a clock buffer of their own.
     - the ECO's run record, which names the leaf; fill_starve and reset in mid-wait on the ECO netlist; sign-off hold at the partition and in flat timing
   * - e4
     - One streaming core visits a bank once in eight cycles, so a light test never forces a grant.
     - minor
     - All eight cores stream, and the run fails unless every bank took a forced grant in each mode.
     - fill_starve run
   * - e5
     - The frozen testbench and reference model check rules that the ECO database breaks: fill writes only in cycles with no core request, the fence behind a streaming core, and the limits of 49 cycles between bundles and 56 to the first bundle.
     - minor
     - The ECO's patch changes those checks to the bounds of the interface specification, section Forced fill grant (ECO).
     - ECO testbench passing on the ECO netlist, and the frozen testbench still passing on the frozen database
   * - e6
     - A goal of at most 16 cycles lets mutants of the limit or of the age clear survive.
     - minor
     - The testbenches predict the exact forced cycle.
     - mutants in the ECO sign-off

The reviewers also recomputed the return crossbar, the grant and SRAM paths, the loop-buffer cycle, the fetch ports in both row orientations, the spine height, the partition's spine-edge pins and the IR drop, and found them to hold. These are hand estimates, given in the specification, sections Floorplan and Timing. A later change to the architecture is reviewed in the same way and added to this table.
