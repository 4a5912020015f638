R15 and R16: the top's hold buffers at their cause
==================================================

R13's top carried 3,151 hold buffers, 411 inserted after the clock tree and 2,740 at global routing, 16% of its 19,745 placed cells. Its worst setup path ran from ``fill_tuser`` through five of them to the fill decoder's fence register (+63.0 ps), and the partition's fetch output budget of 650 ps had been widened to hold six of them on one fetch output.

R15 is a series of top layouts in a working build (variants V1 to V10), each from the partition views of R13 and judged by sign-off's ``--only slack`` with the top's own configuration pointed at it, by ``make flat-timing`` and by ``make budgets``. The final variant is the top flow of commit 14bd290; a clean rerun gave the same netlist byte for byte.

Cause
-----

Padding at global route. In R13's global-route log only 272 ends missed the hold margin of 10 ps, the worst by 2.8 ps. The repair met the margin after 409 buffers and went on adding buffers with the worst slack unchanged:

.. code-block:: text

    7 |   112 |  409 | ... |  10.609 | 0.000 | u_fill_decoder.cfg_bank_base[11]/SI
   20 |   475 | 2739 | ... |  10.609 | 0.000 | ...
   Inserted 2740 hold buffers.

The same step replayed on R13's clock-tree database inserted 2,740 again, and 167 to 177 with the margin set just below zero. The padded ends were port and partition paths: fetch outputs with 21 to 50 ps of slack at FF were all raised to 62 to 68 ps, where sign-off on the same database read 29 ps or more. Every one of the 2,740 was driven by the fast corner.

Three smaller causes were found beside it.

- The reference register of the port budgets was picked after the tree and kept in the constraints. On the global routes it sat 8.6 ps (FF) and 9.4 ps (SS) below the mean arrival, so every input's hold looked about 9 ps worse than sign-off reads it. Picking for each corner alone instead of with both loaded changed it by about 1 ps, so the two-corner session, the first suspect, is not the cause.
- For an output's hold check the flow's timer takes the reference register's late clock with a pessimism credit, where sign-off takes the early one. ``fetch2_bundle_data[3]`` needs 322.3 ps in the flow against 294.9 ps in sign-off (slack 37.8 against 65.0 ps). This holds with one corner loaded too.
- The tree balances each partition's clock pin by the longest clock path of its view (277 ps against a shortest of 225 ps at WC). The partitions' registers therefore run 12 to 28 ps ahead of the top's stations, and flat timing, which counts the port budgets from the mean of all registers, sees the inputs 23 ps (FF) and 32 ps (SS) earlier than the top alone does. R13's padding happened to cover this: without padding, flat timing failed at the fill port (hold -9.6 ps from ``fill_tdata[13]`` to ``u_fill_decoder.buffer_data[13]``, 207 ends at FF), and the request outputs' early share fell to -15.1 ps against the partition's ``-min`` of 0.

Fix
---

Commit 14bd290 (top flow and constraints):

- At global route the repair mends only the ends that miss (``HOLD_SLACK_MARGIN`` just below zero); after the tree it keeps its 10 ps margin, which covers the move from the placement's wire estimate to the global routes.
- A pre-global-route step routes once and reads the constraints again, so that the reference register is picked on the routes.
- In layout only, the inputs hold 25 ps past the mean edge, which covers the flat offset, and the request stations get 25 ps more hold uncertainty once the tree is built, so that the request crossbar keeps the partition's ``req_out`` budget. Sign-off's modes read the old constraints, and synthesis gives the same netlist.
- A setup margin of 50 ps keeps hold repair from stacking buffers on the fill port's nets ahead of the input buffers, which the decode paths to the fence and ready registers share.

A buffer in front of each partition's clock pin (V8) also removed the flat offset, with 505 hold buffers and +94.9 ps of setup, but moved the skew onto the top-to-partition paths: the fetch inputs' early share fell to -38.0 ps against a ``-min`` of -25 ps, and the partition would have needed hold buffers in every copy. It was not kept.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - R13
     - V5 (no padding, no flat cover)
     - R15 (V10)
   * - hold buffers after the tree / at global route / total
     - 411 / 2,740 / 3,151
     - 411 / 0 / 411
     - 1,056 / 269 / 1,325
   * - placed cells
     - 19,745
     - 17,005
     - 17,791
   * - cell area
     - 2,494.3 um2
     - 2,244.9 um2
     - 2,319.8 um2
   * - sign-off setup at SS
     - +63.0 ps
     - +68.6 ps
     - +79.4 ps
   * - sign-off hold at FF / SS
     - +8.9 / +40.9 ps
     - +4.6 / +27.2 ps
     - +10.6 / +29.0 ps
   * - flat timing, both modes, WC and BC
     - pass
     - fail, hold -9.6 ps at BC
     - pass (setup +91.0 ps, hold +8.0 ps inside the partitions and +11.0 ps at the top)
   * - ``make budgets``
     - pass
     - not run
     - pass

R13's buffers by cause, after the tree and at global route:

.. list-table::
   :header-rows: 1

   * - group
     - after the tree
     - global route
     - R15 total
   * - fetch outputs
     - 0
     - 2,055
     - 77
   * - fill port inputs
     - 338
     - 364
     - 704
   * - scan chains (scan inputs)
     - 66
     - 101
     - 376
   * - request stations
     - 0
     - 163
     - 122
   * - reset input
     - 6
     - 4
     - 7
   * - ``scan_en`` to scan enables
     - 0
     - 10
     - 7
   * - other
     - 1
     - 43
     - about 30

The remaining groups. The fill port's inputs need about 45 to 55 ps a bit, since a ``-min`` of 0 counted from the mean meets 5% OCV on both clock paths; the top's own sign-off needs about 340 of the 704, and the rest cover the flat offset. About 150 of the scan-input buffers sit at the request stations, whose extra hold uncertainty applies to their scan hops too; the top alone needs about 66. The request stations' 122 keep the ``req_out`` budget's ``-min`` of 0. The 77 at the fetch outputs come only from the flow timer's output pessimism, which sign-off does not share and which this fix leaves in place. ``scan_en`` is free in layout, so its fan-out to the scan enables gets hold repair that sign-off, which holds it constant in both modes, does not time.

R16: tighter partition budgets, tried and taken back
----------------------------------------------------

The partition's budgets were derived again from R15's top (``make budgets``), and the rule gave tighter figures everywhere but the fetch inputs: fetch outputs 450 ps (was 650), ``rsp_out`` 775 (875), ``req_out`` 675 (800), ``req_in`` 700 (800), ``rsp_in`` 325 (350), ``fill_in`` 525 (575), credit 400 (625), configuration 500 (550), ``rst_n`` 275 (300). They were committed (6c69c9b), and R16 laid out both levels five times on a clean clone, widening after each failure (ffbc4dc, then b00d260 and a working-tree step):

.. list-table::
   :header-rows: 1

   * - layout
     - budgets
     - top hold buffers (tree / global route)
     - ``make budgets``
   * - R16a
     - 6c69c9b
     - 734 / 132
     - fail: ``req_out`` 715.6 against 675, ``req_in`` 709.7 against 700
   * - R16b
     - ``req_out`` and ``req_in`` 750
     - 1,033 / 367
     - fail: ``req_in`` 763.8 against 750, credit 425.4 against 400, configuration 528.9 against 500
   * - R16c
     - rule over three layouts (ffbc4dc)
     - 999 / 4,246
     - not run: the fetch outputs missed hold by 44 ps at global route
   * - R16d
     - as R16c, stations' extra hold margin taken out (b00d260)
     - 747 / 1,804
     - fail: fetch outputs 545.0 against 450, fetch inputs' early share -31.8 against -25
   * - R16e
     - fetch outputs 575, fetch inputs' ``-min`` -50, ``rst_n`` 300
     - 834 / 2,391
     - pass

R16c showed a fault of R15's constraints. The request stations' extra hold uncertainty reaches every port's hold check whenever the budgets' reference register is a station, and in R16c it was: the fetch outputs then needed 412.7 ps where 383.7 would have served, and the repair added 4,246 buffers. R15's own layout picks another register, so it is not affected, but any change of the partition's views can make it so. The constraints keep that margin, and the fault is listed as open.

A change of the budgets changes the partition's netlist and views, and with them the top's layout. The top is laid out against the partition's timing view and not against the budgets, so its share of a crossing floats with the partition's slack, and moved by up to 120 ps between layouts (fetch outputs 418.5 to 545.0 ps, ``req_in`` 661.2 to 763.8 ps). Its hold buffers moved from 866 to 5,245 with it, most of them on scan hops and port paths at global route. A budget taken from one layout held only for that layout. The budgets therefore went back to R13's figures, under which the partition is built exactly as in R13 and the top exactly as in R15, and the tighter figures stay open until the top is laid out against the budgets themselves, for example with each crossing bounded by ``set_max_delay`` and ``set_min_delay`` in the top's layout constraints, which was not tried.

R18: the clean sign-off of this top
-----------------------------------

R18 built both levels on a clean clone of 4b90895 with R13's partition budgets, so the partition came out as R13's and the top as R15's, byte for byte. The sign-off's last lines:

.. code-block:: text

   SIGNOFF PASS ispm_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... setup_slack_ns=0.079428 hold_slack_ns=0.010611 ...
   PASS  drc          3 of 3 items passed
           note: the deck ran on 225 of the die's 1125 windows; --seed draws others
   SIGNOFF PASS ispm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Flat timing passed in both modes at SS and FF (+91.0 ps setup, +8.0 ps hold inside the partitions and +11.0 ps at the top), ``make budgets`` passed in all ten classes, and ``make measure`` gave 0 misses. The top's cells went from 19,745 placed (R13) to 17,791, its cell area from 2,494.3 to 2,319.8 um2 and its power from 113.5 to 113.1 mW. The partition's hold buffers are unchanged (2,186 after the tree and 1,500 at global route), since its flow and inputs are.

Worst setup path and what is open
---------------------------------

The top's worst setup path is now ``fill_tdata[3]`` to ``u_fill_decoder.fence``, +79.4 ps at SS in sign-off. In layout it runs through three hold buffers on the port net ahead of the input buffer, which the header decode shares, and two more inside the decode. The next step would move the fill port's hold delay onto the capture branches alone, with an input buffer of its own for the ``buffer_data`` capture, or clock the fill decoder's port registers a few ps earlier (they sit about 6 ps after the mean at FF).

Open: the tighter partition budgets (R16); the stations' hold margin reaching the port checks when a station is the budgets' reference register; the flow's output hold pessimism (77 buffers); the partition's own flow repairs with the same two-corner set-up and probably the same stale reference register, which was not checked; only sign-off's slack group ran on these variants, and the full sign-off of this top is that of the clean run (see the table in ``README.rst``).
