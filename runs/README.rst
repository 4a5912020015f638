Runs
====

One row for each run that decided something. Slack is at SS for setup and FF for hold, from the sign-off command where it ran and from the flow's own report otherwise. Overflow is global routing's, DRC the router's violations and the sign-off DRC beyond the stock markers. Area is the standard-cell area of the level, without macros or partitions.

.. list-table::
   :header-rows: 1

   * - run
     - sources
     - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
   * - R01
     - models of 6603e9b
     - protocol models
     - checked, no error
     -
     -
     -
     -
     -
     -
   * - R02
     - RTL before 7f79074, LB_DEPTH 12
     - partition
     - placed, ideal clocks
     - +133.8 ps
     - 0
     - -0.7 ps (ideal)
     -
     -
     - 1,818 um2 (synthesis)
   * - R03
     - RTL before 7f79074
     - partition
     - GDS, whole sign-off
     - +111.9 ps
     - 0
     - +6.1 ps
     - 0
     - 0 / 0
     - 2,417 um2
   * - R04
     - 4eb72db flow, planned abstract
     - top
     - placed, ideal clocks
     - 0 (from -94.5 ps)
     - 0 (from -12,537 ps)
     - +4.1 ps (ideal)
     -
     -
     - 10,389 cells (synthesis)
   * - R05
     - RTL before 7f79074, partition views of 16:11
     - top
     - GDS, whole sign-off
     - +89 ps
     - 0
     - +12.0 ps
     - 0
     - 0 / 0
     - 3,573 um2
   * - R06
     - RTL 7f79074, layouts of 17:10
     - both, flat
     - flat timing, scan shift, reset check
     - +106.9 ps
     - 0
     - +1.8 ps
     -
     -
     -
   * - R07
     - clean clone of dee410a (RTL frozen at 7f79074)
     - partition
     - GDS, whole sign-off (``make signoff``)
     - +128.2 ps
     - 0
     - +6.7 ps
     - 0
     - 0 / 0
     - 2,416 um2
   * - R07
     - clean clone of dee410a
     - top
     - GDS, whole sign-off (``make signoff``)
     - +94.1 ps
     - 0
     - +10.2 ps
     - 0
     - 0 / 0
     - 3,600 um2
   * - R07
     - clean clone of dee410a
     - both, flat
     - own checks of ``make signoff``
     - +96.1 ps
     - 0
     - +3.5 ps
     -
     -
     -
   * - R09
     - clone of 4ace865, R07's partition layout
     - partition
     - whole sign-off: SIGNOFF PASS
     - +128.2 ps
     - 0
     - +6.7 ps
     - 0
     - 0 / 0
     - 2,416 um2
   * - R10
     - clone of 4ace865, R07's layouts
     - top
     - ``levels`` alone: pass
     -
     -
     -
     -
     -
     -
   * - R08
     - clean clone of dee410a
     - CI
     - ``.ci/run`` with an empty HOME: 11 steps passed, 18 min 25 s
     -
     -
     -
     -
     -
     -
   * - R11
     - working build, d7a9476 (derived budgets, no repair against crosstalk)
     - both
     - GDS, flow report
     - +75.9 ps / +121.9 ps
     - 0
     -
     -
     - 0 / -
     -
   * - R12
     - working build, files of f903ede
     - partition
     - GDS, sign-off timing checks alone
     - +107.4 ps
     - 0
     - +6.1 ps
     - 0
     - 0 / -
     - 2,453 um2
   * - R12
     - working build, files of f903ede
     - top
     - GDS, sign-off timing checks alone
     - +63.0 ps
     - 0
     - +8.9 ps
     - 24 (adjusted capacity, free tracks left)
     - 0 / -
     - 2,686 um2
   * - R12
     - working build, files of f903ede
     - both, flat
     - ``make flat-timing``, ``make budgets``
     - +77.6 ps
     - 0
     - +8.0 ps
     -
     -
     -
   * - R13
     - clean clone of 9d13552 (``make signoff``, 2 h 37 min, exit 0)
     - partition
     - GDS, whole sign-off: SIGNOFF PASS
     - +107.4 ps
     - 0
     - +6.1 ps
     - 0
     - 0 / 0
     - 2,424 um2
   * - R13
     - clean clone of 9d13552
     - top
     - GDS, whole sign-off: SIGNOFF PASS
     - +63.0 ps
     - 0
     - +8.9 ps
     - 24 (adjusted capacity, free tracks left)
     - 0 / 0
     - 2,494 um2
   * - R13
     - clean clone of 9d13552
     - both, flat
     - own checks of ``make signoff``, all passed
     - +77.6 ps
     - 0
     - +8.0 ps
     -
     -
     -
   * - R14
     - clean clone of 9d13552
     - CI
     - ``.ci/run`` with an empty HOME: 11 steps passed, 20 min 49 s
     -
     -
     -
     -
     -
     -
   * - R15
     - working build, top flow of 14bd290 with R13's partition
     - top
     - GDS, sign-off slack group alone; 1,325 hold buffers (R13: 3,151)
     - +79.4 ps
     - 0
     - +10.6 ps
     -
     -
     - 2,320 um2
   * - R15
     - working build, as above
     - both, flat
     - ``make flat-timing``, ``make budgets``
     - +91.0 ps
     - 0
     - +8.0 ps
     -
     -
     -
   * - R16
     - clean clones of 6c69c9b to b00d260, five layouts under tighter partition budgets
     - both
     - GDS, ``make budgets``: 1 of 5 layouts passed; top hold buffers 866 to 5,245
     -
     -
     -
     -
     -
     -
   * - R17
     - working build, ECO stage of 66ee3dd on R13's partition
     - partition (ECO)
     - GDS, sign-off groups frozen, equiv, rtl, placement, routing, slack, clocks, electrical, drc, lvs
     - +107.2 ps
     - 0
     - +6.1 ps
     - 0
     - 0 / 0
     - 2,433 um2
   * - R17
     - working build, as above
     - both, flat (ECO)
     - ``make flat-timing`` on the ECO partition
     - +77.9 ps
     - 0
     - +6.3 ps
     -
     -
     -
   * - R18
     - clean clone of 4b90895 (frozen levels of ``make signoff`` and the ECO database, 2 h 44 min)
     - partition
     - GDS, whole sign-off: SIGNOFF PASS (28 passed)
     - +107.4 ps
     - 0
     - +6.1 ps
     - 0
     - 0 / 0
     - 2,424 um2
   * - R18
     - clean clone of 4b90895
     - top
     - GDS, whole sign-off: SIGNOFF PASS (29 passed); 1,325 hold buffers
     - +79.4 ps
     - 0
     - +10.6 ps
     -
     - 0 / 0
     - 2,320 um2
   * - R18
     - clean clone of 4b90895
     - both, flat
     - own checks, all passed (measure: 0 misses)
     - +91.0 ps
     - 0
     - +8.0 ps
     -
     -
     -
   * - R19
     - clean clone of 399bd43 with the make targets of 433b18b, from R18's frozen databases
     - partition (ECO)
     - GDS, whole sign-off: SIGNOFF PASS (29 passed, ``[frozen]`` and fill-wait goal included)
     - +107.2 ps
     - 0
     - +6.1 ps
     - 0
     - 0 / 0
     - 2,433 um2
   * - R19
     - as above
     - top (ECO)
     - merged GDS, whole sign-off: SIGNOFF PASS (30 passed, ``[frozen]``, levels and fill-wait goal included)
     - +79.4 ps
     - 0
     - +10.6 ps
     -
     - 0 / 0
     - 2,320 um2
   * - R19
     - as above
     - both, flat (ECO)
     - own checks on the ECO database, all passed
     - +91.5 ps
     - 0
     - +6.3 ps
     -
     -
     -
   * - R19
     - as above
     - both (ECO), release
     - ``signoff run --release`` on both ECO configurations after their recording runs: SIGNOFF PASS, 30 and 31 passed
     -
     -
     -
     -
     -
     -
   * - R20
     - clean clone of 433b18b
     - CI
     - ``.ci/run`` with an empty HOME: 12 steps passed, 25 min 38 s, beside R18 and R19
     -
     -
     -
     -
     -
     -
   * - R21
     - working build, commits 6c69c9b to 512d522, six layouts of the top against the partition's budget view (R21a to R21f)
     - top
     - GDS, ``make budgets``, flat timing; R21f: 1,081 hold buffers, top sign-off groups slack, electrical, clocks, sdc, constrained: pass
     - +105.2 ps
     - 0
     - +5.8 ps
     -
     -
     -
   * - R22
     - clean clone of 6c81d3b (``make signoff``, 2 h 49 min, exit 2)
     - partition and ECO partition
     - GDS, whole sign-off: SIGNOFF PASS (28 and 29 passed)
     - +97.4 ps
     - 0
     - +7.0 ps
     - 0
     - 0 / 0
     - 2,431 um2
   * - R22
     - as above
     - top and ECO top
     - GDS, whole sign-off: SIGNOFF PASS (29 and 30 passed); 1,081 hold buffers
     - +105.2 ps
     - 0
     - +5.8 ps
     -
     - 0 / 0
     - 2,359 um2
   * - R22
     - as above
     - both, flat
     - own checks: all passed but scan shift (the chain tracer's inverter names) and the ECO database's measurements (a make rule), both fixed
     - +98.4 ps
     - 0
     - +6.3 ps
     -
     -
     -
   * - R23
     - clean clone of 6c81d3b
     - CI
     - ``.ci/run`` with an empty HOME: 13 steps passed, 22 min 22 s, beside R22
     -
     -
     -
     -
     -
     -
   * - R24
     - clean clone of c2baa85 (``make signoff``; the top's sign-off run again after an out-of-memory kill, the ECO measurements again at 269b9e8)
     - partition and ECO partition
     - GDS, whole sign-off: SIGNOFF PASS (28 and 29 passed)
     - +97.4 ps
     - 0
     - +7.0 ps
     - 0
     - 0 / 0
     - 2,431 um2
   * - R24
     - as above
     - top and ECO top
     - GDS, whole sign-off: SIGNOFF PASS (29 and 30 passed); 1,081 hold buffers
     - +105.2 ps
     - 0
     - +5.8 ps
     -
     - 0 / 0
     - 2,359 um2
   * - R24
     - as above
     - both, flat
     - own checks on both databases, all passed (measure: 0 misses)
     - +98.4 ps
     - 0
     - +6.3 ps
     -
     -
     -
   * - R25
     - clean clone of 499c688 with a ``-min`` of -25 ps on the partition's crossbar and credit outputs
     - both
     - layout, ``make budgets``, flat timing, ``make hold-groups``: top 941 hold buffers, partition 3,688; not kept
     - +104.0 ps (flat)
     - 0
     - +6.3 ps (flat)
     -
     -
     -
   * - R26
     - clean clone of 269b9e8
     - CI
     - ``.ci/run`` with an empty HOME: 13 steps passed, 28 min 12 s, beside R24 and R27
     -
     -
     -
     -
     -
     -
   * - R27
     - clean clone of 269b9e8 (``make signoff``, 2 h 40 min, exit 0)
     - partition and ECO partition
     - GDS, whole sign-off: SIGNOFF PASS (28 and 29 passed)
     - +97.4 ps
     - 0
     - +7.0 ps
     - 0
     - 0 / 0
     - 2,431 um2
   * - R27
     - as above
     - top and ECO top
     - GDS, whole sign-off: SIGNOFF PASS (29 and 30 passed); 1,081 hold buffers
     - +105.2 ps
     - 0
     - +5.8 ps
     -
     - 0 / 0
     - 2,359 um2
   * - R27
     - as above
     - both, flat
     - own checks on both databases, all passed (measure: 0 misses on each)
     - +98.4 ps
     - 0
     - +6.3 ps
     -
     -
     -
   * - R28
     - clean clone of 269b9e8 with the top's input hold margin in layout at 10 ps (was 25)
     - both
     - layout, ``make budgets``, flat timing, ``make hold-groups``: top 1,125 hold buffers; not kept
     - +109.2 ps (flat)
     - 0
     - +2.6 ps (flat)
     -
     -
     -
   * - R29
     - R27's partition (measure); trials E1 to E9 on clean clones of 1bf05e2
     - both
     - the partition's output hold read by both timers; layout, ``make budgets``, flat timing and ``make hold-groups`` for each trial (table in the record); E2 taken
     -
     -
     -
     -
     -
     -
   * - R30
     - clean clone of 82482d7 (``make signoff``, 2 h 36 min, exit 0)
     - partition and ECO partition
     - GDS, whole sign-off: SIGNOFF PASS (28 and 29 passed); 3,692 hold buffers
     - +95.7 ps
     - 0
     - +5.1 ps
     - 0
     - 0 / 0
     - 2,430 um2
   * - R30
     - as above
     - top and ECO top
     - GDS, whole sign-off: SIGNOFF PASS (29 and 30 passed); 891 hold buffers
     - +116.6 ps
     - 0
     - +2.4 ps
     -
     - 0 / 0
     - 2,384 um2
   * - R30
     - as above
     - both, flat
     - own checks on both databases, all passed (measure: 0 misses on each)
     - +119.3 ps
     - 0
     - +2.2 ps
     -
     -
     -
   * - R31
     - clean clone of 82482d7
     - CI
     - ``.ci/run`` with an empty HOME: 13 steps passed, 23 min 40 s, beside R30
     -
     -
     -
     -
     -
     -
   * - R32
     - R30's clone, ``make release`` (ECO partition) and the ECO top's release run beside it
     - ECO partition and ECO top
     - release bars: SIGNOFF PASS (30 and 31 passed, records compared); mutants 30 of 30, control 20 of 20
     - +75.2 / +116.6 ps
     - 0
     - +5.3 / +2.4 ps
     -
     -
     -
   * - R33
     - R30's databases (a copy), ``make handoff HANDOFF_SOURCES=`` at 63e1013
     - hand-off of the ECO database
     - views, SPEF, SDC, budgets and the model against sign-off written; exit 0; the integration notes' figures
     -
     -
     -
     -
     -
     -
   * - R34
     - R30's databases (``make budgets`` read again); trials E11 to E15 on clean clones of 331d03b
     - both
     - early shares counted from the reference register's early arrival; layout, ``make budgets``, flat timing, ``make hold-groups`` and ``make hold-need`` for each trial (table in the record); E15 taken
     - +104.4 to +121.4 ps (flat)
     -
     - +4.3 to +6.8 ps (flat)
     -
     -
     -
   * - R35
     - clean clone of 2e2ad3b (``make signoff``)
     - both
     - stopped after 28 minutes, in the partition's sign-off run, for R37
     -
     -
     -
     -
     -
     -
   * - R36
     - clean clone of 2e2ad3b
     - CI
     - ``.ci/run`` with an empty HOME: 13 steps passed, 22 min 33 s, beside R35
     -
     -
     -
     -
     -
     -
   * - R37
     - clean clone of 81fd9e3 (``make signoff``, 2 h 34 min, exit 0)
     - partition and ECO partition
     - GDS, whole sign-off: SIGNOFF PASS (28 and 29 passed); 3,721 hold buffers
     - +94.8 ps
     - 0
     - +5.0 ps
     - 0
     - 0 / 0
     - 2,433 um2
   * - R37
     - as above
     - top and ECO top
     - GDS, whole sign-off: SIGNOFF PASS (29 and 30 passed); 603 hold buffers
     - +117.3 ps
     - 0
     - +4.6 ps
     -
     - 0 / 0
     - 2,293 um2
   * - R37
     - as above
     - both, flat
     - own checks on both databases, all passed (measure: 0 misses on each)
     - +108.9 ps
     - 0
     - +5.2 ps
     -
     -
     -
   * - R38
     - clean clone of 81fd9e3
     - CI
     - ``.ci/run`` with an empty HOME: 13 steps passed, 20 min 44 s, beside R37
     -
     -
     -
     -
     -
     -
   * - R39
     - R37's clone, the release runs of the ECO partition and the ECO top side by side (1 h 53 min)
     - ECO partition and ECO top
     - release bars: SIGNOFF PASS (30 and 31 passed, records compared, 20 of 20 items each); mutants 30 of 30, control 20 of 20
     - +75.8 / +117.3 ps
     - 0
     - +5.7 / +4.6 ps
     -
     -
     -
   * - R40
     - R37's clone and databases, ``make handoff HANDOFF_SOURCES=`` at 81fd9e3
     - hand-off of the ECO database
     - views, SPEF, SDC, budgets and the model against sign-off written; exit 0; the integration notes' figures
     -
     -
     -
     -
     -
     -
   * - R41
     - clean clone of 277dca7 (``make signoff``, 1 h 13 min, exit 1)
     - both levels and the ECO
     - GDS, whole sign-off: SIGNOFF PASS at all four; ``make budgets`` stopped on both databases (the flat-timing loader wanted the SRAM derates where no SRAM was read)
     - +61.5 / +108.3 ps
     - 0
     - +3.6 / +1.0 ps
     - 0
     - 0 / 0
     - 2,419 / 2,327 um2
   * - R42
     - clean clone of fff1879
     - CI
     - ``.ci/run`` with an empty HOME: 13 steps passed, 12 min 24 s, beside R41
     -
     -
     -
     -
     -
     -
   * - R43
     - clean clone of 74f8983 (``make signoff``, 1 h 11 min, exit 0)
     - partition and ECO partition
     - GDS, whole sign-off: SIGNOFF PASS (28 and 29 passed); 3,801 hold buffers; netlists R41's
     - +61.5 ps
     - 0
     - +3.6 ps
     - 0
     - 0 / 0
     - 2,419 um2
   * - R43
     - as above
     - top and ECO top
     - GDS, whole sign-off: SIGNOFF PASS (29 and 30 passed); 648 hold buffers
     - +108.3 ps
     - 0
     - +1.0 ps
     -
     - 0 / 0
     - 2,327 um2
   * - R43
     - as above
     - both, flat
     - own checks on both databases, all passed (measure: 0 misses on each)
     - +86.0 ps
     - 0
     - +0.1 ps
     -
     -
     -
   * - R44
     - clean clone of 74f8983
     - CI
     - ``.ci/run`` with an empty HOME: 13 steps passed, 12 min 13 s, beside R43
     -
     -
     -
     -
     -
     -
   * - R45
     - clean clone of 716d9b3, ``make partition-final``, ``signoff run --only timing``
     - partition before the SRAM's check derate
     - the path into the SRAM before the change; timing figures equal R37's
     - +94.8 ps
     - 0
     - +5.0 ps
     -
     -
     -
   * - R46
     - R43's clone at 0fe0c19, ``make hold-groups hold-need``
     - both levels
     - hold buffers by group and what sign-off needs of them
     -
     -
     -
     -
     -
     -
   * - R47
     - R43's clone and databases, ``make handoff HANDOFF_SOURCES=`` at 0fe0c19
     - hand-off of the ECO database
     - views, SPEF, SDC, budgets and the model against sign-off written; exit 0, 1 min 53 s; the integration notes' figures
     -
     -
     -
     -
     -
     -
   * - R48
     - R43's clone, the release runs of the ECO partition and the ECO top side by side (47 min)
     - ECO partition and ECO top
     - release bars: ECO partition SIGNOFF PASS (30 passed, record compared, 20 of 20; mutants 30 of 30, control 20 of 20); ECO top SIGNOFF FAIL (levels, record): its partition's GDS had been built again at the end of R43 after ``make pictures`` in the same clone
     - +59.8 / +108.3 ps
     - 0
     - +4.0 / +1.0 ps
     -
     -
     -
   * - R49
     - clean clone of ee87372
     - CI
     - ``.ci/run`` with an empty HOME: 13 steps passed, 10 min 8 s
     -
     -
     -
     -
     -
     -
   * - R50
     - clean clone of ee87372 (``make signoff``, 1 h 4 min, exit 0)
     - both levels and the ECO
     - GDS, whole sign-off: SIGNOFF PASS at all four; netlists, figures, flat timing, budgets and measure equal to R43's
     - +61.5 / +108.3 ps
     - 0
     - +3.6 / +1.0 ps
     - 0
     - 0 / 0
     -
   * - R51
     - R50's clone, the release runs of the ECO partition and the ECO top side by side (43 min)
     - ECO partition and ECO top
     - release bars: SIGNOFF PASS (30 and 31 passed, records compared, 20 of 20 items each); mutants 30 of 30, control 20 of 20
     - +59.8 / +108.3 ps
     - 0
     - +4.0 / +1.0 ps
     -
     -
     -

Records of the runs that decided something:

- R02 ``r02-partition-trial-placement.rst``
- R03 ``r03-partition-first-signoff.rst``
- R04 ``r04-top-trial-placement.rst``
- R05 ``r05-top-first-signoff.rst``
- R06 ``r06-flat-timing-and-measurements.rst``
- R07 to R10 ``r07-clean-signoff.rst``
- R11 to R14 ``r11-derived-budgets.rst``
- R15 and R16 ``r15-top-hold-buffers.rst``
- R17 and R19 ``r17-eco.rst``
- R18 ``r15-top-hold-buffers.rst`` (its layout is R15's)
- R21 to R28 ``r21-budget-view.rst``
- R29, R30 and R32 ``r29-output-hold.rst``
- R34 to R40 ``r34-budget-reference.rst``
- R41 to R51 ``r41-sram-check-derate.rst`` and the table in ``README.md``

``signoff.csv`` holds the figures of the last whole run of each level, written by the sign-off command's ``--record``.
