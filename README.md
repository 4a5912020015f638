# ISPM

ISPM is the instruction side of one eight-core DSP cluster: 64 KiB of code in eight banks of two SRAM macros, one fetch port per core with a stream prefetcher (eight bundles ahead) and a 14-bundle loop buffer, the request and return crossbars between them, and a 128-bit AXI4-Stream fill port that loads code and configuration. It is built in ASAP7 at 850 MHz as one partition (`ispm_partition`: one bank, its arbiter and one core's prefetcher and loop buffer) placed eight times under a top (`ispm_top`: crossbars, fill decoder and distribution, reset pipeline). After sign-off the bank arbiter took one change as an ECO: a fill write is forced into its bank after 16 cycles of waiting.

![ispm_top, routed in R24, drawn by `make pictures`](doc/images/ispm_top.png)

![ispm_partition, routed in R24, drawn by `make pictures`](doc/images/ispm_partition.png)

The frozen database and the ECO database are signed off at both levels from a clean `make signoff` (R27, commit `269b9e8`, exit 0: SIGNOFF PASS for the partition, the ECO partition, the top and the ECO top, with the figures of R24), with flat timing, the budgets and every own check passing. The top is now laid out against the partition's budgets, and the partition's budgets are the tighter figures derived from the top. Release 1.0 is still the ECO database of R19 (below); the release runs were not repeated on R24. See Status for what stays open.

## Targets and results

Every figure comes from the run named beside it. Run records are in `runs/`. `R24` is both levels, the ECO on the partition's database and every sign-off run and own check, built by `make signoff` on a clean clone of commit `c2baa85` (RTL frozen at `7f79074`, the ECO in `eco/ispm_eco.patch`). Two steps of it ran again in the same clone: the frozen top's sign-off run, which the kernel killed for lack of memory while another clean run's were running beside it, and the ECO database's measurements, after the make rule fix of `269b9e8` (`runs/r21-budget-view.rst`). R27, one uninterrupted `make signoff` on a clean clone of `269b9e8` (2 h 40 min, exit 0), gave SIGNOFF PASS at all four configurations and every own check, with the same figures as R24 field for field in the sign-off reports and the same `runs/signoff.csv`. R22, a clean run of `6c81d3b` with the same design files, gave the same layouts and sign-off figures. R18 and R19 are the previous clean runs, before the budget view.

| target | specification | frozen (R24, R27) | ECO (R24, R27) |
|---|---|---|---|
| bundles per cycle, eight cores on distinct banks | 8.0 | 8.0 | 8.0 |
| bundles per cycle from loop buffers, lowest core | 1.0 | 1.0 | 1.0 |
| redirect to first bundle through a bank | at most 9 cycles | 8 | 8 |
| redirect to first bundle from a loop buffer | at most 3 cycles | 2 | 2 |
| worst fill wait, all eight cores streaming (`fill_starve`) | at most 16 cycles after the ECO | 203 on the frozen RTL (R18; the run fails: starvation) | 16 |
| gap between bundles under bank conflicts | 49 cycles frozen, 97 after the ECO (specification's bounds) | 43 | 43 |
| partition setup slack, SS, both modes | at least 0 | +97.4 ps | +98.8 ps |
| partition hold slack, FF / SS | at least 0 | +7.0 / +17.7 ps | +7.1 / +19.8 ps |
| top setup / hold slack (partition by its timing view) | at least 0 | +105.2 ps / +5.8 ps (SS: +23.1 ps) | +105.2 ps / +5.8 ps |
| flat setup (SS) / hold (FF) across both levels, eight contexts, both modes | at least 0 | +98.4 ps / +6.3 ps | +98.0 ps / +6.3 ps |
| top's share of each crossing within the partition's budgets (`make budgets`) | every class, SS and FF | 10 of 10 classes | 10 of 10 classes |
| top hold buffers (after the tree / at global route) | what sign-off needs | 1,081 (981 / 100); R18 1,325, R13 3,151 | unchanged |
| partition hold buffers (after the tree / at global route) | | 3,652 (2,186 / 1,466); R18 3,686 | not counted |
| static IR drop, partition | at most 1% | 0.31% | 0.31% |
| static IR drop, top | at most 2% | 1.03% | 1.03% |
| power, top with eight partitions (typical SRAM view, an estimate) | | 113.8 mW | 113.9 mW |
| partition cells (synthesized, scan flops, no tap or fill) | about 8,400 | 8,411 | 8,443 (patched RTL) |
| top cells without partitions | about 10,400 | 10,406 | 10,406 |
| placed cells, partition / top | | 13,596 / 18,193 | 13,658 / 18,193 |
| die area | 9,248 to 9,250 um2 (partition), 109,390 to 109,395 um2 (top) | 9,249.1 / 109,392.2 um2 | the same |
| scan chains, shift through every flop | 2 per partition, 16 at the top | pass, 2,074 flops a partition chain | pass, 2,084 flops in chain 0 |
| no unknown control output after reset | none | pass (774 checks) | pass (774 checks) |
| mutants caught, top bench | | 29 of 30 (one proved equivalent), control 20 of 20 | the same |
| mutants caught, partition, release bars (top bench alone) | | 30 of 30, 20 of 20 (R19) | 30 of 30, 20 of 20 (R19) |
| sign-off verdict, partition | SIGNOFF PASS | SIGNOFF PASS (28 passed) | SIGNOFF PASS (29 passed, `[frozen]` and the fill-wait goal included) |
| sign-off verdict, top | SIGNOFF PASS | SIGNOFF PASS (29 passed) | SIGNOFF PASS (30 passed, `[frozen]`, levels and the fill-wait goal included) |
| CI on a clean clone with an empty HOME | passes, about 20 minutes | 13 of 13 steps, 28 min 12 s (R26, commit `269b9e8`, beside R24 and R27); 22 min 22 s at `6c81d3b` (R23) | |

The partition is far below the requirements' estimate even at the deepest loop buffer allowed (`LB_DEPTH` 14), and nothing was added to reach a size. The frozen outline is 101.952 x 90.720 um, and the die 441.828 x 247.590 um (about 1.8:1).

## Release 1.0

Release 1.0 is the ECO database of R19: the frozen RTL of `7f79074` with `eco/ispm_eco.patch`, the partition after the scripted ECO in all eight places, and the top's signed-off database with the ECO partition's GDS merged in. It is built from commit `399bd43` (with the make targets of `433b18b`; later commits up to `97e98ef` change records, documents and one ECO make rule), and `make handoff` at those commits writes it: the block's GDS, LEF and Liberty at SS, TT and FF; the partition's LEF and Liberty; the netlists, SPEF per corner and SDC per mode of both levels; the partition's budgets against the top's shares; the block's Liberty against its sign-off; and the ECO's record (`runs/r17-eco.rst`). From `512d522` on, the top is laid out against the partition's budget view under tighter partition budgets, so `make handoff` on the current commit writes R24's databases, which have passed the recording sign-off runs but not the release runs; no release was made from them.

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

Both databases, frozen and ECO, are signed off at both levels by R24 and again by R27, one uninterrupted `make signoff` of `269b9e8` (SIGNOFF PASS: partition 28 passed, ECO partition 29, top 29, ECO top 30), and flat timing in both modes at SS and FF, `make budgets`, scan shift, the reset check, the floorplan check and `make measure` (0 misses) passed on both. `signoff/pending` is empty.

Changes since R18 (`runs/r21-budget-view.rst`):

- The top is laid out against the partition's budget view: the partition's timing view with each port's arcs moved by the partition's own slack there, so that the top meets the port budgets and not whatever the partition leaves. The partition's budgets are the tighter figures derived from R15's top (fetch outputs 450 ps, was 650; `rsp_out` 775, `req_out` 675, `req_in` 700, `rsp_in` 325, `fill_in` 525, credit 400, configuration 500, reset 275), and the partition has 63 to 238 ps more setup slack at those ports. The top's shares keep to them at SS and FF.
- The top's hold buffers fell from 1,325 to 1,081 (R13: 3,151), and its setup slack rose from +79.4 to +105.2 ps. The request stations' extra hold uncertainty is gone.
- The ECO's netlist patch matches database nets by their sources as well as by simulation, which the new partition needed (`ad3726e`).
- `make hold-groups` counts each level's hold buffers by the endpoints that they delay.

Open, with their reasons:

- Of the top's 1,081 hold buffers, 426 (request stations 369, return crossbar 44, fill distribution 13) keep the partition outputs' `-min` budget of 0, which the top meets alone; sign-off, with the partition's real view, reads 80 ps or more of hold slack at those registers and does not need them. Moving that margin into the partition (R25) cost more buffers in all, since the partition's flow reads its outputs' hold about 27 ps worse than sign-off and pads each of the eight copies. The fill port's 596 leave 29 to 60 ps of hold slack in the top's sign-off and 18.6 ps in flat timing; a smaller layout margin there (R28) removed 146 of them, but the layout moved and the top's total rose to 1,125, with flat hold at +2.6 ps. 3 on `scan_en` are not needed by sign-off.
- The partition's 3,652 hold buffers are mostly on scan hops (2,356), between registers behind different clock gates, which the tree leaves up to about 25 ps apart; sign-off's worst partition hold path is such a hop. They were not read path by path.
- Hold margin at FF is thin: +7.0 ps in the partition, +5.8 ps at the top, +6.3 ps flat.
- The top has 402 more placed cells than R18 (39 um2 of cell area), from setup repair against the budget view's later arcs.
- The top's one mutant survivor is the reset value of a prefetcher pointer that a redirect loads before any port can show it.
- SRAM timing and power rest on the typical-only SRAM view and are estimates. The block's GDS holds the SRAMs as empty cells.
- The sign-off DRC runs on the windows that the command draws (225 of the top's 1,125, 36 of the partition's 110); whether they covered the ECO room was not established.
- The release runs were not repeated on R24 or R27. The integration notes (`doc/integration.rst`) give figures of R13's hand-off build and were not refreshed.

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
