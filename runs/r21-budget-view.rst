R21 to R28: the top laid out against the partition's budgets
============================================================

R16 took the tighter partition budgets that ``make budgets`` derived from R15's top and gave them back: the top was laid out against the partition's timing view, so its share of each crossing floated with whatever slack the partition had left at that pin, and three of four layouts failed ``make budgets``. R21 lays the top out against the budgets themselves and takes those figures again. R22, R24 and R27 are clean ``make signoff`` runs of the result, R23 and R26 CI runs, and R25 and R28 trials on the hold margins that remain.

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

R22, R24 and R27: clean ``make signoff``
----------------------------------------

All three ran on a replacement machine, each in a clean clone with an empty ``build/``, and built every result from the committed files. R22 and R24 have the hold buffers of R21f (partition 2,186 and 1,466, top 981 and 100), and R24's top database is byte-identical to R22's (``6_final.odb`` compared).

- R22: clean clone of 6c81d3b (design files of 512d522), ``make signoff``, 2 h 49 min, exit 2. All four sign-off runs gave SIGNOFF PASS. Two own steps failed, and neither on the design: ``scan-shift`` (frozen and ECO) stopped in the chain tracer at a pair of clock inverters (``CKINVDCx20``) that the top's timing repair had put on chain 7, which the tracer did not take for inverters (fixed in c2baa85); and ``measure`` on the ECO database asked make for a budget view that the ECO partition does not have (fixed in 269b9e8, after which the same measurement on R22's databases gave 0 misses).
- R24: clean clone of c2baa85, ``make signoff``. Its frozen top's sign-off run was killed by the kernel for lack of memory, since four top sign-off runs (two of them R22's) were running at once on 47 GB; it was run again alone in the same clone with the same command (``make signoff-top``). The ECO database's measurement was run again at 269b9e8, as in R22. All four sign-off runs gave SIGNOFF PASS with the figures of R22, field for field in their reports, and every own check passed on both databases (``measure``: 0 misses on each). ``runs/signoff.csv`` is R24's ``--record``.

- R27: clean clone of 269b9e8 (the design files of R24; the make rule fixed), ``make signoff``, 2 h 40 min, exit 0, beside CI run R26 and R24's last step: all four sign-off runs gave SIGNOFF PASS and every own check passed on both databases, with R24's figures field for field and the same ``runs/signoff.csv``. This is the one uninterrupted clean run of the result.

Sign-off figures (R22; R24 and R27 gave the same):

.. code-block:: text

   SIGNOFF PASS ispm_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ispm_partition_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ispm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS ispm_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   ispm_top  setup/func/SS  0.10519 ns, fill_tdata[2] to u_fill_decoder.fence$_DFF_P_/D
   ispm_top  hold/func/FF   0.005751 ns, u_return_crossbar.rsp_in_data[208]$_DFF_P_/QN to u_return_crossbar.rsp_in_data[206]$_DFF_P_/SI
   ispm_partition  setup/func/SS  0.097417 ns, fetch_bundle_ready to u_prefetcher.u_buffer.g_entry[1].u_gate.u_icg/ENA
   ispm_partition  hold/func/FF   0.007021 ns, u_prefetcher.u_loop_buffer.g_entry[9].data_q[30]$_DFF_P_/QN to u_prefetcher.u_loop_buffer.g_entry[10].data_q[25]$_DFF_P_/SI
   flat timing func WC: PASS (setup +98.4 ps)   func BC: PASS (hold +6.3 ps at the top, +7.5 ps in the partitions)
   PASS budgets: 10 classes within the partition's budgets
   measure: 0 misses

Against R13 and R18:

.. list-table::
   :header-rows: 1

   * - figure
     - R13
     - R18
     - R22, R24 and R27
   * - top hold buffers, after the tree / at global route / total
     - 411 / 2,740 / 3,151
     - 1,056 / 269 / 1,325
     - 981 / 100 / 1,081
   * - partition hold buffers, after the tree / at global route / total
     - 2,186 / 1,500 / 3,686
     - 2,186 / 1,500 / 3,686
     - 2,186 / 1,466 / 3,652
   * - top setup, SS (sign-off)
     - +63.0 ps
     - +79.4 ps
     - +105.2 ps
   * - top hold, FF / SS (sign-off)
     - +8.9 / +40.9 ps
     - +10.6 / +29.0 ps
     - +5.8 / +23.1 ps
   * - partition setup, SS (sign-off)
     - +107.4 ps
     - +107.4 ps
     - +97.4 ps
   * - partition hold, FF / SS (sign-off)
     - +6.1 ps / not recorded
     - +6.1 ps / not recorded
     - +7.0 / +17.7 ps
   * - flat setup (SS) / hold (FF), both modes, eight contexts
     - +77.6 / +8.0 ps
     - +91.0 / +8.0 ps
     - +98.4 / +6.3 ps
   * - placed cells, top / partition
     - 19,745 / 13,629
     - 17,791 / 13,629
     - 18,193 / 13,596
   * - cell area, top / partition
     - 2,494.3 / 2,424.4 um2
     - 2,319.8 / 2,424.4 um2
     - 2,358.7 / 2,431.2 um2
   * - power, top with eight partitions / partition
     - 113.5 / 13.24 mW
     - 113.1 / 13.24 mW
     - 113.8 / 13.29 mW

The top has 244 fewer hold buffers than R18 but 402 more placed cells and 39 um2 more cell area: its setup repair works against the budget view, whose late arcs at every tightened port class are later than the real view's by the partition's own slack, so it buffers crossings that the real view would have let pass. The partition lost 10 ps of setup at its worst path, a fetch input into a prefetch-buffer clock gate whose budget did not change; its synthesis and placement moved with the other budgets.

Hold buffers by the endpoint that they delay
--------------------------------------------

``make hold-groups`` (commit 499c688) on R22's databases, which are R24's. A buffer counts in the group of the endpoints that it reaches; "from port" counts those whose input comes from an input port through buffers alone.

.. code-block:: text

   ispm_top                       tree    grt  total  from port
   fill decoder inputs             576     20    596        570
   request stations                333     36    369          0
   scan hops                        39     10     49          0
   return crossbar                  14     30     44          0
   fill distribution                11      2     13          0
   reset pipeline                    7      0      7          7
   partition scan_en                 1      2      3          0

   ispm_partition                 tree    grt  total  from port
   scan hops                      1070   1286   2356          6
   bank fill buffer                479     21    500        296
   prefetcher                      192     73    265        143
   bank                            231      0    231        215
   SRAM inputs                     177     22    199          0
   prefetch buffer                  30     22     52         51
   loop buffer                       2     22     24          0
   fetch outputs                     2     15     17          0
   bank arbiter                      3      4      7          5
   partition reset register          0      1      1          1

The top's groups, read against a session of the top alone with the partitions' real views at FF (the view that its sign-off reads):

- Fill decoder inputs (596): the fill port's ``-min`` of 0 counts from the top's mean clock arrival, and the layout constraints hold these inputs 25 ps further, because flat timing counts from the mean over every register, the partitions' included, which lies earlier. The top alone then reads 29 to 60 ps of hold slack at the 265 fill port endpoints, and flat timing 18.6 ps. Sign-off and flat timing together need most of them; with a margin of 10 ps (R28, below) 146 of them went, but the layout moved and the top's total rose.
- Request stations (369), return crossbar (44) and fill distribution (13): the partition's ``req_out``, ``rsp_out`` and credit outputs have a ``-min`` budget of 0, so the top must hold them as if the partition's outputs changed at the mean clock edge. The budget view takes the partition's own hold slack at those pins (about 38 to 57 ps) out of their early arcs, so the top pads for it. The top alone with the real views reads 80 ps or more of hold slack at every station register. These buffers keep the budgets, not sign-off: sign-off does not need them. R25 (below) moved that margin into the partition, which cost more buffers in all.
- Scan hops (49): the top's own chain hops between its registers and the partitions' scan ports; its worst hold path in sign-off is such a hop (+5.8 ps at FF).
- Reset pipeline (7): the reset port's hold, from the port.
- ``scan_en`` (3): ``scan_en`` is free in layout so that the shift paths get repair; sign-off holds it constant in both modes and does not need these.

The partition's scan hops (2,356) are its largest group. Its chains are stitched by location across registers behind different clock gates, and the tree leaves gated branches up to about 25 ps apart at FF (loop buffer entry 9 to entry 10: 24 ps), against a clock-to-QN of 39 ps less 10 ps of uncertainty and 7 ps of library hold. Sign-off times the scan input's hold in both modes, and its worst partition hold path is such a hop (+7.0 ps at FF). The port groups (bank fill buffer, prefetcher, bank, prefetch buffer: 705 from ports) hold the inputs to the ``-min`` budgets, and the SRAM inputs (199) the macro's 50 ps of hold at every corner. Whether each of them is needed was not read path by path.

R25: the partition's output hold credited to the top, tried
-----------------------------------------------------------

To see whether the 426 buffers at the request stations, the return crossbar and the fill distribution could go, R25 gave the top credit for the partition's own output hold: a ``-min`` of -25 ps for ``rsp_out``, ``req_out`` and the credit output (the partition promises that they hold 25 ps past the mean clock edge, where sign-off read 38 to 57 ps). Clean clone of 499c688 with that change in the partition's constraints alone, partition and top laid out, then ``make budgets``, ``make flat-timing`` and ``make hold-groups``; no sign-off run.

.. code-block:: text

   ispm_top                       tree    grt  total  from port
   fill decoder inputs             543     27    570        547
   request stations                266      5    271          0
   scan hops                        67      7     74          0
   fill distribution                 6      3      9          0
   reset pipeline                    7      0      7          7
   other output ports                0      5      5          0
   partition scan_en                 3      2      5          0
   hold buffers: 941, 892 of them in the database after the tree

   ispm_partition: 3,688 hold buffers (R22: 3,652), 129 of them on its crossbar and credit outputs (R22: none)

The top lost 140 hold buffers (the return crossbar's all, the stations' 98), and each partition gained 36, 129 of them on those outputs: the partition's flow reads its outputs' hold about 27 ps worse than sign-off does (the reference register's late clock, as R15 found at the top), so it pads each of the eight copies for the promise. In all the block carried 148 more buffers. ``make budgets`` and flat timing passed (+104.0 ps setup, +6.3 ps hold). It was not kept: the top is the cheaper place for that margin while the partition's flow reads its output hold this way.

R28: a smaller layout margin at the top's inputs, tried
-------------------------------------------------------

The top's layout constraints hold the fill, reset and scan inputs 25 ps past the mean clock edge, to cover flat timing's earlier mean. R28 took that to 10 ps: clean clone of 269b9e8 with that change alone, both levels laid out (the partition as in R22), then ``make budgets``, ``make flat-timing`` and ``make hold-groups``; no sign-off run. The fill decoder's buffers fell from 596 to 450, but the layout moved: scan hops rose from 49 to 261, the return crossbar from 44 to 128, and the total from 1,081 to 1,125. Flat hold fell to +2.6 ps at FF (fill port +12.9 ps), and ``make budgets`` passed. It was not kept.

The top's worst setup path
--------------------------

``fill_tdata[2]`` to ``u_fill_decoder.fence``, +105.2 ps at SS in sign-off (+93.3 ps in a session of the top alone with the slow views of the partition). In layout it runs from the port's input buffer through two hold buffers into the header decode (``OR5``, ``AO331``, an inverter) and two more hold buffers before the register: about 150 ps of the path's 345 are hold buffers, there for the fence register's hold against the same port bits that the capture registers take. Next, the fill port's hold delay would go onto the capture branches alone, with an input buffer of its own for the header decode, or the fill decoder's port registers would be clocked a few ps earlier.

