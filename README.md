# ISPM

ISPM is the instruction side of one eight-core DSP cluster: 64 KiB of code in eight banks of two SRAM macros, one fetch port per core with a stream prefetcher (eight bundles ahead) and a 14-bundle loop buffer, the request and return crossbars between them, and a 128-bit AXI4-Stream fill port that loads code and configuration. It is built in ASAP7 at 850 MHz as one partition (`ispm_partition`: one bank, its arbiter and one core's prefetcher and loop buffer) placed eight times under a top (`ispm_top`: crossbars, fill decoder and distribution, reset pipeline). After sign-off the bank arbiter took one change as an ECO: a fill write is forced into its bank after 16 cycles of waiting.

![ispm_top, routed in R30, drawn by `make pictures`](doc/images/ispm_top.png)

![ispm_partition, routed in R30, drawn by `make pictures`](doc/images/ispm_partition.png)

The frozen database and the ECO database are signed off at both levels from a clean `make signoff` (R30, commit `82482d7`, exit 0: SIGNOFF PASS for the partition, the ECO partition, the top and the ECO top), with flat timing, the budgets and every own check passing. The top is laid out against the partition's budgets; since R30 the partition promises the top 35 ps of hold at its crossbar and credit outputs, and its layout reads its outputs' hold as sign-off does. Release 1.0 is still the ECO database of R19 (below). See Status for what stays open.

## Targets and results

Every figure comes from the run named beside it. Run records are in `runs/`. `R30` is both levels, the ECO on the partition's database and every sign-off run and own check, built by one uninterrupted `make signoff` on a clean clone of commit `82482d7` (RTL frozen at `7f79074`, the ECO in `eco/ispm_eco.patch`; 2 h 36 min, exit 0; `runs/r29-output-hold.rst`). Hold buffers by group and what sign-off needs of them come from `make hold-groups` and `make hold-need` (commit `013eb39`) on R30's databases. R27 (commit `269b9e8`) is the previous clean run, with the partition outputs' `-min` of 0.

| target | specification | frozen (R30) | ECO (R30) |
|---|---|---|---|
| bundles per cycle, eight cores on distinct banks | 8.0 | 8.0 | 8.0 |
| bundles per cycle from loop buffers, lowest core | 1.0 | 1.0 | 1.0 |
| redirect to first bundle through a bank | at most 9 cycles | 8 | 8 |
| redirect to first bundle from a loop buffer | at most 3 cycles | 2 | 2 |
| worst fill wait, all eight cores streaming (`fill_starve`) | at most 16 cycles after the ECO | 203 on the frozen RTL (R18; the run fails: starvation) | 16 |
| gap between bundles under bank conflicts | 49 cycles frozen, 97 after the ECO (specification's bounds) | 43 | 43 |
| partition setup slack, SS, both modes | at least 0 | +95.7 ps | +75.2 ps (at the output `rsp_out_core[0]`, where the ECO's own session read its setup loss) |
| partition hold slack, FF / SS | at least 0 | +5.1 / +14.7 ps | +5.3 / +14.3 ps |
| top setup / hold slack (partition by its timing view) | at least 0 | +116.6 ps / +2.4 ps (SS: +20.4 ps) | +116.6 ps / +2.4 ps |
| flat setup (SS) / hold (FF) across both levels, eight contexts, both modes | at least 0 | +119.3 ps / +2.2 ps | +116.6 ps / +2.2 ps |
| top's share of each crossing within the partition's budgets (`make budgets`) | every class, SS and FF | 10 of 10 classes | 10 of 10 classes |
| top hold buffers (after the tree / at global route) | what sign-off needs | 891 (891 / 0); sign-off needs about 258, flat timing with 10 ps in hand about 552 (`make hold-need`); R27 1,081, R13 3,151 | unchanged |
| partition hold buffers (after the tree / at global route) | | 3,692 (2,188 / 1,504); sign-off needs about 1,169, with 10 ps in hand about 3,340; R27 3,652 | not counted |
| static IR drop, partition | at most 1% | 0.31% | 0.31% |
| static IR drop, top | at most 2% | 1.03% | 1.03% |
| power, top with eight partitions (typical SRAM view, an estimate) | | 113.7 mW | 113.9 mW |
| partition cells (synthesized, scan flops, no tap or fill) | about 8,400 | 8,411 | 8,443 (patched RTL) |
| top cells without partitions | about 10,400 | 10,385 | 10,385 |
| placed cells, partition / top | | 13,644 / 17,825 | 13,706 / 17,825 |
| die area | 9,248 to 9,250 um2 (partition), 109,390 to 109,395 um2 (top) | 9,249.1 / 109,392.2 um2 | the same |
| scan chains, shift through every flop | 2 per partition, 16 at the top | pass, 2,074 flops a partition chain | pass, 2,084 flops in chain 0 |
| no unknown control output after reset | none | pass (774 checks) | pass (774 checks) |
| mutants caught, top bench | | 29 of 30 (one proved equivalent), control 20 of 20 | the same |
| mutants caught, partition, release bars (top bench alone) | | 30 of 30, 20 of 20 (R19) | 30 of 30, 20 of 20 (R32, on R30's ECO partition) |
| sign-off verdict, partition | SIGNOFF PASS | SIGNOFF PASS (28 passed) | SIGNOFF PASS (29 passed, `[frozen]` and the fill-wait goal included) |
| sign-off verdict, top | SIGNOFF PASS | SIGNOFF PASS (29 passed) | SIGNOFF PASS (30 passed, `[frozen]`, levels and the fill-wait goal included) |
| CI on a clean clone with an empty HOME | passes, about 20 minutes | 13 of 13 steps, 23 min 40 s (R31, commit `82482d7`, beside R30); 28 min 12 s at `269b9e8` (R26) | |

The partition is far below the requirements' estimate even at the deepest loop buffer allowed (`LB_DEPTH` 14), and nothing was added to reach a size. The frozen outline is 101.952 x 90.720 um, and the die 441.828 x 247.590 um (about 1.8:1).

## Release 1.0

Release 1.0 is the ECO database of R19: the frozen RTL of `7f79074` with `eco/ispm_eco.patch`, the partition after the scripted ECO in all eight places, and the top's signed-off database with the ECO partition's GDS merged in. It is built from commit `399bd43` (with the make targets of `433b18b`; later commits up to `97e98ef` change records, documents and one ECO make rule), and `make handoff` at those commits writes it: the block's GDS, LEF and Liberty at SS, TT and FF; the partition's LEF and Liberty; the netlists, SPEF per corner and SDC per mode of both levels; the partition's budgets against the top's shares; the block's Liberty against its sign-off; and the ECO's record (`runs/r17-eco.rst`). From `512d522` on, the top is laid out against the partition's budget view under tighter partition budgets, so `make handoff` on the current commit writes R30's databases, which have passed the recording sign-off runs and the release bars (R32) but were not released.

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

Both databases, frozen and ECO, are signed off at both levels by R30, one uninterrupted `make signoff` of `82482d7` (SIGNOFF PASS: partition 28 passed, ECO partition 29, top 29, ECO top 30), and flat timing in both modes at SS and FF, `make budgets`, scan shift, the reset check, the floorplan check and `make measure` (0 misses) passed on both. `signoff/pending` is empty.

Changes since R27 (`runs/r29-output-hold.rst`):

- The partition's layout constraints count its outputs' hold from the early share of the mean clock arrival, as sign-off reads it. Counted from the budgets' reference register, the layout's timer had read 300 of the 310 outputs 16.1 ps worse than sign-off, because it takes that register's late arrival less the common path's pessimism where sign-off takes the early one; now it reads them at most 4.8 ps worse.
- The crossbar and credit outputs (`rsp_out_*`, `req_out_*`, `fill_credit_return`) promise the top a `-min` of -35 ps (was 0): the partition holds them 35 ps longer than a `-min` of 0 asks, which sign-off reads with 18.8 ps to spare at FF. The top takes the promise as credit: its hold buffers fell from 1,081 to 891 (the return crossbar's 44 all went, the request stations' from 369 to 213), its placed cells from 18,193 to 17,825 and its setup slack rose from +105.2 to +116.6 ps. The partition's hold buffers rose from 3,652 to 3,692 (its router now pads its outputs where they meet the margin narrowly, in place of other padding), +130 across the block.
- The partition's timing views were checked against the sign-off command's corrected notes: each corner's view is written in a session of its own, from constraints without the driving cell, and the fast view carries fast delays (193 ps of early clock-to-output at `rsp_out_valid` against 374 ps in the slow view).
- `make hold-need` estimates how many of each level's hold buffers the sign-off hold checks need.

Open, with their reasons:

- The top's hold buffers have not fallen to what sign-off needs: 891, where sign-off needs about 258 and flat timing with 10 ps in hand about 552 (`make hold-need`, an estimate from each buffer's worst path). The request stations' 213 are needed by no sign-off check: they keep the -35 ps promise as the budget view states it, which lies earlier than the promise as `make budgets` counts it (56 ps of room at every `req_out` pin), and the repair after the tree pads ends that meet its margin narrowly. Laid out against the partition's real early clock-to-output (trial E9), the top needed 25 there and 781 in all, but failed `make budgets` at the fetch inputs (-32.3 ps at SS against -25). The fill port's 540 keep the 25 ps that flat timing needs at the fill inputs; flat timing with 10 ps in hand needs about 434 of them.
- Hold margin at FF is thinner than in R27: +5.1 ps in the partition, +2.4 ps at the top (a scan hop in the return crossbar), +2.2 ps flat.
- The partition's 3,692 hold buffers are mostly on scan hops (2,133), between registers behind different clock gates; 308 of them are needed with no slack in hand and 2,127 with the 10 ps that the partition keeps for flat timing. Its repair after the tree stops at about 2,188 buffers in every run, and the global-route repair inserts the rest.
- The top's one mutant survivor is the reset value of a prefetcher pointer that a redirect loads before any port can show it.
- SRAM timing and power rest on the typical-only SRAM view and are estimates. The block's GDS holds the SRAMs as empty cells.
- The sign-off DRC runs on the windows that the command draws (225 of the top's 1,125, 36 of the partition's 110); whether they covered the ECO room was not established.
- The release bars ran again on R30's ECO database (R32, `signoff run --release`): the ECO partition SIGNOFF PASS, 30 passed, and the ECO top SIGNOFF PASS, 31 passed, both with their records compared with R30's (mutants 30 of 30 and 20 of 20 with the top bench alone). No release was made from R30: Release 1.0 stays R19's database. The integration notes (`doc/integration.rst`) now give the figures of R33, `make handoff` on R30's ECO database.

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
