R41 to R51: the SRAM's setup and hold checks derated
=====================================================

The specification gives the SRAM macro, whose Liberty view is typical only, a 10% derate on its delays and on its timing checks (sections Address map and memories and Timing). Up to commit 716d9b3 the partition's constraints and the loader of flat timing derated the macro with ``set_timing_derate -cell_delay`` alone. The timer applies a ``-cell_delay`` derate to no timing-check arc, and the design-wide derate set without a type does not reach them either, so every path into the macro's ``addr_in``, ``we_in``, ``ce_in`` and ``wd_in`` was timed against the library's 50 ps of setup and of hold, and sign-off, whose own rule asks for the derate on delays alone, passed without the promised margin.

R41 is the clean ``make signoff`` of commit 277dca7, which adds the check derate; R42 is CI on fff1879; R43 is the clean ``make signoff`` of 74f8983, which mends the flat-timing loader that R41's ``make budgets`` stopped on; R44 is CI on 74f8983; R45 rebuilds the partition of 716d9b3 (R37's) for the path before the change; R46 is ``make hold-groups hold-need`` on R43's databases at 0fe0c19; R47 is ``make handoff`` on R43's ECO database; R48 the release bars on it; R49 is CI on ee87372; R50 and R51 repeat ``make signoff`` and the release bars.

The change
----------

The partition's constraints now give the macro four derates: delays early 0.90 and late 1.10, as before, and checks (``-cell_check``) early 1.10 and late 1.10. The timer scales a hold requirement by the early check derate, so an early figure of 0.90 would loosen hold. One register driving ``we_in``, timed at FF with the macro's view (a session of its own at 277dca7):

.. code-block:: text

   derate on the macro                  library hold   library setup
   -cell_delay only (before)               50.0 ps        50.0 ps
   -late 1.10 -cell_check added            50.0 ps        55.0 ps
   -early 1.10 -cell_check added           55.0 ps        50.0 ps
   both, as now                            55.0 ps        55.0 ps

Synthesis, both layouts, the partition's timing views, the ECO and sign-off read the partition's constraints. The sessions of the own checks that read the partition as its netlist (flat timing, ``make budgets``, ``make measure``, ``make hold-need``) read the top's constraints, which see no SRAM; they take the four ``set_timing_derate`` lines on ``fakeram_256x128`` from the partition's constraints, print how many they applied on how many macros (``SRAM derates: 4 lines ... on 16 macros`` in flat timing), and stop where the file is missing or gives other than four. A copy of the constraints without the ``-cell_check`` lines stopped the loader (``gives 2 derates on the SRAM, not 4``). The derates are written once, in the partition's constraints.

R41: first clean ``make signoff``
---------------------------------

Clean clone of 277dca7, ``make signoff``, 1 h 13 min (this machine is faster than R37's: the same steps took 2 h 34 min there), exit 1. SIGNOFF PASS at all four configurations, flat timing, scan shift, the reset check, the floorplan check and ``make measure`` passed; ``make budgets`` failed on both databases without a verdict. Its second session reads the top with the partitions' timing views, which loads the SRAM's library but holds no SRAM, and the loader, which looked for the library cell, stopped for want of the partition's constraints file. Commit 74f8983 looks for SRAM instances instead; on R41's databases ``make budgets`` then passed 10 of 10.

R43: clean ``make signoff``
---------------------------

Clean clone of 74f8983 with an empty ``build/``, ``make signoff``, 1 h 11 min, exit 0, beside CI run R44 for its first 12 minutes. Its netlists are R41's to the byte (partition, ECO partition and top), and so are its sign-off figures. ``runs/signoff.csv`` is its ``--record``.

``make budgets`` on R43 (worst of SS and FF; the specification's section Port budgets gives the closest shares):

.. code-block:: text

   class       late    -max    early    -min
   fetch_in    504.0    550      +5.3    -25
   fetch_out   399.3    450     -27.9    -40
   rsp_out     715.4    775      +8.6    -35
   rsp_in      247.1    325     +35.9      0
   req_out     548.3    675     -30.9    -35
   req_in      522.8    700     +38.5      0
   fill_in     393.7    525     +41.4      0
   credit      251.7    400     -13.8    -35
   cfg         351.6    500     +51.0      0
   rst         181.9    275     +47.8      0

.. code-block:: text

   SIGNOFF PASS ispm_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ispm_partition_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ispm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS ispm_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   ispm_partition  setup/func/SS        0.061475 ns, fetch_bundle_ready to u_prefetcher.u_buffer.g_entry[0].u_gate.u_icg/ENA
   ispm_partition  hold/func/FF         0.003602 ns, u_bank.u_fill_buffer.head_index[8]$_DFF_P_/QN to u_bank.u_sram_high.u_macro/ce_in
   ispm_partition  hold/func/SS         0.010326 ns, rsp_in_data[59] to u_prefetcher.u_buffer.g_entry[1].data_q[59]$_DFF_P_/D
   ispm_partition  output_hold/func/FF  0.020151 ns, u_bank.rsp_out_data[122]$_DFF_P_/QN to rsp_out_data[122]
   ispm_partition_eco  setup +59.8 ps, hold +4.0 ps FF / +9.0 ps SS, output hold +20.4 ps FF
   ispm_top  setup/func/SS        0.10833 ns, fill_tdata[1] to u_fill_decoder.fill_tready$_DFF_P_/D
   ispm_top  hold/func/FF         0.000989 ns, u_return_crossbar.rsp_in_data[142]$_DFF_P_/QN to u_return_crossbar.rsp_in_data[138]$_DFF_P_/SI
   ispm_top  hold/func/SS         0.0084 ns, same path
   ispm_top  output_hold/func/FF  0.053321 ns, u_request_crossbar.station_valid[0]$_SDFF_PP0_/QN to scan_out[0]
   flat timing, both modes, SS and FF, eight contexts: setup +86.0 ps, hold +0.1 ps at the top, +5.1 ps in the partitions (ECO: +69.1 / +0.1 / +5.6)
   PASS budgets: 10 classes within the partition's budgets (both databases)
   measure: 0 misses (both databases)

The path into the macro, before and after
-----------------------------------------

The same path, ``u_bank.u_fill_buffer.head_index[8]`` to ``ce_in`` of ``u_bank.u_sram_high.u_macro``, is among the five worst hold paths of the partition's sign-off at FF in both runs. Before: R45, the partition of 716d9b3 built again (its sign-off timing figures equal R37's: setup +94.8 ps, hold +5.0 ps) and timed by ``signoff run --only timing``. After: R43's sign-off run of the partition, where it is the worst hold path. Sign-off's report, clock tree lines left out:

.. code-block:: text

   before (R45, 716d9b3)                                   after (R43, 74f8983)
   0.1734 ^ head_index[8]/QN (SDFHx1)                      0.1716 ^ head_index[8]/QN (SDFHx1)
   0.1821 v _08809_/Y (OAI21x1)                            0.1803 v _08809_/Y (OAI21x1)
   0.1995 v rebuffer1337/Y (BUFx3)                         0.2011 v rebuffer1385/Y (BUFx2)
   0.2145 v u_sram_high.u_macro/ce_in   arrival            0.2159 v u_sram_high.u_macro/ce_in   arrival
   0.1549 ^ u_sram_high.u_macro/clk                        0.1536 ^ u_sram_high.u_macro/clk
   0.0100   clock uncertainty                              0.0100   clock uncertainty
   -0.0061  clock reconvergence pessimism                  -0.0064  clock reconvergence pessimism
   0.0500   library hold time                              0.0550   library hold time
   0.2088   data required time                             0.2123   data required time
   0.0057   slack (MET)                                    0.0036   slack (MET)

Sign-off reports only the worst setup paths, none of which ends at the macro. The project's own session of the partition alone (the flow's parasitics, ``scripts/read_levels.tcl``) gives one path into the same macro pin of ``u_bank.u_sram_low`` at each corner:

.. code-block:: text

   u_bank.u_sram_low.u_macro/ce_in     before (R45)                after (R43)
   hold, FF, from request_index[4][8]  library hold 50.0, +5.3 ps   library hold 55.0, +16.3 ps
   setup, SS, from request_valid[1]    library setup 50.0, +259.6   library setup 55.0, +198.6 ps

The slack moves by more than the 5 ps because the partition was laid out again under the new checks.

What the layout spent
---------------------

``make hold-groups hold-need`` (R46, commit 0fe0c19 on R43's databases; the scripts at 74f8983 stopped on a register group that they did not know and, for ``make hold-need``, on the missing constraints file):

.. code-block:: text

   ispm_partition           R37     R43   needed in R43: 0 ps   10 ps in hand
   SRAM inputs              182     238                  168     182
   scan hops              2,132   2,041                  194   2,012
   bank fill buffer         494     595                  388     589
   prefetcher               244     235                  154     220
   bank                     231     232                  152     232
   fetch outputs            205     173                   14      43
   other output ports       189     233                    1      49
   prefetch buffer           36      45                   24      29
   others                     8       9                    7       9
   all                    3,721   3,801                1,102   3,365

   ispm_top                 R37     R43   needed, top: 0 / 10   flat: 0 / 10
   fill decoder inputs      539     546          237 / 329      334 / 453
   scan hops                 57      91           26 /  71       26 /  72
   reset pipeline             6       6            3 /   4        4 /   5
   fill distribution          0       3            0 /   0        0 /   0
   request stations           0       2            0 /   0        0 /   0
   return crossbar            1       0
   all                      603     648          266 / 404      364 / 530

The 56 more SRAM input buffers hold the extra 5 ps at the macro. The rest is a new layout: the partition's timing views changed with it, so the top was synthesized and laid out again (10,383 cells against 10,388), and every group moved somewhat.

What got thinner
----------------

- The top's worst hold path is a scan hop inside the return crossbar, ``u_return_crossbar.rsp_in_data[142]`` to ``rsp_in_data[138]``, with no hold buffer: +1.0 ps at FF in sign-off and +0.1 ps in flat timing (R37: +4.6 and +5.2 ps at another such hop). The top's repair after the tree holds such hops with 10 ps in hand on the placement's wire estimate, and the repair at global route mends only misses over 30 ps; on the final wires flat timing reads this hop's capture branch 43.9 ps later than its launch branch at FF, less 29.3 ps of common path.
- The partition's setup slack is +61.5 ps (R37: +94.8), at the input ``fetch_bundle_ready`` into a prefetch buffer entry's clock gate, as in R37.
- The partition's worst hold path is the one above, +3.6 ps (R37: +5.0 ps at ``rsp_in_data[84]``).

All of these meet the limits. No figure in the limits or the budgets was changed for this run.

R48: release bars on R43's ECO database
---------------------------------------

In R43's clone, after R43: ``signoff run --release`` of the ECO partition and of the ECO top side by side, each with its own output folder. The ECO partition: SIGNOFF PASS, 30 passed (not applicable: antenna, rebuilt, levels, faults), record compared with R43's (20 of 20 items), mutants 30 of 30 and control 20 of 20 with the top bench alone, 10 min. The ECO top: SIGNOFF FAIL, 29 passed, 47 min:

.. code-block:: text

   FAIL  levels       0 of 1 items passed
         fail ispm_partition: no run of its own has judged this GDS; see 'signoff help levels'
   FAIL  record       19 of 20 items passed
         fail power_mw: 7.2818, recorded as 113.7 (within 2.27)

The cause lies in how the runs were made, not in the design. ``make pictures`` was run in R43's clone while R43 ran, and rewrote ``doc/images``. The ECO's patched copy of the sources depends on every tracked file under ``doc/``, so R43's last step, ``make eco-measure``, made the patched copy, the ECO's synthesis and the ECO's final stage again. The netlist came out the same to the byte, but the GDS, with new time stamps, was one that no recording run had judged. R47's hand-off read the ECO database as rebuilt, whose netlist is the signed-off one. The ECO partition's release run judged the new GDS, but the top's ``levels`` check reads the partition's recording run, and without that verdict the top counted no partition power. R50 and R51 repeat ``make signoff`` and the release bars on a clean clone with nothing else run in it. The dependency itself stays open (README, Status): a ``make pictures`` followed by any target that needs the ECO database builds that database again.

R50 and R51: ``make signoff`` and the release bars again
--------------------------------------------------------

R50: clean clone of ee87372 with an empty ``build/``, ``make signoff``, 1 h 4 min, exit 0, with nothing else run in the clone. Its netlists (partition, ECO partition, top), its four sign-off verdicts and figures, flat timing, ``make budgets`` and ``make measure`` are R43's to the byte, and its ``--record`` left ``runs/signoff.csv`` unchanged. The ECO's patched sources were made once, at its start.

R51: in R50's clone, after R50, ``signoff run --release`` of the ECO partition and of the ECO top side by side, each with its own output folder (43 min). The ECO partition: SIGNOFF PASS, 30 passed (not applicable: antenna, rebuilt, levels, faults), record compared with R50's (20 of 20 items), mutants 30 of 30 and control 20 of 20 with the top bench alone. The ECO top: SIGNOFF PASS, 31 passed (not applicable: antenna, rebuilt, faults), ``levels`` passed, record compared with R50's (20 of 20 items). No release was made; Release 1.0 stays R19's database.
