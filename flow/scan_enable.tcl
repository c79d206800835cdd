# Scan enable
# The functional constraints hold scan_en low, and the resizer leaves a constant net alone. Freed for this step, its
# scan flop and clock gate pins get buffers within the kit's fanout limit of 8.
unset_case_analysis [get_ports scan_en]
