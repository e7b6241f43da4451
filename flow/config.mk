# SYNTHESIS
OPEN_BLOCKS ?= 32
ABC_DELAY_PS ?= 5000
SYNTH_DONT_USE ?= sg13g2_decap_* sg13g2_fill_* sg13g2_antennanp sg13g2_sighold \
                  sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_dlygate4sd* \
                  sg13g2_dl* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_sdf* sg13g2_tie*

# FLOORPLAN
SCAN_CHAINS ?= 8

# PLACEMENT
# The placer's target density. At 0.60 the coalescer's 13,800 cells spread
# over about 1,000 x 1,000 um, and its one-cycle decision crossed that
# distance with weak gates on wires of 300 to 550 um. On the base's frozen
# netlist, 0.70 took the tree stage's setup rounds from -1.870 to -0.980 ns
# on a global route's parasitics (trial expB, runs/eighth_route.rst).
PLACE_DENSITY ?= 0.70
TIMING_DRIVEN ?= 1

# EVERY STAGE
THREADS ?= 7
MACROS := RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist \
          RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
