# Memory BIST mode

# A BIST run is clocked as in functional mode, and mbist_en, which starts and ends it, is timed as data in
# both modes, so this mode's constraints are the functional mode's
source [file join [file dirname [info script]] func.sdc]
