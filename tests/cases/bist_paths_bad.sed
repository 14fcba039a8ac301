# Planted faults for scripts/bist_paths --bad, on the partition's netlist: a read-data bit also drives the first scan input,
# the first macro's chip enable comes straight from a port, and the pin register of bank macro 0's write enable takes its
# input from the xbar_out_valid output register.
0,/\.SI(/s/\.SI([^)]*)/.SI(\\u_bank.macro_rdata[5] )/
0,/\.ce_in(/s/\.ce_in([^)]*)/.ce_in(bist_active)/
/u_bank\.macro_we\[0\]\$_SDFF_PN0_ /,/;/s/\.D([^)]*)/.D(xbar_out_valid)/
