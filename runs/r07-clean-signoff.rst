R07 to R10: make signoff on a clean clone
=========================================

``make signoff`` ran on a clean clone of commit dee410a, whose RTL is frozen at 7f79074, with 4 threads for each tool. It took 2 h 3 min from an empty ``build/`` to the end of the own checks, with the partition's sign-off beside the top's layout.

.. list-table::
   :header-rows: 1

   * - figure
     - partition (R07)
     - top (R07)
   * - verdict
     - FAIL: 26 passed, mutants failed
     - FAIL: 28 passed, levels failed
   * - setup slack, SS
     - +128.2 ps
     - +94.1 ps
   * - hold slack, FF
     - +6.7 ps
     - +10.2 ps
   * - router and DRC violations
     - 0 and 0
     - 0 and 0
   * - placed cells (synthesized)
     - 13,504 (8,381)
     - 31,839 (10,401)
   * - clock latency, skew, port skew at SS
     - 244, 11.5, 6.1 ps
     - 533, 18.8, 10.5 ps
   * - IR drop
     - 0.31% (limit 1%)
     - 1.03% (limit 2%)
   * - power
     - 13.3 mW
     - 114.5 mW with the partitions' own

The partition's own mutant draw caught 25 of 30, below the 85% bar. The five survivors were in the arbiter, whose grant order the top-level bench does not predict. The top failed only ``levels``, because it reads the partition's verdict.

A partition bench that predicts every grant was then added as an extra bench (commit 4ace865). The partition's whole sign-off ran again on a clone of 4ace865 (R09), on the layout built in R07, because nothing between dee410a and 4ace865 touches the RTL, the flow, the constraints or the tools. It gave SIGNOFF PASS with 27 checks passed and mutants 30 of 30 and 20 of 20. The top's ``levels`` check, run alone on that clone with R07's top layout (R10), then passed. No single run of the top has yet given SIGNOFF PASS.

The own checks all passed in R07. Flat timing with eight partition contexts: setup +96.1 ps and hold +29.8 ps at SS, hold +3.5 ps at FF, and over 7 ns of setup slack in shift mode. The scan shift run passed on both partition chains (2,074 flops each) and all sixteen top chains (2,202 to 2,320 flops). The reset check passed on the RTL, the synthesized and the routed netlists. The measurements found no miss: SLVT 3 of 13,504 partition cells and none at the top, channels 9.984 to 10.032 um, port registers within 6.9 ps (partition) and 14.1 ps (top) of the mean clock arrival. Each check's bad case failed as it must.

In R07 the top's mutants kept three survivors (a fill-buffer fault, the reset value of a pointer that is loaded before any use, and a fill write allowed in the first reset cycle). The bench of the next commit catches the first and third; the pointer's reset value stays a survivor, because a redirect loads the pointer before any port can show it. Sign-off DRC samples a fifth of the top's windows.

Report excerpts
---------------

Partition, R09 (the last lines of the run):

::

    PASS  lvs          7 of 7 items passed, 102 s
    PASS  slack        36 of 36 items passed, 237 s
    PASS  ir           2 of 2 items passed, 1023 s
    PASS  drc          3 of 3 items passed, 1231 s
    PASS  mutants      2 of 2 items passed, 1244 s
    SIGNOFF PASS ispm_partition: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Top, R07:

::

    FAIL  levels       0 of 1 items passed, 0 s
            fail ispm_partition: build/signoff/ispm_partition/report.json says FAIL
    PASS  lvs          7 of 7 items passed, 672 s
    PASS  ir           2 of 2 items passed, 1600 s
    PASS  drc          3 of 3 items passed, 5813 s
    SIGNOFF FAIL ispm_top (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record

Flat timing, R07, func at SS (excerpt of its summary):

::

                    setup WNS  setup TNS   failing   hold WNS   hold TNS   failing
    design               96.1        0.0         0       29.8        0.0         0
    top                  96.1        0.0         0       35.8        0.0         0
