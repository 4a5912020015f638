R17 and R19: the ECO, a forced fill grant after 16 cycles of waiting
====================================================================

The requirements ask for one late change: a fill write starves behind a core that streams from the same bank, so the bank arbiter must force a fill grant after 16 cycles of waiting. The rules are those of the interface specification, section Forced fill grant (ECO). The RTL change, the reference model and the testbench changes are the patch ``eco/ispm_eco.patch``, which ``make eco-source`` applies to a copy of the sources. The frozen RTL, testbench and scripts are unchanged, so ``make`` still builds the signed-off database.

The change
----------

Each bank arbiter keeps the age of both writes in its write buffer (``head_age`` and ``second_age``, five bits each), counted from the cycle after ``fill_in_valid``. When the head write's age reaches 16 the cycle is forced: the write takes the bank, no core is granted and nothing is read, so no response follows, and every requesting core is denied and replays as in any conflict. The fill buffer gives the arbiter the valid bit of its second entry. That is the whole RTL change: 10 flip-flops and their logic in each partition.

The ECO on the database
-----------------------

``make eco-partition`` runs the scripted stage ``flow/eco/eco.tcl`` on a copy of the routed partition (``6_final.odb``):

- It synthesizes the patched RTL as the frozen flow does, and simulates the old and the new netlist against each other, 4,096 patterns at a time from the cells' Liberty functions, with registers and ports matched by name. The new registers' fan-in cones are copied from the new netlist. Every other change joins the old netlist at a cut point, an old net that equals a new one once the new registers are held in reset. Each cut turned out to be the old net masked or forced by the force term, so each costs one gate: the net "no core requests", which feeds ``fill_grant`` and ``grant_valid``, takes an OR with the force term, and eight grant-side nets take an AND with its inverse or an OR with it. No gate became dead, so the sweep removed nothing.
- The new cells are placed in the ECO room west of the arbiter, beside the west macro's south end, with every other cell locked; detailed placement moved no signed-off cell.
- The new flip-flops are scan flip-flops (``SDFHx1``), reset by the partition's reset, and stitched into chain 0 between ``u_bank.u_arbiter.replay_count[5][2]`` and ``u_bank.u_fill_buffer.tail_data[125]``, which grows from 2,074 to 2,084 flip-flops.
- Their clock was found by walking the tree from ``clk`` and stopping at clock gates. The nearest ungated leaf is ``clknet_leaf_12_clk`` (driver ``clkbuf_leaf_12_clk``, 24.4 um from the room). The new flip-flops hang on a buffer of their own, ``eco_clock_buffer`` (``BUFx4``), driven from ``clknet_3_0__f_clk``, the net that drives that leaf's buffer, so that no signed-off leaf net gains a sink.
- The touched nets are routed again (global route incremental, ``dbWire_destroy`` on each net whose pins changed, detailed route), and the flow's own final stage adds fill and writes the final database, netlist, parasitics and GDS. The first routing left setup 2 ps short of the frozen database through one mask gate, which the script then sized to ``OR2x6`` and routed again.
- The script then checks that every endpoint of the ECO netlist equals the new netlist's, and that outline, pins, macros and every other cell are unchanged. ``make eco-abstract`` writes the views again, one corner a session, and fails unless the LEF equals the frozen one (it does).
- The top's database is unchanged. ``make eco-top`` merges the ECO partition's GDS into it again.

.. list-table::
   :header-rows: 1

   * - added to each partition
     - count
   * - scan flip-flops (``head_age[4:0]``, ``second_age[4:0]``)
     - 10
   * - gates copied from the new netlist (the ages and the force term)
     - 39
   * - mask gates at cut points (one inverter, nine AND2 or OR2)
     - 10
   * - clock buffer
     - 1
   * - removed cells
     - 0
   * - nets routed again (the script's touched nets; sign-off's ``[frozen]`` check counts 89, with neighbours that the router moved)
     - 84

Results
-------

The run ``fill_starve`` of the ECO's testbench streams all eight cores on distinct banks, so that every bank has a request in every cycle, while code packets write back to back into one bank and then into every bank, in both arbitration modes, with a reset in mid-wait and a mode change while writes wait. The top-level testbench cannot probe inside the block (the sign-off command's design check refuses it), so it takes each write's wait from its reference model, which follows the fill path to the bank and predicts the cycle of every write, and holds that prediction to the ports: every cycle of ``fill_tready``, the fence, and the cycle of every bundle of the cores that a forced cycle denies. For the second write of each one-bank group it also measures the wait from the fill port through the fence. The partition testbench measures the wait at the partition pins, from ``fill_in_valid`` to the ``fill_credit_return`` pulse, apart from the arbiter's ages, and checks that no response follows a forced cycle; its worst wait is 16 cycles for seeds 1 to 3. On the patched RTL the figure is 16 cycles, and every bank took forced grants in both modes (1,113 writes, 56 of them forced).

The same run on the frozen RTL (the ECO's testbench with the frozen RTL, in one run of the sign-off command's bench check) shows the starvation. The worst wait was 203 cycles, a figure that the run itself caps, because its cores stop streaming 200 cycles after the configuration header; while they stream, the wait has no bound. The reference model, which follows the ECO's rules, disagreed from cycle 1,090 on, and the run failed:

.. code-block:: text

   fill writes 1113, forced 56, worst wait 16 by the model and 203 at the fence
   FIGURE worst_fill_wait_cycles 203
   BENCH FAIL 16378 model and 37 bench mismatches

.. list-table::
   :header-rows: 1

   * - figure
     - frozen (R18)
     - ECO (R19)
   * - partition sign-off
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 29 passed (``[frozen]`` and the fill-wait goal included)
   * - partition setup (SS) / hold (FF)
     - +107.4 / +6.1 ps
     - +107.2 / +6.1 ps
   * - worst setup / hold through an ECO cell (R17)
     -
     - +112.6 ps (SS) / +21.8 ps (FF)
   * - top setup / hold, with the partition's views
     - +79.4 / +10.6 ps
     - +79.4 / +10.6 ps (layout groups only, see below)
   * - flat setup (SS) / hold (FF), both modes, eight contexts
     - +91.0 / +8.0 ps
     - +91.5 / +6.3 ps
   * - partition synthesized cells (the patched RTL for the ECO)
     - 8,398
     - 8,437
   * - partition placed cells
     - 13,629
     - 13,689 (60 added, none removed, none moved)
   * - partition cell area
     - 2,424.4 um2
     - 2,432.9 um2
   * - partition power (typical SRAM view, an estimate)
     - 13.24 mW
     - 13.26 mW
   * - router DRC after detailed route
     - 0
     - 0
   * - partition mutants caught (top bench alone binds at a release)
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - worst fill wait, ``fill_starve``
     - 203 cycles (the run fails)
     - 16 cycles
   * - worst gap between a denied core's bundles, bench
     - 43 cycles (bound 49)
     - 43 cycles (bound 97)
   * - redirect to first bundle, bank / loop buffer
     - 8 / 2 cycles
     - 8 / 2 cycles

Flat hold falls by 1.7 ps with the ECO (+8.0 to +6.3 ps), on ``tail_data[121]`` to ``pair_older[10]/SI`` inside the partition. The room buffer's wire adds about 2.4 fF to ``clknet_3_0__f_clk``, whose ``BUFx5`` driver then reaches ``clknet_leaf_12_clk`` a little later; every leaf near the room hangs on that net, and only a change of a signed-off cell would avoid it.

The patch also changes the frozen checks that the ECO contradicts. The ``fill`` run's settings beat, which the frozen testbench expected to wait behind streaming cores, must now be taken within 53 cycles of its header while they stream. The reference model's limits of 49 and 56 cycles become 97 and 104. The partition testbench predicts each fill write's exact cycle, forced cycles included, where it had allowed writes only in cycles with no request. The ECO's run list takes ``fill_starve`` in place of the second random seed, since a design may list twelve runs at most.

Mutants of the ECO's logic, injected by hand into a copy and run through every top-level run and partition seeds 1 to 3:

.. list-table::
   :header-rows: 1

   * - mutant
     - caught by
   * - limit 15, limit 17, a forced cycle that still grants, a forced cycle that still reads
     - ``fill``, ``fill_starve``, partition testbench
   * - the head age's clear dropped
     - ``fill``, ``fill_starve``, partition testbench
   * - the second age's clear dropped, or its increment on moving up dropped
     - ``fill_starve`` (``fill_tready`` mismatch), partition testbench
   * - the reset clear of both ages dropped
     - not caught: the ages also clear whenever no write is buffered, which reset ensures, so the mutant changes nothing

A forced cycle that still reads showed at the top as the review's case E1 foresaw: core 0 received two banks' data ORed together.

From the partition's sign-off of the ECO database (R19):

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 140 s
           note: clock_tree: frozen.except allows 11 changes
   PASS  mutants      2 of 2 items passed, 852 s
           note: all: 100.0% by the design's own bench alone, which is what binds at a release
   PASS  goals        3 of 3 items passed, 0 s
   figures: ... bench_worst_fill_wait_cycles=16 synth_cells=8437 ... setup_slack_ns=0.10723 hold_slack_ns=0.006149
   SIGNOFF PASS ispm_partition_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Not checked
-----------

R19 is the ECO's part of ``make signoff`` on a clean clone of commit 399bd43 with the make targets of 433b18b, started from R18's frozen databases, whose inputs that commit leaves unchanged: the ECO stage, the partition's sign-off with ``--record``, the own checks on the ECO database (scan shift, reset check on RTL, netlist and routed netlist, flat timing, budgets, floorplan check) and the hand-off. The top's sign-off of the ECO database gave SIGNOFF PASS (30 passed): ``[frozen]`` holds its ports, netlist, clock tree and logic to the frozen top's netlist, levels reads the ECO partition's verdict, and the goal on the worst fill wait is met. Its setup (+79.4 ps) and hold (+10.6 ps) are the frozen top's, its power 113.3 mW against 113.1, its IR drop 1.02%, and its DRC ran on 225 of 1,125 windows. ``make measure`` on the ECO database gave 0 misses.

The ECO's measurement at first failed and did harm. ``make eco-partition`` had copied the floorplan into the ECO's folder before the patched netlist, so the netlist was the newer file, and the measurement, which names the floorplan, ran the frozen flow's floorplan rule on the ECO's folder. That rule removed the ECO's final files and ran the frozen partition's and the frozen top's floorplans again, removing the top's later stages, while the top's release run was reading them. The files were restored from R18's clone, whose databases are the same (equal netlists and views), the copy order was mended (the floorplan now comes last and is touched), and the measurement ran again and passed. The ECO's sign-off runs had read their inputs before this happened; the top's release run was in its DRC, which reads the merged GDS, untouched.

The partition's release run (``signoff run --release`` on ``signoff/ispm_partition_eco.toml``, after its recording run) gave SIGNOFF PASS, 30 passed, its figures within the record, and the top's (on ``signoff/ispm_top_eco.toml``, started beside the top's recording run) gave SIGNOFF PASS, 31 passed, its figures within the record when it ended.

Whether the sign-off DRC's drawn windows covered the ECO room was not established: the partition's DRC ran on 36 of 110 windows. The router's own DRC of the touched nets is clean. The figures through ECO cells are those of the ECO stage's report in R17.
