# Used spare cells still on their tie nets
spare_g125_flop_0  record counter bit 0, never wired in
spare_g125_flop_1  record counter bit 1, never wired in
spare_g125_nand_0  increment, never wired in
spare_g125_xor     increment, never wired in
