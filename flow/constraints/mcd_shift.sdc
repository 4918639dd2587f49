# ------------------------------------------------------------------------------
# mcd_shift.sdc : scan shift mode constraints
# ------------------------------------------------------------------------------

set sdc_mode shift
source [file join [file dirname [info script]] mcd.sdc]
