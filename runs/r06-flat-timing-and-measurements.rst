R06: flat timing, scan shift, reset check and measurements
==========================================================

These ran on the layouts of 17:10 (the RTL of commit 7f79074 with LB_DEPTH 14, before the outline was frozen in the flow).

Flat timing links the top with all eight partition netlists, each with the partition's own parasitics at its place, in one session per mode and corner.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS
     - hold WNS
   * - func, SS
     - +106.9 ps
     - +28.2 ps
   * - func, FF
     - +326.8 ps
     - +1.8 ps
   * - shift, SS
     - +7,165.9 ps
     - +28.2 ps
   * - shift, FF
     - +7,538.1 ps
     - +1.8 ps

Every partition's worst setup slack at SS lies between +107.3 and +116.6 ps, mirrored copies included. The worst hold path is ``fetch1_redirect_target[6]`` into its partition at FF (+1.8 ps): the partition's 10 ps hold margin is nearly used up by the top's clock, which reaches the top's port registers about 20 ps after the partition's registers. The negative case (a 900 ps period) fails as it must.

The scan shift run pushed three patterns through both partition chains (2,055 flops each, inverting) and all sixteen top chains (2,129 to 2,299 flops) with no mismatch; a chain with one SE pin tied low fails. The four-state reset check found no unknown control output on the RTL, the synthesized partition or the routed netlists; a fill buffer without its reset fails it.

Measurements: SLVT 1 of 13,796 partition cells and 0 of 31,409 top cells; channels 9.984 to 10.032 um; port registers within 7.9 ps (partition) and 22.5 ps (top, flat) of the mean clock arrival.
