# ISPM

ISPM is the instruction side of one eight-core DSP cluster: 64 KiB of code in eight banks of two SRAM macros, one fetch port per core with a stream prefetcher (eight bundles ahead) and a 14-bundle loop buffer, the request and return crossbars between them, and a 128-bit AXI4-Stream fill port that loads code and configuration. It is built in ASAP7 at 850 MHz as one partition (`ispm_partition`: one bank, its arbiter and one core's prefetcher and loop buffer) placed eight times under a top (`ispm_top`: crossbars, fill decoder and distribution, reset pipeline).

![ispm_top, routed in R07, drawn by `make pictures`](doc/images/ispm_top.png)

The block is **not signed off yet**: see Status below.

## Targets and results

Every figure comes from the run named beside it. Run records are in `runs/`; `R07` is `make signoff` on a clean clone of commit `dee410a` (RTL frozen at `7f79074`), and `R09` and `R10` reran sign-off checks at commit `4ace865` on R07's layouts.

| target | specification | result | run |
|---|---|---|---|
| bundles per cycle, eight cores on distinct banks | 8.0 | 8.0 | R07, bench `workload` |
| bundles per cycle from loop buffers, lowest core | 1.0 | 1.0 | R07, bench `loop` |
| redirect to first bundle through a bank | at most 9 cycles | 8 | R07, bench `latency` |
| redirect to first bundle from a loop buffer | at most 3 cycles | 2 | R07, bench `latency` |
| gap between bundles under bank conflicts | at most 49 cycles (specification's bound) | 43 | R07, bench `conflict` |
| partition setup slack, SS, both modes | at least 0 | +128.2 ps | R07, partition sign-off |
| partition hold slack, FF | at least 0 | +6.7 ps | R07, partition sign-off |
| top setup / hold slack (partition by its timing view) | at least 0 | +94.1 ps / +10.2 ps | R07, top sign-off |
| flat setup (SS) / hold (FF) across both levels, eight contexts | at least 0 | +96.1 ps / +3.5 ps | R07, `make flat-timing` |
| static IR drop, partition | at most 1% | 0.31% | R07, partition sign-off |
| static IR drop, top | at most 2% | 1.03% | R07, top sign-off |
| SLVT share, partition / top | at most 25% | 0.0% (3 of 13,504) / 0.0% | R07, `make measure` |
| channels between partitions | at most 12 um | 9.98 to 10.03 um | R07, `make check-floorplan` |
| partition utilization at the floorplan | 54% | 54.0% | R07, `make check-floorplan` |
| partition cells (synthesized, scan flops, no tap or fill) | about 20,000 planned | 8,381 | R07, partition sign-off |
| top cells without partitions | about 16,000 planned | 10,401 | R07, top sign-off |
| scan chains, shift through every flop | 2 per partition, 16 at the top | pass, 2,074 flops a partition chain | R07, `make scan-shift` |
| no unknown control output after reset | none | pass | R07, `make reset-check` |
| protocol models | no error within 5 minutes each | no error (151 s, 94 s) | R01, `make model` |
| sign-off verdict, partition | SIGNOFF PASS | SIGNOFF PASS | R09, partition sign-off at 4ace865 |
| sign-off verdict, top | SIGNOFF PASS | 28 passed, `levels` failed; `levels` passes alone once the partition passes | R07, R10 |

The partition is far below its planned size even at the deepest loop buffer allowed (`LB_DEPTH` 14). Nothing was added to reach a size. The frozen outline is 101.952 x 90.720 um, and the die 441.828 x 247.590 um (about 1.8:1).

## Status

The partition gives SIGNOFF PASS (R09). The top passed every check but `levels` in its whole run (R07), which read the partition's earlier failing verdict; run alone after the partition passed, `levels` passes (R10). The block is therefore not signed off until one `make signoff` run gives SIGNOFF PASS at both levels, and `signoff/pending` is empty because no check fails at the current commit. The top's mutant check passes its bars; its one survivor is the reset value of a pointer that a redirect loads before any port can show it (see `runs/r07-clean-signoff.rst`). The ECO of the requirements (a forced fill grant after 16 cycles of waiting) is not made yet, so a core that streams from one bank without a pause can hold a fill write, and the fence, indefinitely.

## Using it

| command | what it does |
|---|---|
| `make test` | continuous integration, as `.ci/run` calls it (about 20 minutes) |
| `make sim`, `make sim-four-state` | every bench run, two-state and four-state |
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
