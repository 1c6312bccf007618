# Eyrie-FRM, mode shift, the 91 MHz grade (release 3.0)
# Mode shift runs on scan_clk alone, which the grade leaves at 40 ns, so the
# grade reads the frozen design's file as it stands.
source [file join [file dirname [info script]] ../../constraints/eyrie_frm_shift.sdc]
