# ============================================================================
# picture.tcl    Small image of the placed or routed layout
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
set stage [env_or PICTURE_STAGE place]
read_def [file join $results_dir $stage.def]

# Supply straps and the TopMetal layers hide the cells at this scale.
set hidden {Layers/Metal5 Layers/TopMetal1 Layers/TopMetal2}
set options {}
foreach control $hidden {
    lappend options -display_option [list $control false]
}

save_image -width [env_or PICTURE_WIDTH 1200] {*}$options [file join $results_dir $stage.png]
