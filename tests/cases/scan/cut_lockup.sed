# the lockup latch from chain 17's axi_clk segment into u_slice2 is taken out, so that the slice's
# segment input is left undriven
/^ *DLLx[0-9]*_ASAP7_75t_[A-Z]* scan_lockup_18 /,/;$/d
