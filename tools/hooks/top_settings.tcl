# laypnr's own settings for the top, sourced by the top's floorplan hook and
# kept in the database for every later stage.
#
# Its repair after global routing also buffers nets that switching neighbours
# may disturb, which no limit of the specification asks for: at the top that
# took 10,906 buffers (R07, 5_1_grt.log, RSZ-0038). A trial without it
# inserted none and kept setup and routing clean (R05 record).
set_signoff_parts -noise_cures 0
