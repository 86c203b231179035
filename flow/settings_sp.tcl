# ============================================================================
# settings_sp.tcl    Settings of the spare-cell base revision
# ============================================================================

# ----------------------------------------------------------------------------
# Floorplan and pins
# ----------------------------------------------------------------------------

# The base's core and replayed pins keep the die, rows, SRAM places, pin
# shapes and pin order of the base.
set core_size         {3096.00 1031.94}
set pin_placement     [file join [env_or BASE_RESULTS_DIR [file join $project_root build talca_ve]] pin_placement.tcl]

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Spare inputs are tied low, at most this many to one tie cell, because the
# cells' fanout limit of 8 holds on tie nets too.
set spare_tie_cell     sg13g2_tielo
set spare_tie_fanout   8

# Mix of each place, as type and count. The damping, program ROM and
# control register places hold the improvement rule mapped onto these
# types with at least 50% margin (block specification, section 14).
set spare_mix {
    damping {
        sg13g2_inv_1 69  sg13g2_nand2_1 71  sg13g2_nor2_1 65  sg13g2_a21oi_1 47  sg13g2_o21ai_1 39
        sg13g2_xnor2_1 21  sg13g2_buf_2 4  sg13g2_dlygate4sd3_1 8  sg13g2_sdfrbpq_1 2  sg13g2_tiehi 2
    }
    rom {
        sg13g2_inv_1 17  sg13g2_nand2_1 36  sg13g2_nor2_1 35  sg13g2_a21oi_1 12  sg13g2_o21ai_1 14
        sg13g2_xnor2_1 2  sg13g2_buf_2 6  sg13g2_dlygate4sd3_1 4  sg13g2_sdfrbpq_1 2  sg13g2_tiehi 2
    }
    csr {
        sg13g2_inv_1 5  sg13g2_nand2_1 2  sg13g2_nor2_1 2  sg13g2_a21oi_1 5  sg13g2_o21ai_1 2
        sg13g2_xnor2_1 1  sg13g2_buf_2 2  sg13g2_dlygate4sd3_1 2  sg13g2_sdfrbpq_1 2  sg13g2_tiehi 1
    }
    band {
        sg13g2_inv_1 2  sg13g2_nand2_1 2  sg13g2_nor2_1 2  sg13g2_a21oi_1 1  sg13g2_o21ai_1 1
        sg13g2_xnor2_1 1
    }
    spread {
        sg13g2_inv_1 2  sg13g2_nand2_1 2  sg13g2_nor2_1 2  sg13g2_a21oi_1 1  sg13g2_o21ai_1 1
        sg13g2_xnor2_1 1  sg13g2_buf_2 1  sg13g2_dlygate4sd3_1 1  sg13g2_sdfrbpq_1 1
    }
}

# Clusters of each place. The damping region's spares lie in a grid of
# clusters over it, so that every part of the loop has spares within
# about 40 um, and a band of clusters rings it 20 um outside, where the
# rule's compare meets the convert unit. The ROM's lie in a grid over its
# decoder and registers, and the control register's beside ctrl_q on its
# clock leaf.
set spare_damping_grid   {6 3}
set spare_ring_offset    20.0
set spare_ring_pitch     70.0
set spare_rom_grid       {2 3}
set spare_csr_register   {u_csr.ctrl_q$_DFFE_PP0P_}

# The spread clusters stand on a grid of this pitch, where the placed
# cells fill at least the given share of a window of one pitch around the
# point, outside SRAMs, their halos and the damping region.
set spare_pitch          150.0
set spare_least_density  0.35

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------

# The improvement rule cost the damping loop 1.61 ns with new cells placed
# beside their loads. Made from spares, its gates lie up to a cluster
# pitch away, so repair keeps 3.0 ns on the loop.
set damping_slack_goal   3.0

# Gates of the change that come from spares lie farther from their loads
# than new cells would, and other paths that the rule touches run through
# them too, so repair keeps 0.8 ns of setup slack on every path.
set setup_margin         0.8
