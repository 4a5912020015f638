R29 and R30: the partition's output hold, read as sign-off reads it
====================================================================

R27 left 426 of the top's 1,081 hold buffers at the request stations, the return crossbar and the fill distribution, where sign-off, with the partition's real timing view, reads 80 ps or more of hold slack. They keep the partition outputs' ``-min`` budget of 0: the top must hold those outputs as if they changed at the mean clock edge. R25 had given the top a credit of 25 ps there and lost, because each partition then padded its outputs. R29 finds why the partition's layout reads its outputs' hold worse than sign-off does, and tries the credit again with that fixed; R30 is the clean ``make signoff`` of the result (commit 82482d7).

Timing views, one corner a session
----------------------------------

The sign-off command's notes now say that a partition's timing view must be written in a session with that corner alone, since with several corners loaded the fast view takes the slow delays and hides hold misses at the top. ``flow/partition/abstract.tcl`` has always done so, one session for each of WC, TC and BC, from the constraints without ``set_driving_cell``. Read in R27's views: the early clock-to-output of ``rsp_out_valid`` (first table entry) is 373.9 ps at WC, 258.5 ps at TC and 192.7 ps at BC, so the fast view carries the fast delays. The top's hand-off views (``flow/top/abstract.tcl``) are written the same way. Nothing changed.

R29: the output hold in the two timers
--------------------------------------

R27's routed partition, its final parasitics, the layout's constraints, at FF alone: the layout's timer in a session of the flow, against OpenSTA reading the functional mode as sign-off does (scratch scripts, not kept). Slack of every port, sign-off's less the layout's:

.. code-block:: text

   class                  ports   hold (ps)          setup (ps)
   rsp_out                  132   +1.2 to +16.1      about the same
   req_out, credit           14   +16.0 to +16.1
   fetch outputs            163   -1.2 to +16.1
   every input              398   -1.3 to +6.9       -1.3 to +1.0

At 300 of the 310 outputs the layout's timer read hold 16.1 ps worse than sign-off. Two causes, seen in the paths of ``rsp_out_valid``: the two timers pick different reference registers for the port budgets (``u_bank.rsp_out_data[107]`` behind the read clock gate in layout, a loop-buffer register in sign-off), and for an output's ``-min`` the layout's timer counts from the reference register's late clock arrival less the common path's pessimism (149.5 less 6.2 ps), where sign-off counts from its early arrival (127.2 ps). The inputs agree within 1.3 ps but for a few fill inputs.

The fix (commit 82482d7, ``constraints/ispm_partition.sdc``): in layout only, an output's ``-min`` counts from the clock's ideal edge plus the mean clock arrival at the fast corner times the early derate, 0.95 (or at the one corner that a session loads). Read again on R27's partition, layout and sign-off then differ by 4.8 ps at most at every output, the layout on the pessimistic side. Sign-off's modes read the budgets as before.

With that, the crossbar and credit outputs take a ``-min`` of -35 ps: the partition promises to hold them 35 ps longer than a ``-min`` of 0 asks. Sign-off read 51 ps or more at FF on R27's partition. The fetch outputs keep their derived -25 ps.

R29: trials
-----------

Clean clones of 1bf05e2 with the changes named (E9 and E10: of 82482d7), each built from synthesis to the routed top (``make partition-abstract top-final``), then ``make hold-groups``, ``make budgets`` and ``make flat-timing``; no sign-off run. Hold buffers are after the tree plus at global route.

.. list-table::
   :header-rows: 1

   * - trial
     - change against R27
     - top hold buffers
     - partition hold buffers
     - budgets, flat timing
   * - E1
     - output hold read from the early mean; credit -25 ps
     - 1,030 (908 + 122); stations 278, return crossbar 1
     - 3,688 (2,187 + 1,501); outputs 355
     - pass, pass
   * - E2
     - as E1, credit -35 ps (commit 82482d7)
     - 891 (891 + 0); stations 213, return crossbar 0
     - 3,692 (2,188 + 1,504); outputs 365
     - pass, pass
   * - E3
     - E1, and the partition's constraints read again on the global routes before its repair there
     - 1,340 (1,029 + 311)
     - 3,702 (2,187 + 1,515)
     - pass, pass
   * - E4
     - E2 with the same
     - 1,070 (968 + 102)
     - 3,662 (2,188 + 1,474)
     - pass, pass
   * - E5 to E7
     - both levels: the 10 ps hold margin in the layout's constraints (hold uncertainty) and the repair mending only what misses it; credit -25, 0 and -35 ps
     - 1,522, 1,781, 1,298
     - 4,816, 4,814, 4,814
     - pass; flat hold fails in E5 and E6 (-36.9 and -31.1 ps, fetch inputs into the partitions)
   * - E9
     - E2, and the top's layout reads the real early clock-to-output of the crossbar and credit outputs, as of the fetch outputs
     - 781 (708 + 73); stations 25
     - 3,692 (as E2)
     - fetch inputs' early share -32.3 ps at WC against -25: fail; flat pass
   * - E10
     - E9, and the top's layout holds the fetch inputs 10 ps past its mean clock edge
     - 963 (713 + 250); stations 22, fill decoder 722, fetch inputs 62
     - 3,692 (as E2)
     - fetch inputs' early share -26.7 ps against -25: fail; flat pass

What they showed:

- The credit works at the top: with the partition's outputs read as sign-off reads them, a -35 ps promise took the top from 1,081 to 891 (E2). The partition's total stayed within 1% in every trial, as its hold repair after the tree stops at the same 2,186 to 2,189 buffers in every run, R27's included, short of its margin (the router's message that it could not repair all hold checks within the margin), and the repair at global route finishes the rest.
- The partition's router still pads the outputs: 355 to 369 buffers on the output paths in E1 to E4, against 17 in R27. At global route ``rsp_out_data[127]`` met the 10 ps margin by 12.5 ps (22.5 ps of slack in the layout's reading) before the repair, and left it with three buffers and 55.4 ps. The router's repair pads ends that meet the margin narrowly whenever its margin is 0 or more (R15 found the same at the top). The partition's total does not grow, because the padding takes the place of padding elsewhere in that repair.
- Where the trials differ only in the partition's layout (E1 against E3, E2 against E4), the top's count moves by 180 to 310 buffers: a new partition moves the top's layout. One trial per setting is a weak measure; E2's setting was taken because it is also the better-founded one, and R30 repeats it exactly.
- A hold margin kept in the constraints, with the repair mending only what misses (E5 to E7), gave more buffers at both levels: the partition's repair after the tree stopped at its cap with ends still 49 ps short, and the fetch inputs into the partitions failed flat timing. Not kept.
- E9 takes the station buffers away (25 left): laid out against the partition's real early clock-to-output, the top needs none there, and ``make budgets`` still holds it to the -35 ps promise at the crossbar outputs (early shares +25.6, -7.9 and +5.2 ps). It fails on another class: the fetch inputs' early share at WC, -32.3 ps against -25 (-17.4 ps at FF), where the top's layout timer, against the budget view on the final wires, also reads a miss at WC (-2.7 ps at ``u_partition0/fetch_redirect_target[21]``; +4.8 ps at FF): the top's repair at global route mends only ends that miss, and the final wires moved them. ``make budgets`` counts an input's early share from the partition's mean clock arrival, where the partition's constraints, as sign-off reads them, count from the reference register's early arrival, about 5% of the insertion delay earlier (13 ps at WC); E2's layout, which R30 repeats, has -12.7 ps there. Not kept; it is the next step, once the two readings of the fetch inputs' hold agree. E10 held the fetch inputs 10 ps past the top's mean clock edge in layout: the early share rose only to -26.7 ps, the fill decoder's buffers rose from 540 to 722 as the layout moved, and the top's total to 963. Not kept.

R30: clean ``make signoff``
---------------------------

Clean clone of 82482d7 (E2's setting) with an empty ``build/``, ``make signoff``, 2 h 36 min, exit 0, beside CI run R31 for its first 25 minutes. It built the layouts of E2 again, hold buffer for hold buffer (top 891, partition 3,692), and gave SIGNOFF PASS at all four configurations; every own check passed on the frozen and the ECO database, and ``make measure`` found 0 misses on each. ``runs/signoff.csv`` is its ``--record``.

.. code-block:: text

   SIGNOFF PASS ispm_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ispm_partition_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ispm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS ispm_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   ispm_top  setup/func/SS  0.11657 ns, fill_tdata[0] to u_fill_decoder.fill_tready$_DFF_P_/D
   ispm_top  hold/func/FF   0.002416 ns, u_return_crossbar.rsp_in_data[795]$_DFF_P_/QN to u_return_crossbar.rsp_in_data[774]$_DFF_P_/SI
   ispm_top  hold/func/SS   0.02038 ns, u_return_crossbar.rsp_in_data[275]$_DFF_P_/QN to u_return_crossbar.rsp_in_data[297]$_DFF_P_/SI
   ispm_partition  setup/func/SS  0.095673 ns, fetch_bundle_ready to u_prefetcher.u_buffer.g_entry[1].u_gate.u_icg/ENA
   ispm_partition  hold/func/FF   0.005089 ns, rsp_in_data[84] to u_prefetcher.u_buffer.g_entry[2].data_q[84]$_DFF_P_/D
   ispm_partition  output_hold/func/FF  0.018764 ns, u_bank.rsp_out_data[12]$_DFF_P_/QN to rsp_out_data[12]
   ispm_partition_eco  setup +75.2 ps, hold +5.3 ps
   flat timing, both modes, SS and FF, eight contexts: setup +119.3 ps, hold +2.2 ps at the top, +5.6 ps in the partitions (ECO: +116.6 / +2.2 / +7.4)
   PASS budgets: 10 classes within the partition's budgets
   measure: 0 misses

The partition's outputs keep the -35 ps promise in sign-off with 18.8 ps to spare at FF (``rsp_out_data[12]``). The ECO's own session, which reads the functional mode with the layout timer's output reading, reports the ECO partition's hold as -1.0 ps at ``rsp_out_data[12]``; sign-off of the ECO partition reads +5.3 ps at its worst path and passed.

Against R13 and R27:

.. list-table::
   :header-rows: 1

   * - figure
     - R13
     - R27
     - R30
   * - top hold buffers, after the tree / at global route / total
     - 411 / 2,740 / 3,151
     - 981 / 100 / 1,081
     - 891 / 0 / 891
   * - partition hold buffers, after the tree / at global route / total
     - 2,186 / 1,500 / 3,686
     - 2,186 / 1,466 / 3,652
     - 2,188 / 1,504 / 3,692
   * - top setup, SS (sign-off)
     - +63.0 ps
     - +105.2 ps
     - +116.6 ps
   * - top hold, FF / SS (sign-off)
     - +8.9 / +40.9 ps
     - +5.8 / +23.1 ps
     - +2.4 / +20.4 ps
   * - partition setup, SS (sign-off)
     - +107.4 ps
     - +97.4 ps
     - +95.7 ps
   * - partition hold, FF / SS (sign-off)
     - +6.1 ps / not recorded
     - +7.0 / +17.7 ps
     - +5.1 / +14.7 ps
   * - flat setup (SS) / hold (FF), both modes, eight contexts
     - +77.6 / +8.0 ps
     - +98.4 / +6.3 ps
     - +119.3 / +2.2 ps
   * - placed cells, top / partition
     - 19,745 / 13,629
     - 18,193 / 13,596
     - 17,825 / 13,644
   * - cell area, top / partition
     - 2,494.3 / 2,424.4 um2
     - 2,358.7 / 2,431.2 um2
     - 2,383.5 / 2,429.6 um2
   * - power, top with eight partitions / partition
     - 113.5 / 13.24 mW
     - 113.8 / 13.29 mW
     - 113.7 / 13.29 mW

The top lost 190 hold buffers and 368 placed cells against R27, and its cell area rose by 25 um2 (the hold buffers are the smallest cells; the rest is setup repair). Across the block the hold buffers went from 30,297 to 30,427 (+130: the partition's 40 more in each of eight places). Hold margin at FF fell: +2.4 ps at the top (a scan hop inside the return crossbar, which R27 padded and R30 did not), +2.2 ps flat, +5.1 ps in the partition.

Hold buffers and what sign-off needs
------------------------------------

``make hold-groups`` and ``make hold-need`` (commit 013eb39) on R30's databases, and on R27's (a clone of 269b9e8 with the scripts of 013eb39 and R27's ``build/``). "needed" is the estimate of how many of a group's buffers the sign-off hold checks need at FF in both modes, with the top alone against the partition's real view ("top") and in flat timing ("flat"), with no slack in hand (0) and with the 10 ps that the layout keeps (10).

.. code-block:: text

   ispm_top, R30            total   needed: top 0  top 10  flat 0  flat 10
   fill decoder inputs        540             230     322     324      434
   request stations           213               0       0       0        0
   scan hops                  122              24     112      24      112
   fill distribution            8               0       0       0        0
   reset pipeline               7               4       5       5        6
   partition scan_en            1               0       0       0        0
   all                        891             258     439     353      552

   ispm_top, R27            total   needed: top 0  top 10  flat 0  flat 10
   fill decoder inputs        596             276     363     370      474
   request stations           369               0       0       0        0
   scan hops                   49               8      31       8       31
   return crossbar             44               0       0       0        0
   fill distribution           13               0       0       0        0
   reset pipeline               7               4       5       5        6
   partition scan_en            3               0       0       0        0
   all                      1,081             288     399     383      511

   ispm_partition, R30      total   needed: 0   10
   scan hops                2,133         308 2,127
   bank fill buffer           497         392   494
   prefetcher                 233         143   211
   bank                       231         152   231
   other output ports         217          25    89
   SRAM inputs                184         132   157
   fetch outputs              148           0     2
   prefetch buffer             40          16    24
   others                       9           1     5
   all                      3,692       1,169 3,340

Each remaining group of the top:

- Fill decoder inputs (540): the fill port's inputs, held in layout 25 ps past the top's mean clock edge because flat timing counts the port budgets from the mean over both levels, about 23 ps earlier. Flat timing with 10 ps in hand needs about 434 of them; the rest come from the repair after the tree, which pads ends that meet its margin narrowly.
- Request stations (213): not needed by sign-off, even with 10 ps in hand. They keep the crossbar outputs' promise of -35 ps as the budget view states it; ``make budgets`` reads 56 ps or more of room against that promise at every ``req_out`` pin (early share +21.3 ps against -35), so the budget view, which sets the partition's early clock-to-output from its own slack at each port, is earlier than the promise as ``make budgets`` counts it. One path read through: ``req_out_index[6]`` of ``u_partition2`` to ``station_index[24]`` (E4), five hold buffers where, on the budget view after the tree, two or three met the 10 ps margin. Part of the gap is where the promise counts from: the partition's layout constraints, whose slacks set the budget view, count it from the early share of the mean clock arrival, 5% of the insertion delay before the mean from which ``make budgets`` counts (7 ps at FF; at ``req_out_index[6]`` the budget view moves the real early clock-to-output by the partition's 44.2 ps of hold slack there). Another part is the estimate after the tree: on that path the repair's placement estimate put the station's clock at 354.2 ps and the partition's clock pin at 158.6 ps, where the final wires give 326.2 and 143.4 ps, 13 ps less skew against the hold; the repair then met its 10 ps margin on the estimate and padded past it. The rest was not traced. E9 lays the top out against the real early clock-to-output instead and needs 25.
- Scan hops (122): the top's own chain hops. 24 are needed at 0 ps, 112 with 10 ps in hand; the worst top hold path in sign-off is such a hop (+2.4 ps).
- Reset pipeline (7), from the reset port, needed as the fill port's are; ``scan_en`` (1) is held constant by both sign-off modes and not needed.

In the partition, 2,127 of the 2,133 scan-hop buffers are needed with 10 ps in hand but only 308 with none: the hops between registers behind different clock gates sit between 0 and 10 ps of hold without them, and the partition keeps 10 ps because flat timing reads its hold a few ps worse than the partition alone. Its repair after the tree stops at about 2,188 buffers in every run, and the rest is inserted at global route.

R32: release bars on R30's ECO database
---------------------------------------

``make release`` in R30's clone, after R30: the ECO partition's run with the release bars gave SIGNOFF PASS, 30 passed (not applicable: antenna, rebuilt, levels, faults), its record compared with R30's (20 of 20 items), mutants 30 of 30 and control 20 of 20 with the top bench alone. The ECO top's release run ran beside it in the same clone (``signoff run signoff/ispm_top_eco.toml --release``, its own output folder; 1 h 53 min), and ``make release`` was stopped before it started its own copy of that run: SIGNOFF PASS, 31 passed (not applicable: antenna, rebuilt, faults), record compared with R30's (20 of 20 items).

The top's worst setup path
--------------------------

``fill_tdata[0]`` to ``u_fill_decoder.fill_tready``, +116.6 ps at SS in sign-off (R27: ``fill_tdata[2]`` to the fence register, +105.2 ps). It runs from the port's input buffer, which drives the header decode and the capture registers (74.5 ps of slew), through two hold buffers (62.3 and 29.4 ps) into the decode (``OR3``, ``OR5``, ``AO331``, an inverter, ``AOI211``). As in R27, about 90 ps of the path are hold buffers that are there for the capture registers' hold. Next: an input buffer of its own for the decode, with the hold delay on the capture branches alone, as R27's record proposed.
