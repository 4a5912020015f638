R34 and R35: hold budgets counted where sign-off counts them
=============================================================

R30 left the top with 891 hold buffers where sign-off needs about 552 (flat timing, 10 ps in hand), 213 of them at the request stations, which sign-off does not need at all. R29's trial E9 had taken the station buffers away by laying the top out against the partition's real early clock-to-output at the crossbar and credit outputs, and failed ``make budgets`` at the fetch inputs. R29's record gave the next step: make the budget view, ``make budgets`` and the partition's own constraints count the hold promise from the same point. R34 does that and tries the result in five trials. R35, a clean ``make signoff`` of commit 2e2ad3b (trial E14's setting), was stopped after 28 minutes, once E15 had shown that the top's repair at global route pads for a wire estimate; R37 is the clean ``make signoff`` of commit 81fd9e3 (E15's setting), and R36 and R38 are CI on 2e2ad3b and 81fd9e3.

R34: where a ``-min`` budget counts from
-----------------------------------------

The partition's constraints give every port budget against ``at_mean_arrival``: a reference register whose clock arrival lies nearest the mean. Sign-off reads a ``-min`` budget from that register's early clock arrival and, for a ``-max`` budget, from its late one (R29 found the same for the outputs). ``make budgets`` counted every share from the mean instead: the arrival at the partition's clock pin plus the partition's mean insertion delay. On R30's partition (``make budgets``' own sessions, ``port_clocks.tcl``):

.. code-block:: text

   corner   mean    reference register's arrival, early / late   register
   SS      256.9    233.4 / 280.3                                 u_prefetcher.u_loop_buffer.g_entry[6].data_q[75]
   FF      138.7    128.1 / 149.2                                 u_prefetcher.head_plus_one_q[1]

So ``make budgets`` read every input's early share 23.5 ps (SS) and 10.6 ps (FF) too low against what the partition's sign-off holds it to, and every output's early share that much too high. The budget view, whose hold arcs come from the partition's own slacks, counted as sign-off does; that is why E9's top, which met the budget view, failed ``make budgets`` at the fetch inputs. It also hid a real gap: counted from the early arrival, the fetch outputs' early share on R30's top is -33.4 ps at SS and -20.8 ps at FF, under their ``-min`` of -25 ps. The top held those outputs only because the partition drives them later than it promised, not because sign-off of the partition holds it to that.

Commit a6aa46e: ``make budgets`` counts the early shares from the clock pin's arrival plus the reference register's early arrival; the late shares still count from the mean, which lies ahead of the late arrival and so errs on the safe side. Read again on R30's layout:

.. code-block:: text

   class       early share, from the mean (R30)   from the early arrival (R34)   -min
   fetch_in     -12.7                               +0.7                          -25
   fetch_out    -10.2                              -33.4  (fail)                  -25
   rsp_out      +26.0                              +15.4                          -35
   req_out      +21.3                              +10.7                          -35
   credit        +6.9                               -3.7                          -35
   rsp_in       +16.5                              +27.1                            0
   req_in       +16.3                              +26.9                            0

R34: trials
-----------

Each trial is a clean clone of 331d03b with the changes named (E15: a copy of E14's build, its top laid out again from the floorplan), built from synthesis to the routed top (``make partition-abstract top-final``), then ``make hold-groups budgets flat-timing hold-need``; no sign-off run. All four count the budgets as above, and in all four the budget view keeps the early clock-to-output of every partition output (E9's change, now with the fetch outputs, as since R21): the top holds each output as the partition drives it, and ``make budgets`` holds it to the output's promise. Hold buffers are after the tree plus at global route; "needed" is ``make hold-need``'s estimate for flat timing with 0 and with 10 ps in hand.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - top hold buffers
     - partition hold buffers
     - budgets, flat timing
   * - E11
     - fetch outputs' ``-min`` -50, the rule's figure from R30's top as now read
     - 595 (595 + 0): fill decoder 493, scan hops 97, reset 5; needed 295 / 411
     - 3,844 (fetch outputs 350)
     - pass (fetch outputs -33.5 against -50, ``req_out`` -31.0 against -35); pass, setup +109.2, hold +6.8 ps
   * - E12
     - E11, and the delay cells HB1xp67 to HB4xp67 freed at both levels
     - 448 hold cells, 445 of them delay cells
     - 3,144, one buffer left unplaced
     - fail (``req_out`` -40.5 against -35); pass. The repair also took 1,335 HB1xp67 cells as plain buffers at the top. Not kept.
   * - E13
     - E11 with the fetch outputs' ``-min`` at -40
     - 834 (603 + 231): fill decoder 555, die fetch outputs 170, scan hops 85, stations 17, reset 6, return crossbar 1; needed 427 / 553
     - 3,721 (fetch outputs 205)
     - pass (fetch outputs -25.9 against -40); pass, +108.9 / +5.0 ps
   * - E14
     - E13, and the top's layout reads its own outputs' hold from the early share of the mean, as the partition's does since R29 (commit 2e2ad3b)
     - 736 (603 + 133): fill decoder 579, stations 60, scan hops 88, reset 7, return crossbar 1, ``scan_en`` 1; needed 400 / 542
     - 3,721 (as E13)
     - pass (fetch outputs -22.0 against -40, ``req_out`` -26.6, credit -18.0, fetch inputs +6.3 against -25); pass, +104.4 / +5.3 ps
   * - E15
     - E14, and the top's repair at global route mends only hold misses over 30 ps (was -0.1 ps; commit 81fd9e3)
     - 603 (603 + 0): fill decoder 539, scan hops 57, reset 6, return crossbar 1; needed 404 / 539
     - 3,721 (E14's partition)
     - pass (fetch outputs -21.2, ``req_out`` -24.1, credit -18.9, fetch inputs +6.3); pass, +108.9 / +5.2 ps. The top's own sign-off timing (``signoff run --only timing``): slack 36 of 36 items passed, with every other check of the group

What they showed:

- Counted where sign-off counts it, the fetch outputs' hold promise has to grow: the rule (the worst early share less 10 ps, rounded down to 25 ps) gives -50, and E11 shows its cost: the partition's repair put 350 buffers on the fetch outputs (148 in R30), about 150 more in each of the eight places, for a promise that the partition's own drive already nearly keeps. -40 (E13, E14) holds the worst early share of every trial with 6.5 ps or more and costs 57 buffers on those outputs. It is set, not derived, as the crossbar and credit outputs' -35 is.
- With every output's real early clock-to-output, the request stations need no hold buffers after the tree (E11, E13, E14: 0), against 213 in R30. The crossbar and credit outputs keep their -35 ps promise with 8 ps or more in ``make budgets`` (E14: ``req_out`` -26.6).
- E13's 170 buffers at the die's fetch outputs came from the top's own layout constraints: the top's timer, like the partition's before R29, counted an output's ``-min`` from another reference register's late arrival, and the fetch outputs, now held only as long as the partition really drives them, missed at global route (``fetch2_bundle_data[34]``, -3.8 ps). E14 counts the top's output hold in layout from the early share of the mean, as the partition's constraints do, and they are gone.
- The top's repair at global route still pads: in E14 it found 9 ends that miss hold (scan hops into the return crossbar, the worst ``u_return_crossbar.rsp_in_data[909]/SI``, -15.6 ps) and inserted 133 buffers, where sign-off needs none of them (``make hold-need``: every path through them meets hold without them). The cause is the wire estimate on the global routes. Read on E14's top at FF (scratch sessions of the flow, not kept), the hop from ``u_partition7/scan_out[0]`` to that register has -16.0 ps of hold slack on the global routes and +68.0 ps on the final wires: the capturing register, ten tree levels down, is clocked at 385.3 ps on the global routes and at 323.0 ps on the extracted wires, and the partition's clock pin, five levels down, at 162.0 and 142.5 ps. Every clock net of that branch reads 20 to 30% slower on the global routes than extracted, mostly from its load (``clkbuf_4_0_0_clk`` drives 45.7 fF there and 35.5 fF extracted). E15 lets the repair at global route mend only misses over 30 ps: no buffer is inserted there, the tree's 603 stay, and flat timing and the top's sign-off slack still pass. The layout keeps its 10 ps margin where the estimate is the placement's, after the tree; a true miss after global route would now be left to sign-off, which fails on it. A better cure would bring the estimate on the global routes to the extraction's for the clock nets; not tried.
- Freeing the delay cells (E12) cut the cell count but not the delay, failed ``make budgets`` and left a buffer unplaced; the repair also used the slow delay cells as plain buffers. Not kept.
- One trial per setting, and the top's count moves from layout to layout: E13 and E14 share their partition, and apart from E13's 170 buffers at the die's fetch outputs the top's count differs by 72 between them.

E15's setting is commit 81fd9e3; R37 repeats it.

R37: clean ``make signoff``
---------------------------

Clean clone of 81fd9e3 (E15's setting) with an empty ``build/``, ``make signoff``, 2 h 34 min, exit 0, beside CI run R38 for its first 21 minutes. It built E15's layouts again, hold buffer for hold buffer (the top's final netlist is E15's to the byte), and gave SIGNOFF PASS at all four configurations; every own check passed on the frozen and the ECO database, and ``make measure`` found 0 misses on each. ``runs/signoff.csv`` is its ``--record``.

.. code-block:: text

   SIGNOFF PASS ispm_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ispm_partition_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ispm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS ispm_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   ispm_top  setup/func/SS        0.117316 ns, fill_tvalid to u_fill_decoder.fill_tready$_DFF_P_/D
   ispm_top  hold/func/FF         0.004563 ns, u_return_crossbar.rsp_in_data[419]$_DFF_P_/QN to u_return_crossbar.rsp_in_data[459]$_DFF_P_/SI
   ispm_top  hold/func/SS         0.013499 ns, u_return_crossbar.rsp_in_data[266]$_DFF_P_/QN to u_return_crossbar.rsp_in_data[287]$_DFF_P_/SI
   ispm_top  output_hold/func/FF  0.050684 ns, u_partition4/fetch_bundle_pc[18] to fetch4_bundle_pc[18]
   ispm_partition  setup/func/SS        0.09476 ns, fetch_bundle_ready to u_prefetcher.u_buffer.g_entry[6].u_gate.u_icg/ENA
   ispm_partition  hold/func/FF         0.004951 ns, rsp_in_data[84] to u_prefetcher.u_buffer.g_entry[0].data_q[84]$_DFF_P_/D
   ispm_partition  output_hold/func/FF  0.018991 ns, u_bank.rsp_out_data[4]$_DFF_P_/QN to rsp_out_data[4]
   ispm_partition_eco  setup +75.8 ps (output rsp_out_core[0]), hold +5.7 ps FF / +14.7 ps SS
   flat timing, both modes, SS and FF, eight contexts: setup +108.9 ps, hold +5.2 ps at the top, +5.3 ps in the partitions (ECO: +108.9 / +5.2 / +7.4)
   PASS budgets: 10 classes within the partition's budgets
   measure: 0 misses

``make budgets`` on R37, counted as in R34 (worst of SS and FF):

.. code-block:: text

   class       late    -max    early    -min
   fetch_in    501.1    550      +6.3    -25
   fetch_out   398.6    450     -21.2    -40
   rsp_out     660.5    775     +11.2    -35
   req_out     545.7    675     -24.1    -35
   credit      236.3    400     -18.9    -35
   rsp_in      215.7    325     +39.8      0
   req_in      532.2    700     +39.2      0
   fill_in     381.6    525     +56.6      0
   cfg         321.6    500     +54.4      0
   rst         177.6    275     +42.9      0

Against R13, R30 and R37:

.. list-table::
   :header-rows: 1

   * - figure
     - R13
     - R30
     - R37
   * - top hold buffers, after the tree / at global route / total
     - 411 / 2,740 / 3,151
     - 891 / 0 / 891
     - 603 / 0 / 603
   * - partition hold buffers, after the tree / at global route / total
     - 2,186 / 1,500 / 3,686
     - 2,188 / 1,504 / 3,692
     - 2,188 / 1,533 / 3,721
   * - top setup, SS (sign-off)
     - +63.0 ps
     - +116.6 ps
     - +117.3 ps
   * - top hold, FF / SS (sign-off)
     - +8.9 / +40.9 ps
     - +2.4 / +20.4 ps
     - +4.6 / +13.5 ps
   * - partition setup, SS (sign-off)
     - +107.4 ps
     - +95.7 ps
     - +94.8 ps
   * - partition hold, FF / SS (sign-off)
     - +6.1 ps / not recorded
     - +5.1 / +14.7 ps
     - +5.0 / +12.4 ps
   * - flat setup (SS) / hold (FF), both modes, eight contexts
     - +77.6 / +8.0 ps
     - +119.3 / +2.2 ps
     - +108.9 / +5.2 ps
   * - placed cells, top / partition
     - 19,745 / 13,629
     - 17,825 / 13,644
     - 17,541 / 13,675
   * - cell area, top / partition
     - 2,494.3 / 2,424.4 um2
     - 2,383.5 / 2,429.6 um2
     - 2,292.7 / 2,433.3 um2
   * - power, top with eight partitions / partition
     - 113.5 / 13.24 mW
     - 113.7 / 13.29 mW
     - 113.6 / 13.29 mW

The top lost 288 hold buffers against R30 (the request stations' 213 all went), 284 placed cells and 90.8 um2 of cell area. The partition gained 29 hold buffers, 57 of them on the fetch outputs for their -40 ps promise, 28 fewer on its other outputs; across the block the hold buffers went from 30,427 to 30,371. Hold margin at FF rose at the top (+4.6 ps, was +2.4) and in flat timing (+5.2 ps, was +2.2).

Hold buffers and what sign-off needs
------------------------------------

``make hold-groups`` and ``make hold-need`` on R37's databases; the columns are as in R29's record.

.. code-block:: text

   ispm_top, R37            total   needed: top 0  top 10  flat 0  flat 10
   fill decoder inputs        539             271     346     379      484
   scan hops                   57              21      51      21       51
   reset pipeline               6               3       4       4        4
   return crossbar              1               0       0       0        0
   all                        603             295     401     404      539

   ispm_partition, R37      total   needed: 0   10
   scan hops                2,132         268 2,124
   bank fill buffer           494         404   491
   prefetcher                 244         154   220
   bank                       231         153   231
   fetch outputs              205           6    54
   other output ports         189          31    86
   SRAM inputs                182         130   151
   prefetch buffer             36          14    21
   others                       8           1     5
   all                      3,721       1,161 3,383

The top's 603 are all inserted after the tree, against the 539 that flat timing needs with the 10 ps that the layout keeps in hand:

- Fill decoder inputs (539, 484 needed): the fill port's 131 inputs, held in layout 25 ps past the top's mean clock edge because flat timing counts the port budgets from the mean over both levels, about 23 ps (FF) earlier. The 55 not needed were not traced one by one; a chain of buffers meets its margin with up to one buffer's delay to spare, and the repair after the tree works on the placement's wire estimate.
- Scan hops (57, 51 needed): the top's own chain hops; the worst top hold path in sign-off is such a hop (+4.6 ps).
- Reset pipeline (6, 4 needed), from the reset port, held as the fill port's inputs are.
- Return crossbar (1): on a path that neither sign-off mode times.

But for the one buffer on an untimed path, no group is left that sign-off does not need: the request stations' 213 of R30 and the 133 that the repair at global route put in E14 are gone.

The top's worst setup path
--------------------------

``fill_tvalid`` to ``u_fill_decoder.fill_tready``, +117.3 ps at SS in sign-off (R30: ``fill_tdata[0]`` to the same register, +116.6 ps). It runs from the port's input buffer through an ``AND2`` and a full adder (113.9 ps), then through two hold buffers (66.5 and 31.8 ps) between the adder's sum and an ``AOI211`` into the register. The buffers drive nothing else, so they hold some shorter path into ``fill_tready`` that joins this one at the adder or after it; which one was not traced. Next: find that short path and delay it before it joins, which would give this path back up to about 98 ps.

R39: release bars on R37's ECO database
---------------------------------------

In R37's clone, after R37: ``signoff run --release`` of the ECO partition and of the ECO top, side by side, each with its own output folder (1 h 53 min), while R40 wrote the hand-off. The ECO partition: SIGNOFF PASS, 30 passed (not applicable: antenna, rebuilt, levels, faults), record compared with R37's (20 of 20 items), mutants 30 of 30 and control 20 of 20 with the top bench alone. The ECO top: SIGNOFF PASS, 31 passed (not applicable: antenna, rebuilt, faults), record compared with R37's (20 of 20 items). No release was made from R37; Release 1.0 stays R19's database.
