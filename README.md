# ISPM

ISPM is the instruction side of one eight-core DSP cluster: 64 KiB of code in eight banks of two SRAM macros, one fetch port per core with a stream prefetcher (eight bundles ahead) and a 14-bundle loop buffer, the request and return crossbars between them, and a 128-bit AXI4-Stream fill port that loads code and configuration. It is built in ASAP7 at 850 MHz as one partition (`ispm_partition`: one bank, its arbiter and one core's prefetcher and loop buffer) placed eight times under a top (`ispm_top`: crossbars, fill decoder and distribution, reset pipeline). After sign-off the bank arbiter took one change as an ECO: a fill write is forced into its bank after 16 cycles of waiting.

![ispm_top, routed in R37, drawn by `make pictures`](doc/images/ispm_top.png)

![ispm_partition, routed in R37, drawn by `make pictures`](doc/images/ispm_partition.png)

The frozen database and the ECO database are signed off at both levels from a clean `make signoff` (R37, commit `81fd9e3`, exit 0: SIGNOFF PASS for the partition, the ECO partition, the top and the ECO top), with flat timing, the budgets and every own check passing. The top is laid out against the partition's budgets, which `make budgets` counts where sign-off reads them; the top's hold buffers fell from 891 to 603, of which flat timing needs about 539 with the 10 ps that the layout keeps in hand. Release 1.0 is still the ECO database of R19 (below). See Status for what stays open.

## Targets and results

Every figure comes from the run named beside it. Run records are in `runs/`. `R37` is both levels, the ECO on the partition's database and every sign-off run and own check, built by one uninterrupted `make signoff` on a clean clone of commit `81fd9e3` (RTL frozen at `7f79074`, the ECO in `eco/ispm_eco.patch`; 2 h 34 min, exit 0; `runs/r34-budget-reference.rst`). Hold buffers by group and what sign-off needs of them come from `make hold-groups` and `make hold-need` on R37's databases. R30 (commit `82482d7`, `runs/r29-output-hold.rst`) is the previous clean run.

| target | specification | frozen (R37) | ECO (R37) |
|---|---|---|---|
| bundles per cycle, eight cores on distinct banks | 8.0 | 8.0 | 8.0 |
| bundles per cycle from loop buffers, lowest core | 1.0 | 1.0 | 1.0 |
| redirect to first bundle through a bank | at most 9 cycles | 8 | 8 |
| redirect to first bundle from a loop buffer | at most 3 cycles | 2 | 2 |
| worst fill wait, all eight cores streaming (`fill_starve`) | at most 16 cycles after the ECO | 203 on the frozen RTL (R18; the run fails: starvation) | 16 |
| gap between bundles under bank conflicts | 49 cycles frozen, 97 after the ECO (specification's bounds) | 43 | 43 |
| partition setup slack, SS, both modes | at least 0 | +94.8 ps | +75.8 ps (at the output `rsp_out_core[0]`, where the ECO's own session read its setup loss) |
| partition hold slack, FF / SS | at least 0 | +5.0 / +12.4 ps | +5.7 / +14.7 ps |
| top setup / hold slack (partition by its timing view) | at least 0 | +117.3 ps / +4.6 ps (SS: +13.5 ps) | +117.3 ps / +4.6 ps |
| flat setup (SS) / hold (FF) across both levels, eight contexts, both modes | at least 0 | +108.9 ps / +5.2 ps | +108.9 ps / +5.2 ps |
| top's share of each crossing within the partition's budgets (`make budgets`) | every class, SS and FF | 10 of 10 classes | 10 of 10 classes |
| top hold buffers (after the tree / at global route) | what sign-off needs | 603 (603 / 0); sign-off needs about 295, flat timing about 404, and 539 with the layout's 10 ps in hand (`make hold-need`); R30 891, R13 3,151 | unchanged |
| partition hold buffers (after the tree / at global route) | | 3,721 (2,188 / 1,533); sign-off needs about 1,161, with 10 ps in hand about 3,383; R30 3,692 | not counted |
| static IR drop, partition | at most 1% | 0.31% | 0.31% |
| static IR drop, top | at most 2% | 1.03% | 1.03% |
| power, top with eight partitions (typical SRAM view, an estimate) | | 113.6 mW | 113.8 mW |
| partition cells (synthesized, scan flops, no tap or fill) | about 8,400 | 8,411 | 8,443 (patched RTL) |
| top cells without partitions | about 10,400 | 10,388 | 10,388 |
| placed cells, partition / top | | 13,675 / 17,541 | 13,737 / 17,541 |
| die area | 9,248 to 9,250 um2 (partition), 109,390 to 109,395 um2 (top) | 9,249.1 / 109,392.2 um2 | the same |
| scan chains, shift through every flop | 2 per partition, 16 at the top | pass, 2,074 flops a partition chain | pass, 2,084 flops in chain 0 |
| no unknown control output after reset | none | pass (774 checks) | pass (774 checks) |
| mutants caught, top bench | | 29 of 30 (one proved equivalent), control 20 of 20 | the same |
| mutants caught, partition, release bars (top bench alone) | | 30 of 30, 20 of 20 (R19) | 30 of 30, 20 of 20 (R39, on R37's ECO partition) |
| sign-off verdict, partition | SIGNOFF PASS | SIGNOFF PASS (28 passed) | SIGNOFF PASS (29 passed, `[frozen]` and the fill-wait goal included) |
| sign-off verdict, top | SIGNOFF PASS | SIGNOFF PASS (29 passed) | SIGNOFF PASS (30 passed, `[frozen]`, levels and the fill-wait goal included) |
| CI on a clean clone with an empty HOME | passes, about 20 minutes | 13 of 13 steps, 20 min 44 s (R38, commit `81fd9e3`, beside R37); 22 min 33 s at `2e2ad3b` (R36) | |

The partition is far below the requirements' estimate even at the deepest loop buffer allowed (`LB_DEPTH` 14), and nothing was added to reach a size. The frozen outline is 101.952 x 90.720 um, and the die 441.828 x 247.590 um (about 1.8:1).

## Release 1.0

Release 1.0 is the ECO database of R19: the frozen RTL of `7f79074` with `eco/ispm_eco.patch`, the partition after the scripted ECO in all eight places, and the top's signed-off database with the ECO partition's GDS merged in. It is built from commit `399bd43` (with the make targets of `433b18b`; later commits up to `97e98ef` change records, documents and one ECO make rule), and `make handoff` at those commits writes it: the block's GDS, LEF and Liberty at SS, TT and FF; the partition's LEF and Liberty; the netlists, SPEF per corner and SDC per mode of both levels; the partition's budgets against the top's shares; the block's Liberty against its sign-off; and the ECO's record (`runs/r17-eco.rst`). From `512d522` on, the top is laid out against the partition's budget view under tighter partition budgets, so `make handoff` on the current commit writes R37's databases, which have passed the recording sign-off runs but were not released.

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

Both databases, frozen and ECO, are signed off at both levels by R37, one uninterrupted `make signoff` of `81fd9e3` (SIGNOFF PASS: partition 28 passed, ECO partition 29, top 29, ECO top 30), and flat timing in both modes at SS and FF, `make budgets`, scan shift, the reset check, the floorplan check and `make measure` (0 misses) passed on both. `signoff/pending` is empty.

Changes since R30 (`runs/r34-budget-reference.rst`):

- `make budgets` counts each early share from the clock arrival from which sign-off reads a `-min` budget: the reference register's early arrival, 10.6 ps (FF) and 23.5 ps (SS) ahead of the mean from which it counted before. Counted so, the fetch outputs' early share on R30's top was -33.4 ps at SS, under their `-min` of -25 ps; the mean had hidden it.
- The fetch outputs promise the top a `-min` of -40 ps (was -25; set, not derived: the rule's -50 cost each partition about 150 more hold buffers in trial E11).
- The top's layout reads every partition output's real early clock-to-output (the crossbar and credit outputs too, no longer only the fetch outputs), and `make budgets` holds it to each output's promise. The request stations' 213 hold buffers went.
- The top's layout constraints count its own outputs' hold from the early share of the mean, as the partition's do since R30.
- The top's repair at global route mends only hold misses over 30 ps: the global routes read the clock tree's deeper branches 20 to 30% slower than the final wires, and the repair had added 133 buffers there that no sign-off check needs (trial E14).
- Result against R30: top hold buffers 891 to 603 (all after the tree; flat timing with 10 ps in hand needs about 539 of them), placed cells 17,825 to 17,541, cell area 2,383.5 to 2,292.7 um2; partition hold buffers 3,692 to 3,721; across the block 30,427 to 30,371. Hold at FF: top +2.4 to +4.6 ps, flat +2.2 to +5.2 ps, partition +5.1 to +5.0 ps.

Open, with their reasons:

- The top's worst setup path (+117.3 ps, `fill_tvalid` to `u_fill_decoder.fill_tready`) carries two hold buffers (98 ps at SS) that hold a shorter path into the same register; which path was not traced.
- The partition's 3,721 hold buffers are mostly on scan hops (2,132), between registers behind different clock gates; 268 of them are needed with no slack in hand and 2,124 with the 10 ps that the partition keeps for flat timing. Its router also pads outputs that meet hold narrowly: of its 394 output buffers, 140 are needed with 10 ps in hand.
- The layout's estimate on the global routes reads the clock tree 20 to 30% slow; the top's repair there now leaves misses under 30 ps to sign-off instead of mending them. A better cure would bring that estimate to the extraction's for the clock nets; not tried.
- The top's one mutant survivor is the reset value of a prefetcher pointer that a redirect loads before any port can show it.
- SRAM timing and power rest on the typical-only SRAM view and are estimates. The block's GDS holds the SRAMs as empty cells.
- The sign-off DRC runs on the windows that the command draws (225 of the top's 1,125, 36 of the partition's 110); whether they covered the ECO room was not established.
- Release 1.0 stays R19's database. The release bars ran on R37's ECO database (R39, `signoff run --release`): the ECO partition SIGNOFF PASS, 30 passed, and the ECO top SIGNOFF PASS, 31 passed, both with their records compared with R37's (20 of 20 items each; mutants 30 of 30 and control 20 of 20 with the top bench alone). No release was made from R37. The integration notes (`doc/integration.rst`) give the figures of R40, `make handoff` on R37's ECO database.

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
