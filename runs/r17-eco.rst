R17: the ECO, a forced fill grant after 16 cycles of waiting
============================================================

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
   * - nets routed again (the script's touched nets; sign-off counts 87, with three neighbours that the router moved)
     - 84

Results
-------

The run ``fill_starve`` of the ECO's testbench streams all eight cores on distinct banks, so that every bank has a request in every cycle, while code packets write back to back into one bank and then into every bank, in both arbitration modes, with a reset in mid-wait and a mode change while writes wait. It measures each write's wait at the partition pins, from ``fill_in_valid`` to the credit pulse. On the patched RTL the worst wait was 16 cycles, and every bank took forced grants in both modes. The same run on the frozen RTL (the ECO's testbench with the frozen RTL, one run of the sign-off command's bench check) shows the starvation: the worst wait was 203 cycles, the reference model, which follows the ECO's rules, disagreed from cycle 1,090 on, and the run failed:

.. code-block:: text

   fill writes 1113, forced 56, worst wait 16 by the model and 203 at the fence
   FIGURE worst_fill_wait_cycles 203
   BENCH FAIL 16378 model and 37 bench mismatches

.. list-table::
   :header-rows: 1

   * - figure
     - frozen (R13, R18)
     - ECO (R17)
   * - partition setup / hold, sign-off
     - +107.4 / +6.1 ps
     - +107.2 / +6.1 ps
   * - worst setup / hold through an ECO cell
     -
     - +112.6 ps (SS) / +21.8 ps (FF)
   * - partition synthesized cells (the patched RTL for the ECO)
     - 8,398
     - 8,437
   * - partition logic cells in the database
     - 8,398
     - 8,458
   * - partition placed cells
     - 13,629
     - 13,689
   * - router DRC after detailed route
     - 0
     - 0

On R13's top, flat hold fell by 1.7 ps with the ECO (+8.0 to +6.3 ps), on ``tail_data[121]`` to ``pair_older[10]/SI`` inside the partition. The room buffer's wire adds about 2.4 fF to ``clknet_3_0__f_clk``, whose ``BUFx5`` driver then reaches ``clknet_leaf_12_clk`` a little later; every leaf near the room hangs on that net, and only a change of a signed-off cell would avoid it.

Not checked
-----------

Whether the sign-off DRC's drawn windows covered the ECO room was not established: the partition's DRC ran on 36 of 110 windows. The router's own DRC of the touched nets is clean. The cell and slack figures above are those of the ECO stage's run on R13's partition (commit 66ee3dd), which the release run repeats.
