# Engine partition with ECO 1, dead layers

include $(dir $(DESIGN_CONFIG))config.mk

# ECO
# Bits of the window in the stage 7 register, as synthesis of the patched
# RTL numbers them: the fan-in of u_stage8.q[50], the new dead flag
export ECO_WINDOW_BITS = 103 104 105 106 107 108 109 110 111 112 113 114 115 116 117 118
# Delay cell for a new scan link below the hold margin
export ECO_HOLD_CELL = sg13g2_dlygate4sd1_1
# Sinks of one clock leaf, as the sign-off fanout limit allows
export ECO_MAX_FANOUT = 8
