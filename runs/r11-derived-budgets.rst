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
