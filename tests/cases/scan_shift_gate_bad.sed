# Planted fault for scripts/scan_shift --bad: the shift-enable gate takes scan_en on both inputs, so every SE pin follows scan_en alone.
/ scan_shift_gate (/,/;/s/\.B([^)]*)/.B(scan_en)/
