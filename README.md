# ISPM

ISPM is the instruction side of one eight-core DSP cluster: 64 KiB of code in eight banks of two SRAM macros, one fetch port per core with a stream prefetcher (eight bundles ahead) and a 14-bundle loop buffer, the request and return crossbars between them, and a 128-bit AXI4-Stream fill port that loads code and configuration. It is built in ASAP7 at 850 MHz as one partition (`ispm_partition`: one bank, its arbiter and one core's prefetcher and loop buffer) placed eight times under a top (`ispm_top`: crossbars, fill decoder and distribution, reset pipeline). After sign-off the bank arbiter took one change as an ECO: a fill write is forced into its bank after 16 cycles of waiting.

![ispm_top, routed in R43, drawn by `make pictures`](doc/images/ispm_top.png)

![ispm_partition, routed in R43, drawn by `make pictures`](doc/images/ispm_partition.png)

The frozen database and the ECO database are signed off at both levels from a clean `make signoff` (R43, commit `74f8983`, exit 0: SIGNOFF PASS for the partition, the ECO partition, the top and the ECO top), with flat timing, the budgets and every own check passing. The SRAM's setup and hold checks now carry the specification's 10% derate (55 ps where the library gives 50), and both levels were laid out again under it. Release 1.0 is still the ECO database of R19 (below). See Status for what stays open.

## Targets and results

Every figure comes from the run named beside it. Run records are in `runs/`. `R43` is both levels, the ECO on the partition's database and every sign-off run and own check, built by one uninterrupted `make signoff` on a clean clone of commit `74f8983` (RTL frozen at `7f79074`, the ECO in `eco/ispm_eco.patch`; 1 h 11 min, exit 0; `runs/r41-sram-check-derate.rst`). Hold buffers by group and what sign-off needs of them come from `make hold-groups` and `make hold-need` on R43's databases (R46, at commit `0fe0c19`). R37 (commit `81fd9e3`, `runs/r34-budget-reference.rst`) is the previous clean run, without the SRAM's check derate.

| target | specification | frozen (R43) | ECO (R43) |
|---|---|---|---|
| bundles per cycle, eight cores on distinct banks | 8.0 | 8.0 | 8.0 |
| bundles per cycle from loop buffers, lowest core | 1.0 | 1.0 | 1.0 |
| redirect to first bundle through a bank | at most 9 cycles | 8 | 8 |
| redirect to first bundle from a loop buffer | at most 3 cycles | 2 | 2 |
| worst fill wait, all eight cores streaming (`fill_starve`) | at most 16 cycles after the ECO | 203 on the frozen RTL (R18; the run fails: starvation) | 16 |
| gap between bundles under bank conflicts | 49 cycles frozen, 97 after the ECO (specification's bounds) | 43 | 43 |
| partition setup slack, SS, both modes | at least 0 | +61.5 ps (R37: +94.8) | +59.8 ps |
| partition hold slack, FF / SS (the SRAM's checks derated 10% since R41) | at least 0 | +3.6 / +10.3 ps, at the SRAM's `ce_in` at FF (R37: +5.0 / +12.4 against the library's 50 ps) | +4.0 / +9.0 ps |
| top setup / hold slack (partition by its timing view) | at least 0 | +108.3 ps / +1.0 ps (SS: +8.4 ps) | +108.3 ps / +1.0 ps |
| flat setup (SS) / hold (FF) across both levels, eight contexts, both modes | at least 0 | +86.0 ps / +0.1 ps (partitions +5.1) | +69.1 ps / +0.1 ps (partitions +5.6) |
| top's share of each crossing within the partition's budgets (`make budgets`) | every class, SS and FF | 10 of 10 classes | 10 of 10 classes |
| top hold buffers (after the tree / at global route) | what sign-off needs | 648 (648 / 0); sign-off needs about 266, flat timing about 364, and 530 with the layout's 10 ps in hand (`make hold-need`); R37 603, R13 3,151 | unchanged |
| partition hold buffers (after the tree / at global route) | | 3,801 (2,182 / 1,619), 238 of them at the SRAM inputs (R37: 182); sign-off needs about 1,102, with 10 ps in hand about 3,365; R37 3,721 | not counted |
| static IR drop, partition | at most 1% | 0.29% | 0.29% |
| static IR drop, top | at most 2% | 1.03% | 1.03% |
| power, top with eight partitions (typical SRAM view, an estimate) | | 113.5 mW | 113.7 mW |
| partition cells (synthesized, scan flops, no tap or fill) | about 8,400 | 8,411 | 8,443 (patched RTL) |
| top cells without partitions | about 10,400 | 10,383 | 10,383 |
| placed cells, partition / top | | 13,723 / 17,691 | 13,784 / 17,691 |
| die area | 9,248 to 9,250 um2 (partition), 109,390 to 109,395 um2 (top) | 9,249.1 / 109,392.2 um2 | the same |
| scan chains, shift through every flop | 2 per partition, 16 at the top | pass, 2,074 flops a partition chain | pass, 2,084 flops in chain 0 |
| no unknown control output after reset | none | pass (774 checks) | pass (774 checks) |
| mutants caught, top bench | | 29 of 30 (one proved equivalent), control 20 of 20 | the same |
| mutants caught, partition, release bars (top bench alone) | | 30 of 30, 20 of 20 (R19) | 30 of 30, 20 of 20 (R48 and R51, on R43's and R50's ECO partition) |
| sign-off verdict, partition | SIGNOFF PASS | SIGNOFF PASS (28 passed) | SIGNOFF PASS (29 passed, `[frozen]` and the fill-wait goal included) |
| sign-off verdict, top | SIGNOFF PASS | SIGNOFF PASS (29 passed) | SIGNOFF PASS (30 passed, `[frozen]`, levels and the fill-wait goal included) |
| CI on a clean clone with an empty HOME | passes, about 20 minutes | 13 of 13 steps, 12 min 13 s (R44, commit `74f8983`, beside R43); 12 min 24 s at `fff1879` (R42) | |

The partition is far below the requirements' estimate even at the deepest loop buffer allowed (`LB_DEPTH` 14), and nothing was added to reach a size. The frozen outline is 101.952 x 90.720 um, and the die 441.828 x 247.590 um (about 1.8:1).

## Release 1.0

Release 1.0 is the ECO database of R19: the frozen RTL of `7f79074` with `eco/ispm_eco.patch`, the partition after the scripted ECO in all eight places, and the top's signed-off database with the ECO partition's GDS merged in. It is built from commit `399bd43` (with the make targets of `433b18b`; later commits up to `97e98ef` change records, documents and one ECO make rule), and `make handoff` at those commits writes it: the block's GDS, LEF and Liberty at SS, TT and FF; the partition's LEF and Liberty; the netlists, SPEF per corner and SDC per mode of both levels; the partition's budgets against the top's shares; the block's Liberty against its sign-off; and the ECO's record (`runs/r17-eco.rst`). From `512d522` on, the top is laid out against the partition's budget view under tighter partition budgets, and from `277dca7` on the SRAM's checks are derated, so `make handoff` on the current commit writes R43's databases, which have passed the recording sign-off runs but were not released.

| check on the ECO database | result | run |
|---|---|---|
| partition sign-off, recording run | SIGNOFF PASS, 29 passed | R19 |
| partition sign-off with the release bars | SIGNOFF PASS, 30 passed (record compared) | R19 |
| top sign-off, recording run | SIGNOFF PASS, 30 passed | R19 |
| top sign-off with the release bars | SIGNOFF PASS, 31 passed (record compared) | R19 |
| flat timing, both modes, SS and FF, eight contexts | pass, +91.5 / +6.3 ps | R19 |
| worst fill wait, all eight cores streaming | 16 cycles (203 on the frozen RTL, where the run fails) | R19 bench |
| own checks: budgets, scan shift, reset check, measurements, floorplan | pass | R19 |

## Status

Both databases, frozen and ECO, are signed off at both levels by R43, one uninterrupted `make signoff` of `74f8983` (SIGNOFF PASS: partition 28 passed, ECO partition 29, top 29, ECO top 30), and flat timing in both modes at SS and FF, `make budgets`, scan shift, the reset check, the floorplan check and `make measure` (0 misses) passed on both. `signoff/pending` is empty.

Changes since R37 (`runs/r41-sram-check-derate.rst`):

- The SRAM's setup and hold checks carry the specification's 10% derate, each in the pessimistic direction (`set_timing_derate -cell_check`, early and late 1.10, in the partition's constraints): the library's 50 ps are timed as 55 ps. Before, only its delays were derated, and the timer applies a delay derate to no check. Flat timing, `make budgets`, `make measure` and `make hold-need` take the same four lines from the partition's constraints and stop where they are missing.
- Both levels were laid out again under it, with no other change to RTL, constraints or flow. The partition's hold buffers at the SRAM inputs rose from 182 to 238, and the partition's worst hold path is now at the SRAM's `ce_in`, +3.6 ps at FF against 55 ps of library hold (the same path read +5.7 ps against 50 ps before the change).
- Result against R37: partition hold buffers 3,721 to 3,801, top 603 to 648, placed cells 13,675 / 17,541 to 13,723 / 17,691. Setup at SS: partition +94.8 to +61.5 ps, top +117.3 to +108.3 ps, flat +108.9 to +86.0 ps. Hold at FF: partition +5.0 to +3.6 ps, top +4.6 to +1.0 ps, flat +5.2 to +0.1 ps.

Open, with their reasons:

- The hold margins at FF are thinner than R37's. The top's worst hold path is a scan hop inside the return crossbar (`rsp_in_data[142]` to `rsp_in_data[138]`), +1.0 ps in sign-off and +0.1 ps in flat timing, with no hold buffer: the top's repair after the tree holds such hops with 10 ps in hand on the placement's wire estimate, and the final wires put the capture branch's clock 43.9 ps after the launch branch's, less 29.3 ps of common path. They meet the limits; nothing was tuned for them in this round, which lays the block out once.
- The top's worst setup path (+108.3 ps, `fill_tdata[1]` to `u_fill_decoder.fill_tready`) carries one hold buffer (45.3 ps at SS) that holds a shorter path into the same register; which path was not traced. In R37 the worst path, from `fill_tvalid`, carried two (98 ps).
- The partition's 3,801 hold buffers are mostly on scan hops (2,041), between registers behind different clock gates; 194 of them are needed with no slack in hand and 2,012 with the 10 ps that the partition keeps for flat timing. Its router also pads outputs that meet hold narrowly: of its 406 output buffers, 92 are needed with 10 ps in hand.
- The layout's estimate on the global routes reads the clock tree 20 to 30% slow; the top's repair there leaves misses under 30 ps to sign-off instead of mending them. A better cure would bring that estimate to the extraction's for the clock nets; not tried.
- The top's one mutant survivor is the reset value of a prefetcher pointer that a redirect loads before any port can show it.
- SRAM timing and power rest on the typical-only SRAM view and are estimates; its 10% derate on delays and checks stands in for SS and FF. The block's GDS holds the SRAMs as empty cells.
- The sign-off DRC runs on the windows that the command draws (225 of the top's 1,125, 36 of the partition's 110); whether they covered the ECO room was not established.
- Release 1.0 stays R19's database, and no release was made from R43. The release bars on R43's ECO database (R48): the ECO partition SIGNOFF PASS, 30 passed, record compared with R43's (20 of 20 items; mutants 30 of 30 and control 20 of 20 with the top bench alone); the ECO top SIGNOFF FAIL (levels, record), because the ECO partition's GDS had been built again at the end of R43, after `make pictures` in the same clone, and no recording run had judged it (`runs/r41-sram-check-derate.rst`). R50, a clean `make signoff` of `ee87372` with nothing else run in its clone, gave R43's netlists and figures to the byte, and the release bars on its ECO database (R51) pass: the ECO partition SIGNOFF PASS, 30 passed, and the ECO top SIGNOFF PASS, 31 passed, both with their records compared (20 of 20 items each). The integration notes (`doc/integration.rst`) give the figures of R47, `make handoff` on R43's ECO database.
- The ECO's patched copy of the sources depends on every tracked file under `doc/`, the pictures included. After `make pictures`, any target that needs the ECO database (`make handoff`, the ECO's own checks, `make eco-measure`) builds the ECO partition again, with the same netlist but a new GDS, and the top's release bars then find no recording run of the partition on that GDS (R48). Run `make pictures` after the release bars, or run `make signoff` again before them. Not changed in this round.

## Using it

| command | what it does |
|---|---|
| `make test` | continuous integration, as `.ci/run` calls it, the ECO's function checks included (about 20 minutes) |
| `make sim`, `make sim-four-state` | every bench run of the frozen design, two-state and four-state |
| `make model` | the protocol models (needs the Debian package `rumur`; outside CI) |
| `make signoff` | both levels from a clean checkout to GDS, the ECO on the partition's database, the four recording sign-off runs and the own checks on the frozen and the ECO database |
| `make release` | the release bars on the ECO database, after `make signoff` |
| `make hold-groups` | each level's hold buffers by the endpoints that they delay, after `make signoff` |
| `make hold-need` | an estimate of how many of each level's hold buffers the sign-off hold checks need, at FF in both modes, with 0 and 10 ps in hand, and of the top's in flat timing, after `make signoff` |
| `make eco-partition` | the ECO alone: the patched copy of the sources in `build/eco_src`, its synthesis and the scripted stage on the routed partition |
| `make handoff` | the hand-off under `build/handoff`, from the ECO database: block GDS, LEF and Liberty at SS, TT and FF; partition LEF and Liberty; netlists, SPEF per corner and SDC per mode of both levels; the partition budgets against the top's shares; the block's Liberty against its sign-off; the ECO's record |

The project needs the sign-off command `signoff`, OpenROAD-flow-scripts with the ASAP7 platform, Verilator, Yosys, OpenROAD and KLayout, and the design tools listed in `tools/README.rst`, which also says which tool runs each step. `build/` holds every result and is never committed.

## Documents

| document | contents |
|---|---|
| `doc/specification.rst` | the plan: units, pipeline, memories, arbitration and its bound, fill and fence, reset, clocking, scan, floorplan, power, budgets, and the ECO |
| `doc/interface.rst` | what is seen at every port, cycle by cycle, and the outcome where requests meet, with the ECO's forced fill grant |
| `doc/design_review.rst` | the review findings, the ECO's included, and the test or run that covers each |
| `doc/integration.rst` | notes for the cluster integrator |
| `runs/README.rst` | the table of runs and their records |
