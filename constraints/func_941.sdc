# ===========================================================================
# func_941.sdc    Functional mode of the 1.0625 GHz grade
# ===========================================================================

# The routed block of the 1.2 GHz grade timed for a top whose core clock
# runs at 1.0625 GHz. Everything but the core clock's period is func.sdc.
set ::core_period 941
source [file join [file dirname [info script]] func.sdc]
