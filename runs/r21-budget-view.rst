R21 and R22: the top laid out against the partition's budgets
==============================================================

R16 took the tighter partition budgets that ``make budgets`` derived from R15's top and gave them back: the top was laid out against the partition's timing view, so its share of each crossing floated with whatever slack the partition had left at that pin, and three of four layouts failed ``make budgets``. R21 lays the top out against the budgets themselves and takes those figures again. R22 is the clean ``make signoff`` of the result.

Budget view
-----------

The session that writes the partition's timing view of a corner now also writes the partition's own setup and hold slack at each functional port, for each edge (``flow/partition/port_slacks.tcl``: the constraints read again with the tree built, so that the budgets count from the mean clock arrival, and 20 ps of input slew, about what the top's buffers give). ``scripts/budget_view.py`` then moves the view's arcs at each port by those slacks, at SS and at FF:

- input: setup constraints grow by the setup slack, hold constraints by the hold slack;
- output: the late clock-to-output grows by the setup slack, the early one (the groups with ``sdf_cond``) shrinks by the hold slack.

For an input with budget B, the partition's setup slack s at the pin is the period less the uncertainty, the view's setup value, the partition's mean insertion delay and B. With s added to the setup value, the top's setup check at that pin reads: arrival at most the clock pin's arrival plus the partition's mean insertion plus B, which is the share that ``make budgets`` measures. The other three arcs follow in the same way. The top's synthesis and layout read these views; sign-off, flat timing and ``make budgets`` read the real ones. ``make budget-view-bad`` feeds the script a slack table without the rising setup slack of ``fetch_bundle_valid`` and sees it refuse.

Trials
------

Working build (``build/`` of the main checkout), partition built once under the tighter budgets (commit 6c69c9b's figures), top laid out six times. Hold buffers are the top's, after the tree and at global route. Setup and hold are the flow's final report against the budget views.

.. list-table::
   :header-rows: 1

   * - trial
     - budget view, layout constraints
     - hold buffers
     - flow setup / hold
     - ``make budgets``
   * - R21a
     - every arc moved, 5 ps hold guard; fetch inputs hold 25 ps past the mean in layout
     - 1,055 / 1,088
     - +16.7 / -9.8 ps (fetch inputs)
     - pass
   * - R21b
     - as R21a, fetch inputs at a ``-min`` of 0 in layout
     - 1,057 / 1,272
     - +15.7 / +0.6 ps
     - pass
   * - R21c
     - early clock-to-output of every output kept, no guard
     - 645 / 258
     - +13.4 / +3.8 ps
     - fail: ``req_out`` early share -12.7 ps against 0
   * - R21d
     - every arc moved, no guard, outputs' ``-min`` at -25 in layout (a sign error)
     - 1,174 / 5,067
     - -21.3 ps
     - not run
   * - R21e
     - as R21d with the outputs' ``-min`` at +25 in layout
     - 1,010 / 1,208
     - -23.3 / +1.3 ps
     - not run
   * - R21f
     - early clock-to-output kept for the fetch outputs only, no guard, no layout credit on outputs
     - 981 / 100
     - +32.2 / +3.4 ps
     - pass

R21a showed the layout's extra 25 ps of hold on the fetch inputs counting twice: those inputs run straight to the partitions' pins, where the budget view already holds them to the partition's ``-min`` budget. R21b met everything but carried about 2,300 hold buffers, most on the fetch outputs, where the flow's timer takes an output's hold from the reference register's late clock (R15: about 27 ps more than sign-off). R21c kept every output's early arc and gave the fewest buffers, but the request outputs' early share fell to -12.7 ps: that is the drift that R15's extra hold uncertainty on the request stations had covered. R21f moves the early arcs of the crossbar and credit outputs, which the top captures in its own registers, and keeps those of the fetch outputs, whose hold is bound at the die edge by the top's own port constraint; their early share is still checked by ``make budgets``. A hold credit on the top's outputs in layout (R21e) was tried against the timer's pessimism and did not help. R21f is commit 512d522.

Partition budgets and margin
----------------------------

The figures derived from R15's top (``-max``, ps): fetch outputs 450 (was 650), ``rsp_out`` 775 (875), ``req_out`` 675 (800), ``req_in`` 700 (800), ``rsp_in`` 325 (350), ``fill_in`` 525 (575), credit 400 (625), configuration 500 (550), ``rst_n`` 275 (300); the fetch inputs stay at 550 and every ``-min`` as it was. The partition's own worst slack at its ports, by class, from the sessions that write its views (no driving cell, 20 ps of input slew; R18's partition read the same way):

.. code-block:: text

   class      setup SS R18      R21  hold FF R18      R21
   fetch_in          113.4     98.0         14.5     20.1
   fetch_out         231.7    428.1         18.5     19.1
   rsp_out            76.9    169.5         28.9     37.7
   rsp_in            283.2    345.9          9.6     12.9
   req_out            97.6    210.1         48.3     57.0
   req_in            144.5    244.6         17.0     15.4
   fill_in           256.9    321.5         12.6     12.2
   credit            320.2    558.0         37.1     35.4
   cfg               277.7    276.6         -1.6      4.0
   rst               618.8    637.1          8.5      7.6

The margin returns to the partition at every tightened class: 63 to 238 ps of setup at its ports. The fetch inputs' budget is unchanged and their slack moved with the new synthesis. The configuration inputs' hold of -1.6 ps in R18 is read without the driving cell that sign-off gives them (sign-off passed).

The top's shares on R21f, against the budgets:

.. code-block:: text

   class         late    max  gives   early    min  gives  worst late at                                verdict
   fetch_in     491.8    550    525   -15.1    -25    -50  u_partition3/fetch_redirect_target[3]        pass
   fetch_out    398.4    450    425   -10.5    -25    -25  u_partition1/fetch_bundle_data[23]           pass
   rsp_out      673.6    775    700    43.8      0      0  u_partition6/rsp_out_valid                   pass
   rsp_in       231.4    325    275    15.7      0      0  u_partition7/rsp_in_data[24]                 pass
   req_out      538.5    675    575    41.7      0      0  u_partition4/req_out_bank[2]                 pass
   req_in       519.5    700    550    20.3      0      0  u_partition4/req_in_index[28]                pass
   fill_in      379.8    525    425    35.4      0      0  u_partition2/fill_in_data[11]                pass
   credit       224.1    400    250    37.9      0      0  u_partition0/fill_credit_return              pass
   cfg          334.0    500    375    41.6      0      0  u_partition3/cfg_bank_base[15]               pass
   rst          187.8    275    225    31.0      0      0  u_partition6/rst_n                           pass
   PASS budgets: 10 classes within the partition's budgets

The rule would now give tighter figures again (column "gives"); they are not taken, since the top has met these with room and a further step would only move margin back and forth.

The ECO on a new partition
--------------------------

The new partition's netlist differs from R18's, and the scripted ECO (``flow/eco``) on it gave a netlist that the equivalence check refuted: the new age registers' next states, and through them the bank's SRAM write enable, differed from the patched RTL's. The patch had fed its copy of the age logic's cone from a database net whose random simulation word equalled the block reset's, but which differs from it when a 16-bit compare of a redirect target against the bank base matches, which 4,096 random patterns never hit. Commit ad3726e makes a database net stand for a new net only if its sources (ports, registers, macro outputs) lie among the new net's, and patches every cut point instead of leaving out those that random simulation found redundant. The ECO then passed the equivalence check and sign-off's ``equiv`` and ``rtl`` groups: 10 new registers, 10 of 10 cut points, 50 gates copied.

R22: clean ``make signoff``
---------------------------

To be filled in from the run.
