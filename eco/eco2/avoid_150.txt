# Spare cells that ECO 2 leaves unused at 150 MHz, each with the reason
# Read by scripts/eco2_mapping.py (make GRADE=150 eco2-mapping)
spare_g116_buf a held Metal2 wire of net _04128_ crosses its pins, and the router left the new reset net shorted to it there
spare_g135_flop_0 its Q pin is reached only on Metal1 beside the supply rail, and the router left a Metal1 spacing fault to VDD there
spare_g135_flop_1 its Q pin is reached only on Metal1 inside the cell, and the router left a Metal1 spacing fault to the cell there
spare_g126_buf a held Metal2 wire of net scan_enable_0_41911508 crosses its pins, and the router left the new reset net shorted to it there
spare_g136_buf a held Metal2 wire of net net4036 crosses its pins, and the router left the new reset net shorted to it there
