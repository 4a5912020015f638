# setup repair on the global placement, ahead of legalization
repair_timing -setup -repair_tns 100
