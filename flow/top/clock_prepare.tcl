# The tree is routed on M5 and M6, so its wires are estimated on M5 in place
# of the platform's clock value, which is about three times as resistive.
set_wire_rc -clock -layer M5
