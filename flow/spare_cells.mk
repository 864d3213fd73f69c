# ------------------------------------------------------------------------------
# flow/spare_cells.mk : spare cell groups of both levels
# ------------------------------------------------------------------------------
# Included by each level's config.mk. SPARE_STAGE says whether the groups go
# in before the clock tree or after it, before global routing
# (spare_cells.tcl); SPARE_REGIONS and the level's own grid settings say
# where.

export SPARE_PREFIX       = spare_
export SPARE_FLOP_ROLE    = flop
export SPARE_DIODE        = sg13g2_antennanp
export SPARE_GROUP_CELLS  = flop    sg13g2_sdfrbpq_1 \
                            nand2_0 sg13g2_nand2_1 \
                            nand2_1 sg13g2_nand2_1 \
                            nor2_0  sg13g2_nor2_1 \
                            nor2_1  sg13g2_nor2_1 \
                            inv_0   sg13g2_inv_2 \
                            inv_1   sg13g2_inv_2 \
                            mux2    sg13g2_mux2_1 \
                            xor2    sg13g2_xor2_1 \
                            a21oi   sg13g2_a21oi_1 \
                            o21ai   sg13g2_o21ai_1 \
                            buf     sg13g2_buf_4 \
                            diode   sg13g2_antennanp

# Ties: 25 low inputs a group on nets of at most 8 loads, the library's
# fanout limit
export SPARE_TIE_LOW      = sg13g2_tielo
export SPARE_TIE_LOW_PIN  = L_LO
export SPARE_TIE_HIGH     = sg13g2_tiehi
export SPARE_TIE_HIGH_PIN = L_HI
export SPARE_TIE_FANOUT   = 8

# The tree leaves each spare flop on a leaf of at most this many sinks
export SPARE_LEAF_SINKS   = 8

# Cells of the clock trees, whose leaf nets the spare flops join. The tree's
# own setting is not read after the clock tree stage.
export SPARE_TREE_CELLS   = $(CTS_BUF_LIST)
