# Tile clock tree and routing stages

# Clock tree
# The platform estimates clock wires at 51 ohm/um and M5 has 19, so the tree is built for M5.
# An LVT tree came to about 320 ps at the slow corner, against a budget of about 200: the buffers are
# SLVT, which adds some 300 cells to the SLVT share.
CTS_WIRE_LAYER = M5
CTS_BUF_LIST = BUFx12f_ASAP7_75t_SL
CTS_ROOT_BUF = BUFx16f_ASAP7_75t_SL

# Global route
# Capacity kept free on each layer for the detailed router.
GRT_LAYER_ADJUSTMENT = M2 0.45 M3 0.25 M4 0.2 M5 0.2 M6 0.2

# Detailed route
DRT_END_ITERATION = 64

# Settings of each stage, passed to its script and hashed into its stamp
CTS_SETTINGS = CTS_WIRE_LAYER='$(CTS_WIRE_LAYER)' CTS_BUF_LIST='$(CTS_BUF_LIST)' CTS_ROOT_BUF='$(CTS_ROOT_BUF)'
GRT_SETTINGS = GRT_LAYER_ADJUSTMENT='$(GRT_LAYER_ADJUSTMENT)'
DRT_SETTINGS = DRT_END_ITERATION='$(DRT_END_ITERATION)'
