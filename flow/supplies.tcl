# ----------------------------------------------------------------------------
# supplies.tcl : join supply pins of cells added by placement
# ----------------------------------------------------------------------------
# Buffers that timing repair adds during placement are left without supply
# connections until a later stage, so they are joined here by the grid's own
# rules before the placed database is judged.

read_db $::env(FLOW_RESULTS)/3_place.odb
global_connect
write_db $::env(FLOW_RESULTS)/3_place.odb
