# ISPM

ISPM is the instruction side of one eight-core DSP cluster: 64 KiB of code in eight banks of two SRAM macros, one fetch port per core with a stream prefetcher (eight bundles ahead) and a 14-bundle loop buffer, the request and return crossbars between them, and a 128-bit AXI4-Stream fill port that loads code and configuration. It is built in ASAP7 at 850 MHz as one partition (`ispm_partition`: one bank, its arbiter and one core's prefetcher and loop buffer) placed eight times under a top (`ispm_top`: crossbars, fill decoder and distribution, reset pipeline).

![ispm_top, routed](doc/images/ispm_top.png)

The block is **not signed off yet**: see Status below.

## Targets and results

Every figure comes from the run named beside it. Run records are in `runs/`; `R07` is `make signoff` on a clean clone of commit `dee410a` (RTL frozen at `7f79074`).

| target | specification | result | run |
|---|---|---|---|
| bundles per cycle, eight cores on distinct banks | 8.0 | 8.0 | R07, bench `workload` |
| bundles per cycle from loop buffers, lowest core | 1.0 | 1.0 | R07, bench `loop` |
| redirect to first bundle through a bank | at most 9 cycles | 8 | R07, bench `latency` |
| redirect to first bundle from a loop buffer | at most 3 cycles | 2 | R07, bench `latency` |
| gap between bundles under bank conflicts | at most 49 cycles (specification's bound) | 43 | R07, bench `conflict` |
| partition setup slack, SS, both modes | at least 0 | +128.2 ps | R07, partition sign-off |
| partition hold slack, FF | at least 0 | +6.7 ps | R07, partition sign-off |
| top setup / hold slack (partition by its timing view) | at least 0 | see R07 | R07, top sign-off |
| flat setup / hold across both levels, eight contexts | at least 0 | +106.9 ps / +1.8 ps | R06 (layouts of 17:10, before the freeze commit) |
| static IR drop, partition | at most 1% | 0.31% | R07, partition sign-off |
| static IR drop, top | at most 2% | see R07 | R07, top sign-off |
| SLVT share, partition / top | at most 25% | 0.0% / 0.0% | R06, `make measure` |
| channels between partitions | at most 12 um | 9.98 to 10.03 um | R07, `make check-floorplan` |
| partition utilization at the floorplan | 54% | 54.0% | R07, `make check-floorplan` |
| partition cells (synthesized, scan flops, no tap or fill) | about 20,000 planned | 8,381 | R07, partition sign-off |
| top cells without partitions | about 16,000 planned | 10,389 | R05, synthesis |
| scan chains, shift through every flop | 2 per partition, 16 at the top | pass, 35,512 flops | R06, `make scan-shift` |
| no unknown control output after reset | none | pass | R07, `make reset-check` |
| protocol models | no error within 5 minutes each | no error (151 s, 94 s) | R01, `make model` |

The partition is far below its planned size even at the deepest loop buffer allowed (`LB_DEPTH` 14). Nothing was added to reach a size. The frozen outline is 101.952 x 90.720 um, and the die 441.828 x 247.590 um (about 1.8:1).

## Status

`signoff/pending` lists every check that is not met, with its figure and cause. The layouts of both levels reached GDS, and every layout, timing and deck check of the sign-off command passes on them. The ECO of the requirements (a forced fill grant after 16 cycles of waiting) is not made yet.

## Using it

| command | what it does |
|---|---|
| `make test` | continuous integration, as `.ci/run` calls it (about 20 minutes) |
| `make sim`, `make sim-poppy` | every bench run, two-state and four-state |
| `make model` | the protocol models (needs the Debian package `rumur`; outside CI) |
| `make signoff` | every level from a clean checkout to GDS, both sign-off runs and the own checks |
| `make handoff` | the hand-off views under `build/handoff` (GDS, partition LEF and Liberty, netlists, SPEF, SDC) |

The project needs the sign-off command `signoff`, OpenROAD-flow-scripts with the ASAP7 platform, Verilator, Yosys, OpenROAD and KLayout, and the design tools listed in `tools/README.rst`, which also says which tool runs each step. `build/` holds every result and is never committed.

## Documents

| document | contents |
|---|---|
| `doc/specification.rst` | the plan: units, pipeline, memories, arbitration and its bound, fill and fence, reset, clocking, scan, floorplan, power, budgets |
| `doc/interface.rst` | what is seen at every port, cycle by cycle, and the outcome where requests meet |
| `doc/design_review.rst` | the review findings and the test or run that covers each |
| `doc/integration.rst` | notes for the cluster integrator |
| `runs/README.rst` | the table of runs and their records |
