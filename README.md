# ISPM

ISPM is the instruction side of one eight-core DSP cluster: 64 KiB of code in eight banks of two SRAM macros, one fetch port per core with a stream prefetcher (eight bundles ahead) and a 14-bundle loop buffer, the request and return crossbars between them, and a 128-bit AXI4-Stream fill port that loads code and configuration. It is built in ASAP7 at 850 MHz as one partition (`ispm_partition`: one bank, its arbiter and one core's prefetcher and loop buffer) placed eight times under a top (`ispm_top`: crossbars, fill decoder and distribution, reset pipeline).

![ispm_top, routed in R13, drawn by `make pictures`](doc/images/ispm_top.png)

The block is signed off: one clean `make signoff` run (R13, commit `9d13552`) gave SIGNOFF PASS at both levels, and every own check passed. The ECO of the requirements is not made yet; see Status below.

## Targets and results

Every figure comes from the run named beside it. Run records are in `runs/`; `R13` is `make signoff` on a clean clone of commit `9d13552` (RTL frozen at `7f79074`), which took 2 h 37 min and exited 0.

| target | specification | result | run |
|---|---|---|---|
| bundles per cycle, eight cores on distinct banks | 8.0 | 8.0 | R13, bench `workload` |
| bundles per cycle from loop buffers, lowest core | 1.0 | 1.0 | R13, bench `loop` |
| redirect to first bundle through a bank | at most 9 cycles | 8 | R13, bench `latency` |
| redirect to first bundle from a loop buffer | at most 3 cycles | 2 | R13, bench `latency` |
| gap between bundles under bank conflicts | at most 49 cycles (specification's bound) | 43 | R13, bench `conflict` |
| partition setup slack, SS, both modes | at least 0 | +107.4 ps | R13, partition sign-off |
| partition hold slack, FF | at least 0 | +6.1 ps | R13, partition sign-off |
| top setup / hold slack (partition by its timing view) | at least 0 | +63.0 ps / +8.9 ps | R13, top sign-off |
| flat setup (SS) / hold (FF) across both levels, eight contexts | at least 0 | +77.6 ps / +8.0 ps | R13, `make flat-timing` |
| top's share of each crossing within the partition's budgets | every class, SS and FF | 10 of 10 classes | R13, `make budgets` |
| static IR drop, partition | at most 1% | 0.31% | R13, partition sign-off |
| static IR drop, top | at most 2% | 1.02% | R13, top sign-off |
| power, top with eight partitions (typical SRAM view, an estimate) | | 113.5 mW | R13, top sign-off |
| SLVT share, partition / top | at most 25% | 0.0% (6 of 13,629) / 0.0% (0 of 19,745) | R13, `make measure` |
| channels between partitions | at most 12 um | 9.98 to 10.03 um | R13, `make measure` |
| partition utilization at the floorplan | 54% | 54.0% | R13, `make measure` |
| partition cells (synthesized, scan flops, no tap or fill) | about 20,000 planned | 8,398 | R13, partition sign-off |
| top cells without partitions | about 16,000 planned | 10,401 | R13, top sign-off |
| scan chains, shift through every flop | 2 per partition, 16 at the top | pass, 2,074 flops a partition chain | R13, `make scan-shift` |
| no unknown control output after reset | none | pass (774 checks) | R13, `make reset-check` |
| protocol models | no error within 5 minutes each | no error (151 s, 94 s) | R01, `make model` |
| sign-off verdict, partition | SIGNOFF PASS | SIGNOFF PASS (27 passed) | R13 |
| sign-off verdict, top | SIGNOFF PASS | SIGNOFF PASS (29 passed) | R13 |
| CI on a clean clone with an empty HOME | passes, about 20 minutes | 11 of 11 steps, 20 min 49 s | R14 |

The partition is far below its planned size even at the deepest loop buffer allowed (`LB_DEPTH` 14). Nothing was added to reach a size. The frozen outline is 101.952 x 90.720 um, and the die 441.828 x 247.590 um (about 1.8:1).

## Status

R13 gave SIGNOFF PASS for the partition and the top in one clean `make signoff` run, and the own checks (scan shift, reset check, flat timing, budgets, measurements, floorplan check, each with its failing case) passed. `signoff/pending` is empty. The partition's port budgets are derived from the routed top's share of each crossing (specification, section Port budgets), and `make budgets` holds them after every layout.

Known weaknesses, none of them a failed check:

- The ECO of the requirements (a forced fill grant after 16 cycles of waiting) is not made yet, so a core that streams from one bank without a pause can hold a fill write, and the fence, indefinitely.
- Hold margin at FF is thin: +6.1 ps in the partition, +8.0 ps flat.
- The top carries 3,151 hold buffers (411 after the clock tree, 2,740 at global routing). In R07's layout they added up to 252 ps at SS to one fetch output, and the partition's fetch output budget (650 ps) still allows for that; in R13 the worst fetch output share is 499.5 ps.
- The top's one mutant survivor is the reset value of a prefetcher pointer that a redirect loads before any port can show it (`runs/r07-clean-signoff.rst`).
- SRAM timing and power rest on the typical-only SRAM view and are estimates.
- The sign-off DRC ran on 225 of the top's 1,125 windows and 36 of the partition's 110, as the command draws them.

## Using it

| command | what it does |
|---|---|
| `make test` | continuous integration, as `.ci/run` calls it (about 20 minutes) |
| `make sim`, `make sim-four-state` | every bench run, two-state and four-state |
| `make model` | the protocol models (needs the Debian package `rumur`; outside CI) |
| `make signoff` | every level from a clean checkout to GDS, both sign-off runs and the own checks |
| `make handoff` | the hand-off views under `build/handoff` (GDS, partition LEF and Liberty, netlists, SPEF, SDC, and the partition budgets against the top's shares) |

The project needs the sign-off command `signoff`, OpenROAD-flow-scripts with the ASAP7 platform, Verilator, Yosys, OpenROAD and KLayout, and the design tools listed in `tools/README.rst`, which also says which tool runs each step. `build/` holds every result and is never committed.

## Documents

| document | contents |
|---|---|
| `doc/specification.rst` | the plan: units, pipeline, memories, arbitration and its bound, fill and fence, reset, clocking, scan, floorplan, power, budgets |
| `doc/interface.rst` | what is seen at every port, cycle by cycle, and the outcome where requests meet |
| `doc/design_review.rst` | the review findings and the test or run that covers each |
| `doc/integration.rst` | notes for the cluster integrator |
| `runs/README.rst` | the table of runs and their records |
