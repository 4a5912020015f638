R11 to R14: partition budgets derived from the routed top
=========================================================

Derivation
----------

``make budgets`` read the routed top that the flow of commit dee410a built (the layout that R07 signed off), at SS and at FF, with the partition's timing view of that corner in all eight places. Against the planned estimates, the top's worst share of each crossing was (ps, late at either corner; early in brackets):

.. code-block:: text

   class         late    max  gives   early    min  gives  worst late at                                verdict
   fetch_in     513.2    450    550    -7.3      0    -25  u_partition3/fetch_redirect_target[6]        fail: late share over the budget
   fetch_out    600.8    375    650    20.4      0      0  u_partition3/fetch_bundle_pc[0]              fail: late share over the budget
   rsp_out      836.0    850    875    52.3      0      0  u_partition7/rsp_out_core[2]                 pass
   rsp_in       305.4    300    350    25.8      0      0  u_partition7/rsp_in_data[23]                 fail: late share over the budget
   req_out      752.2    600    800    21.8      0      0  u_partition0/req_out_valid                   fail: late share over the budget
   req_in       759.3    600    800    28.1      0      0  u_partition4/req_in_index[31]                fail: late share over the budget
   fill_in      547.4    500    575    31.6      0      0  u_partition2/fill_in_data[127]               fail: late share over the budget
   credit       583.7    500    625    51.2      0      0  u_partition7/fill_credit_return              fail: late share over the budget
   cfg          501.5    500    550    44.9      0      0  u_partition3/cfg_bank_base[1]                fail: late share over the budget
   rst          261.4    500    300    43.4      0      0  u_partition4/rst_n                           pass
   FAIL budgets: 8 of 10 classes

The estimates were under the measured shares in eight classes, and the fetch inputs' early share was below their ``-min`` of zero. Flat timing had passed on that layout only because the partition had slack to spare at those pins. The partition's constraints took the figures of the column "gives" (commit d7a9476).

Two paths were read. Partition 0's ``req_out_valid`` reaches its station through two gates and thirteen buffers, most of them added by the router's repair after global routing (10,906 buffers in that layout, against crosstalk that no limit asks for). Partition 3's ``fetch_bundle_pc[0]`` reaches the die edge through six hold buffers and the output buffer, 252 ps at SS and 99 ps at FF, where hold still had 111 ps of slack. Commits 5faa5c7 and 308187f turned the repair against crosstalk off at the top.

R11: first layout under the derived budgets
-------------------------------------------

Working build, commit d7a9476. The repair at global route inserted 1 buffer where it had inserted 10,906. The flow's final report gave +75.9 ps at the partition (from +128.2 ps: the ``rsp_out`` and ``req_out`` budgets are tighter) and +121.9 ps at the top. Every share stayed within its budget, but the fetch outputs' early share came to 1.3 ps against a ``-min`` of zero; by the rule, that layout gives -25 ps, which the constraints took (commit f903ede).

R12: second layout
------------------

Working build, the files of commit f903ede. The flow's final report gave +75.9 ps at the partition and +54.9 ps at the top (worst path from ``fill_tuser`` through five hold buffers to the fill decoder's fence register, +58.4 ps read with the views). ``make budgets`` passed with every share inside its budget; the closest were the fetch outputs' early share (-6.1 ps against -25) and the request outputs' early share (4.0 ps against 0). Flat timing: setup +77.6 ps at SS, hold +8.0 ps at FF, in both modes.

A cross-check on three pins compared flat timing with the partition's own timing plus the margin that its budget leaves (budget less the measured share), at SS:

.. list-table::
   :header-rows: 1

   * - pin
     - partition alone
     - budget less share
     - expected flat
     - flat
   * - ``u_partition5/rsp_out_core[2]``
     - +82.9 ps
     - 82.1 ps
     - +165.0 ps
     - +162.6 ps
   * - ``u_partition3/req_in_index[4]``
     - +150.1 ps
     - 81.7 ps
     - +231.8 ps
     - +234.3 ps
   * - ``u_partition0/req_out_valid``
     - +121.0 ps
     - 188.5 ps
     - +309.5 ps
     - +292.8 ps

Two pins agree within 3 ps. On ``req_out_valid`` flat timing is 16.7 ps worse than the budget's arithmetic, inside the 25 ps guard; the cause was not traced.

R13: clean ``make signoff``
---------------------------

A clean clone of commit 9d13552 ran ``make signoff`` in 2 h 37 min and exited 0. Its netlists and views were identical, byte for byte, to R12's. The last lines of the two sign-off runs:

.. code-block:: text

   figures: ... synth_cells=8398 ... cell_area_um2=2424.4 ... power_mw=13.239 period_ns=1.176 setup_slack_ns=0.10737 hold_slack_ns=0.006115 ...
   SIGNOFF PASS ispm_partition: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

   PASS  drc          3 of 3 items passed, 7408 s
           note: the deck ran on 225 of the die's 1125 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   figures: ... synth_cells=10401 ... cell_area_um2=2494.3 ... power_mw=113.47 period_ns=1.176 setup_slack_ns=0.062972 hold_slack_ns=0.008896 ...
   SIGNOFF PASS ispm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The own checks all passed: scan shift through both partition chains (2,074 flops each) and all sixteen top chains, the reset check on RTL and routed netlists (774 checks in 129 cycles), flat timing in both modes at both corners, ``make budgets`` (10 of 10 classes), ``make measure`` (0 misses) and the floorplan check, each with its failing case. The top's mutants: 29 of 30 caught in the full draw and 20 of 20 in the control draw; the survivor is the prefetcher's ``head_q`` reset value, as in R07. The partition's: 30 of 30 and 20 of 20.

Against R07, the top has 19,745 placed cells in place of 31,839 and 2,494 um2 of cells in place of 3,600, with the repair against crosstalk off. Top setup slack fell from +94.1 to +63.0 ps (worst path from ``fill_tuser`` through five hold buffers), partition setup from +128.2 to +107.4 ps under the tighter budgets, and partition hold from +6.7 to +6.1 ps. Flat hold at FF rose from +3.5 to +8.0 ps.

R14: CI rehearsal
-----------------

``.ci/run`` on another clean clone of 9d13552 with an empty HOME, beside R13: 11 of 11 steps passed in 20 min 49 s. The rehearsal before it, at f903ede, failed one step, ``partition-early``, because the sign-off configuration still asked 500 ps of ``rst_n``, whose derived budget is 300 ps:

.. code-block:: text

   FAIL  sdc          18 of 20 items passed, 108 s
           fail input_delay/func: rst_n: [0, 0.3] ns as written at SS (min at most 0, max at least 0.5)

Commit 9d13552 gave every class of partition pin its own entry at the derived budget.
