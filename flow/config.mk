# SYNTHESIS
OPEN_BLOCKS ?= 32
ABC_DELAY_PS ?= 5000
SYNTH_DONT_USE ?= sg13g2_decap_* sg13g2_fill_* sg13g2_antennanp sg13g2_sighold \
                  sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_dlygate4sd* \
                  sg13g2_dl* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_sdf* sg13g2_tie*

# FLOORPLAN
SCAN_CHAINS ?= 8

# PLACEMENT
# The placer's target density. At 0.70 the base's tree stage ended its
# setup rounds at -0.980 ns against -1.870 ns at 0.60, but its global route
# overflowed by 20 tracks against 2 and read -2.267 ns against -2.131 ns
# (trial expB, runs/eighth_route.rst), so the density stays at 0.60.
PLACE_DENSITY ?= 0.60
TIMING_DRIVEN ?= 1

# EVERY STAGE
THREADS ?= 7
MACROS := RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist \
          RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
