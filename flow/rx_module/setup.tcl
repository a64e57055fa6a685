set thread_count 8
set design_name rx_module

# PLATFORM
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef
set site_name asap7sc7p5t
set rc_script $platform_dir/setRC.tcl
set tracks_script $platform_dir/openRoad/make_tracks.tcl
set extraction_rules $platform_dir/rcx_patterns.rules

# TIMING MODES
# Each mode has its own SDC in the design's constraint folder, and every stage
# times and repairs all of them.
set timing_modes {func shift capture mbist}

# THRESHOLD VOLTAGES
# LVT comes first and gives the flip-flops, clock buffers, taps and ties; SLVT
# is kept for late paths and is held to 28% of the cells.
set vt_flavours {LVT SLVT}
set primary_vt L

# LIBERTY BY CORNER
set corner_names {slow fast typical}
array set corner_suffix {slow SS fast FF typical TT}
foreach corner $corner_names {
    set cell_libs($corner) {}
    foreach flavour $vt_flavours {
        foreach group {AO INVBUF OA SIMPLE SEQ} {
            set found [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${flavour}_$corner_suffix($corner)_nldm_*.lib*]
            lappend cell_libs($corner) {*}[lsort $found]
        }
    }
    set macro_libs($corner) [list $lib_dir/fakeregfile_128x64.lib]
}
set synth_cell_libs $cell_libs(slow)

# LEF
set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach flavour $vt_flavours {
    set tag [string map {VT {}} $flavour]
    lappend cell_lefs $lef_dir/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
set macro_lefs [list $lef_dir/fakeregfile_128x64.lef]

# CELLS BARRED
# DFFHQx4 and DFFLQx4 have no scan twin of the same polarity, so every flop
# comes from the DFFHQN or DFFLQN family and is swapped to SDFH or SDFL after
# the floorplan.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}
set synth_dont_use $dont_use
set tap_cell TAPCELL_ASAP7_75t_$primary_vt
set tie_high TIEHIx1_ASAP7_75t_$primary_vt
set tie_low TIELOx1_ASAP7_75t_$primary_vt
set lockup_cell DLLx1_ASAP7_75t_$primary_vt
set scan_chain_count 8
set scan_excluded {}
set hold_buffer BUFx2_ASAP7_75t_$primary_vt
set port_buffer BUFx4_ASAP7_75t_$primary_vt

# The platform bars the HB delay cells with the other *xp* cells. Hold repair
# alone may use them, where the write pins of the register files need more
# delay than buffers give in the room of a channel.
set hold_cells [lmap cell {HB1xp67 HB2xp67 HB3xp67 HB4xp67} {format %s_ASAP7_75t_%s $cell $primary_vt}]

# FILL
# Rows are filled with filler cells of both flavours alone after routing; the
# netlists leave out every fill and decap cell.
set fill_cells {}
set filler_cells {}
foreach flavour $vt_flavours {
    set tag [string map {VT {}} $flavour]
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fill_cells ${cell}_ASAP7_75t_$tag
    }
    lappend filler_cells FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}

# GDS
# The register file has no layout and stays an empty cell in the stream.
set cell_gds {}
foreach flavour $vt_flavours {
    set tag [string map {VT {}} $flavour]
    lappend cell_gds $platform_dir/gds/asap7sc7p5t_28_${tag}_220121a.gds
}
set gds_allow_empty {fakeregfile_128x64}
set klayout_tech $platform_dir/KLayout/asap7.lyt

# LAYERS
set signal_layers M2-M6
set clock_layers M4-M6
set pin_layers_vertical {M3 M5}
set pin_layers_horizontal {M4}
set top_routing_layer M6

# ROUTING
# Hold is repaired again on the global routes, with less margin than after
# the tree because the wires are known.
set route_hold_margin 5
set eco_hold_margin 3

# PLACEMENT
set place_density 0.62
set max_fanout 24
