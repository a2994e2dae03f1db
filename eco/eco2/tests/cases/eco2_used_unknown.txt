# Used cells that are no spare gates or flip-flops
spare_g999_nand_0               no such group
u_east_reset.u_release.u_second a logic register
spare_g125_tie                  the group's tie cell
