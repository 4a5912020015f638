R05: top to GDS and the first whole sign-off
============================================

The top went through scan stitching (sixteen chains, each a partition chain followed by 74 to 246 top flops), the clock tree (balanced to the partition pins by the insertion delay of their timing views), routing on M2 to M7 and the GDS merge with the partition's layout. The whole sign-off run took 1 h 32 min, most of it in DRC on a fifth of the die's windows.

Every layout, timing and deck check passed: placement, grid, routing, drc, lvs, macros, electrical, parasitics, corners, slack (setup +89 ps, hold +12.0 ps at FF), clocks (latency 526 ps, skew 20.3 ps, port skew 10 ps), sdc, constrained, exceptions and ir (0.31%). The failures were outside the layout: ``design`` did not list the partition among the macros, the bench's reference model still had a 12-deep loop buffer against the RTL's 14 (three runs failed with false "bank bundle in cycle 2" reports, and with them coverage, mutants and gatesim), and ``runs/signoff.csv`` had no row. All three were fixed before R07.

Two flow settings were forced by tool faults. The macro placer's 10 um soft halos around the partitions left the fenced stations no room (GPL-0303), so the halo is zero. Without rows joining the margins to the spine, ``check_placement`` stopped with a range error, so the channels keep 6 um of rows.

Open: the router's repair adds about 10,800 buffers against crosstalk at global route, which no limit asks for. A trial with that repair turned off added none, and left setup and routing clean. The setting is the router's own command, so it belongs in a hook under ``tools/``; it is not in the flow yet.
