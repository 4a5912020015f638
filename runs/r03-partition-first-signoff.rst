R03: partition to GDS and the first whole sign-off
==================================================

The partition went through the clock tree, routing and GDS on the RTL of the trial, and the sign-off command ran in full. Global routing had no overflow and the router left no violation. Every layout and deck check passed (placement, grid, routing, drc, lvs, power, ir). The first run failed mutants at 83.3% against 85% (seven survivors in the arbiter, fill buffer and clock gate) and sdc in shift mode, where the configuration's port entries were limited to the functional mode. Both were answered before R07: the port entries cover both modes, and the bench gained tests.

The SRAM clock pins first hung on an existing leaf net of the register tree. Each is a 25 fF load, which left the clock slew near its limit. Each SRAM now gets its own buffer, a copy of the nearest in-phase leaf driver placed beside its pin.

.. list-table::
   :header-rows: 1

   * - figure
     - SRAMs on a leaf
     - own buffer
   * - clock slew at TT
     - 58.7 ps
     - 30.7 ps
   * - port skew at SS
     - 21.0 ps
     - 6.1 ps
   * - setup at SS
     - +112.8 ps
     - +111.9 ps
   * - hold at FF
     - +5.3 ps
     - +6.1 ps

Hold repair adds about 3,500 buffers, mostly on the scan hops from one flop's QN to the next flop's SI and on 256 SRAM inputs. Hold slack of about 6 ps is thin against the 4 to 6 ps that flat timing can lose, and R06 shows 1.8 ps there.
