# ===========================================================================
# write_def.tcl    DEF of a stage database for the checks
# ===========================================================================

read_db $::env(CHECK_ODB)
write_def $::env(CHECK_DEF)
