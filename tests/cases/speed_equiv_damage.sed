# The upper counter bits stepped by the carry of bit 5 in place of bit 6,
# which the proof of release 3.0 against release 2.0 must reject.
# expect: equiv: frm_regs not proved (exit 1)
s/if (low_sum\[7\]) begin/if (low_sum[6]) begin/
