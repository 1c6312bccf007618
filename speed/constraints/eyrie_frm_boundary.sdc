# Eyrie-FRM, drive, load, derates and slew limits, the 91 MHz grade
# (release 3.0): none follows the period, so the grade reads the frozen
# design's file as it stands.
source [file join [file dirname [info script]] ../../constraints/eyrie_frm_boundary.sdc]
