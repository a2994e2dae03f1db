# Spare cells that ECO 2 leaves unused at 137.5 MHz, each with the reason
# Read by scripts/eco2_mapping.py (make eco2-mapping)
spare_g105_buf a held Metal2 wire of net scan_enable_0_37810480 crosses its pins, and the router left the new reset net shorted to it there
