# ISPM

ISPM is the instruction side of one eight-core DSP cluster: 64 KiB of code in eight banks of two SRAM macros, one fetch port per core with a stream prefetcher (eight bundles ahead) and a 14-bundle loop buffer, the request and return crossbars between them, and a 128-bit AXI4-Stream fill port that loads code and configuration. It is built in ASAP7 at 850 MHz as one partition (`ispm_partition`: one bank, its arbiter and one core's prefetcher and loop buffer) placed eight times under a top (`ispm_top`: crossbars, fill decoder and distribution, reset pipeline). After sign-off the bank arbiter took one change as an ECO: a fill write is forced into its bank after 16 cycles of waiting.

![ispm_top, routed in R18, drawn by `make pictures`](doc/images/ispm_top.png)

The frozen database is signed off at both levels (R18: SIGNOFF PASS for the partition and the top, every own check passed). The ECO database is signed off at both levels (R19: SIGNOFF PASS for the partition and the top, worst fill wait 16 cycles against 203 before) and passes flat timing and every own check. Both ECO levels then passed their release runs, and the ECO database is released as 1.0 (below). See Status for what stays open.

## Targets and results

Every figure comes from the run named beside it. Run records are in `runs/`. `R18` is the frozen database of both levels, built and signed off on a clean clone of commit `4b90895` (RTL frozen at `7f79074`). `R19` is the ECO on that database, built and signed off on a clean clone of commit `399bd43` with the make targets of `433b18b`, commits that change only the ECO's files, make targets and documents; it starts from R18's frozen databases. `make signoff` runs both in one go; R18 and R19 ran them as two steps, to start the ECO's sign-off while the frozen top's was still running.

| target | specification | frozen (R18) | ECO (R19) |
|---|---|---|---|
| bundles per cycle, eight cores on distinct banks | 8.0 | 8.0 | 8.0 |
| bundles per cycle from loop buffers, lowest core | 1.0 | 1.0 | 1.0 |
| redirect to first bundle through a bank | at most 9 cycles | 8 | 8 |
| redirect to first bundle from a loop buffer | at most 3 cycles | 2 | 2 |
| worst fill wait, all eight cores streaming (`fill_starve`) | at most 16 cycles after the ECO | 203 (the run fails: starvation) | 16 |
| gap between bundles under bank conflicts | 49 cycles frozen, 97 after the ECO (specification's bounds) | 43 | 43 |
| partition setup slack, SS, both modes | at least 0 | +107.4 ps | +107.2 ps |
| partition hold slack, FF | at least 0 | +6.1 ps | +6.1 ps |
| top setup / hold slack (partition by its timing view) | at least 0 | +79.4 ps / +10.6 ps | +79.4 ps / +10.6 ps |
| flat setup (SS) / hold (FF) across both levels, eight contexts, both modes | at least 0 | +91.0 ps / +8.0 ps | +91.5 ps / +6.3 ps |
| top's share of each crossing within the partition's budgets | every class, SS and FF | 10 of 10 classes | 10 of 10 classes |
| top hold buffers (after the tree / at global route) | what sign-off needs | 1,325 (1,056 / 269); R13 had 3,151 | unchanged |
| static IR drop, partition | at most 1% | 0.31% | 0.31% |
| static IR drop, top | at most 2% | 1.02% | 1.02% |
| power, top with eight partitions (typical SRAM view, an estimate) | | 113.1 mW | 113.3 mW |
| partition cells (synthesized, scan flops, no tap or fill) | about 8,400 | 8,398 | 8,437 (patched RTL); 8,458 in the database |
| top cells without partitions | about 10,400 | 10,401 | 10,401 |
| placed cells, partition / top | | 13,629 / 17,791 | 13,689 / 17,791 |
| die area | 9,248 to 9,250 um2 (partition), 109,390 to 109,395 um2 (top) | 9,249.1 / 109,392.2 um2 | the same |
| scan chains, shift through every flop | 2 per partition, 16 at the top | pass, 2,074 flops a partition chain | pass, 2,084 flops in chain 0 |
| no unknown control output after reset | none | pass (774 checks) | pass (774 checks) |
| mutants caught, partition (release bars, top bench alone) | | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 |
| sign-off verdict, partition | SIGNOFF PASS | SIGNOFF PASS (28 passed) | SIGNOFF PASS (29 passed, `[frozen]` and the fill-wait goal included); with the release bars SIGNOFF PASS (30 passed, the record compared) |
| sign-off verdict, top | SIGNOFF PASS | SIGNOFF PASS (29 passed) | SIGNOFF PASS (30 passed, `[frozen]`, levels and the fill-wait goal included) |
| CI on a clean clone with an empty HOME | passes, about 20 minutes | 12 of 12 steps, 25 min 38 s (R20, commit `433b18b`, beside the sign-off runs of R18 and R19) | |

The partition is far below the requirements' estimate even at the deepest loop buffer allowed (`LB_DEPTH` 14), and nothing was added to reach a size. The frozen outline is 101.952 x 90.720 um, and the die 441.828 x 247.590 um (about 1.8:1).

## Release 1.0

Release 1.0 is the ECO database of R19: the frozen RTL of `7f79074` with `eco/ispm_eco.patch`, the partition after the scripted ECO in all eight places, and the top's signed-off database with the ECO partition's GDS merged in. It is built from commit `399bd43` (with the make targets of `433b18b`; later commits change records, documents and one ECO make rule), and `make handoff` writes it: the block's GDS, LEF and Liberty at SS, TT and FF; the partition's LEF and Liberty; the netlists, SPEF per corner and SDC per mode of both levels; the partition's budgets against the top's shares; the block's Liberty against its sign-off; and the ECO's record (`runs/r17-eco.rst`).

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

The frozen database, both levels, is signed off: R18 gave SIGNOFF PASS for the partition and the top, and the own checks (scan shift, reset check, flat timing, budgets, measurements, floorplan check, each with its failing case) passed. The ECO database passed the partition's sign-off (R19: SIGNOFF PASS, 29 passed, with the `[frozen]` table against R18's partition and the goal on the worst fill wait), flat timing in both modes at SS and FF, `make budgets`, scan shift (chain 0 now 2,084 flip-flops), the reset check and the floorplan check. The ECO top's sign-off (R19: SIGNOFF PASS, 30 passed) holds its database and netlist to the frozen top's (`[frozen]`), reads the ECO partition's verdict (levels) and meets the fill-wait goal; setup +79.4 ps and hold +10.6 ps are the frozen top's, and power is 113.3 mW against 113.1. `make measure` on the ECO database: 0 misses. `signoff/pending` is empty.

Changes since R13:

- The top's hold buffers fell from 3,151 to 1,325. The router's repair at global route had padded every port and partition path that met hold by less than about 50 ps; it now mends only what misses, and the budgets' reference register is picked again on the global routes (`runs/r15-top-hold-buffers.rst`). The top's sign-off setup rose from +63.0 to +79.4 ps and its hold at FF from +8.9 to +10.6 ps.
- The top bench now predicts every grant from the ports, and at the release bars, without the partition bench, the partition's function checks catch all 30 and 20 mutants (25 of 30 in R07).
- The ECO (requirements, section ECO) was made on the signed-off partition database as a scripted stage, with its RTL and testbench changes as a patch in `eco/` (`runs/r17-eco.rst`).
- The hand-off carries the block's own LEF and Liberty at SS, TT and FF, SPEF per corner and SDC per mode of both levels.

Open, with their reasons:

- The partition's budgets stay at R13's figures. Derived again from the new top they would be up to 200 ps tighter, but each change of them changed the top's layout, whose shares then moved by up to 120 ps and whose hold buffers ranged from 866 to 5,245; three of four such layouts failed `make budgets` (R16). The top is laid out against the partition's timing view, not against the budgets.
- The top's layout constraints give the request stations 25 ps more hold uncertainty. Where the budgets' reference register is a station, that margin reaches every port's hold check (R16c: 4,246 hold buffers). R18's layout picks another register.
- Of the top's 1,325 hold buffers, about 340 at the fill port and 66 on scan hops are what the top's own sign-off needs; the rest cover the flat offset of the partitions' registers (about 360 at the fill port), the request stations' margin (about 270) and the flow timer's 28 ps of output hold pessimism (77 at the fetch outputs).
- Hold margin at FF is thin: +6.1 ps in the partition and +8.0 ps flat (+6.3 ps flat on the ECO database).
- The top's one mutant survivor is the reset value of a prefetcher pointer that a redirect loads before any port can show it.
- SRAM timing and power rest on the typical-only SRAM view and are estimates. The block's GDS holds the SRAMs as empty cells.
- The sign-off DRC runs on the windows that the command draws (225 of the top's 1,125, 36 of the partition's 110); whether they covered the ECO room was not established.
- `make signoff` ran in two steps, R18 and R19, not as one command on one commit (see above), and the release runs (`make release`) ran by hand beside them, with the same commands.

## Using it

| command | what it does |
|---|---|
| `make test` | continuous integration, as `.ci/run` calls it, the ECO's function checks included (about 20 minutes) |
| `make sim`, `make sim-four-state` | every bench run of the frozen design, two-state and four-state |
| `make model` | the protocol models (needs the Debian package `rumur`; outside CI) |
| `make signoff` | both levels from a clean checkout to GDS, the ECO on the partition's database, the four sign-off runs (the ECO's with the release bars) and the own checks on the frozen and the ECO database |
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
