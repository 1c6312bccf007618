# Delineation's check stage clocked without the flush, so the word that a
# flush passes on is checked from the stage's old contents.
# expect: read while held
/assign check_load = /s/ | flush//
