set thread_count 8
set design_name rxdk_top

# PLATFORM
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef
set site_name asap7sc7p5t
set rc_script [file join [file dirname [info script]] rc.tcl]
set tracks_script $platform_dir/openRoad/make_tracks.tcl
set extraction_rules $platform_dir/rcx_patterns.rules

# TIMING MODES
# One SDC per mode in sdc/rxdk_top/, and every stage times and repairs all of them
set timing_modes {func shift capture mbist}

# PARTITION VIEWS
# The LEF abstract of rx_module and one timing model per corner
set partition_views build/rx_module/views
if {[info exists ::env(PARTITION_VIEWS)]} {
    set partition_views $::env(PARTITION_VIEWS)
}

# THRESHOLD VOLTAGES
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
    set macro_libs($corner) [list $lib_dir/fakeram7_64x256.lib $partition_views/rx_module_$corner.lib]
}
set synth_cell_libs $cell_libs(slow)

# LEF
set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach flavour $vt_flavours {
    set tag [string map {VT {}} $flavour]
    lappend cell_lefs $lef_dir/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
set macro_lefs [list $lef_dir/fakeram7_64x256.lef $partition_views/rx_module.lef]

# CELLS BARRED
# As in the partition: every flop comes from the DFFHQN family, which has a
# scan twin of the same polarity.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ*}
set synth_dont_use $dont_use
set tap_cell TAPCELL_ASAP7_75t_$primary_vt
set tie_high TIEHIx1_ASAP7_75t_$primary_vt
set tie_low TIELOx1_ASAP7_75t_$primary_vt
set lockup_cell DLLx1_ASAP7_75t_$primary_vt
set scan_chain_count 8
set hold_buffer BUFx2_ASAP7_75t_$primary_vt

# The platform bars the HB delay cells with the other *xp* cells. Hold repair
# alone may use them, for the 50 ps of hold at the capture macros' pins.
set hold_cells [lmap cell {HB1xp67 HB2xp67 HB3xp67 HB4xp67} {format %s_ASAP7_75t_%s $cell $primary_vt}]
set port_buffer BUFx2_ASAP7_75t_$primary_vt
# The TAP stays out of the chains, so that it keeps its own clock in every
# mode; most of its registers have an asynchronous reset in any case.
set scan_excluded {^u_tap\W}
set fill_cells {}
foreach flavour $vt_flavours {
    set tag [string map {VT {}} $flavour]
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fill_cells ${cell}_ASAP7_75t_$tag
    }
}

# FILL
# Rows are filled with filler cells alone after routing, of each flavour, so
# that the implant of an SLVT cell's neighbourhood is filled alike; the
# netlists leave out every fill and decap cell.
set filler_cells {}
foreach flavour $vt_flavours {
    set tag [string map {VT {}} $flavour]
    lappend filler_cells FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}

# GDS
# The partition's stream comes in with the cells' own. The capture macro and
# the partition's register file have no layout and stay empty cells.
set cell_gds {}
foreach flavour $vt_flavours {
    set tag [string map {VT {}} $flavour]
    lappend cell_gds $platform_dir/gds/asap7sc7p5t_28_${tag}_220121a.gds
}
lappend cell_gds [file normalize build/rx_module/finish.gds]
set gds_allow_empty {fakeram7_64x256 fakeregfile_128x64}
set klayout_tech $platform_dir/KLayout/asap7.lyt

# LAYERS
# Signals are routed on M2 to M7 and reach the cells on M1; M8 and M9 carry
# only power.
set signal_layers M2-M7
set clock_layers M4-M7
set pin_layers_vertical {M3 M5}
set pin_layers_horizontal {M4}
set top_routing_layer M7

# ROUTING
# Hold is repaired again on the global routes with a margin just under zero:
# the repair then mends real misses alone, where a margin of 3 ps made it pad
# 1,400 ends, 683 of them PHY inputs with over 200 ps of hold. The ECO after
# extraction keeps half a picosecond.
set route_hold_margin -0.5
set eco_hold_margin 0.5

# On the global routes, the design repair also buffers every net that runs
# over the partitions and macros against its neighbours' switching, which no
# limit asks for: at this top it added 14,080 buffers and overflowed the
# capture channels. Slew and load are repaired after the tree instead.
set route_repair_design 0

# PLACEMENT
# The timing-driven placer keeps none of its own buffers. Kept, they put two
# buffers on each of the 2048 flit nets and pushed hundreds of them across the
# partitions into the south strip; repair after placement buffers only the
# nets that need it, where they run.
set place_density 0.60
set place_options {-keep_resize_below_overflow 0}
set place_repair_setup 1

# scan_en is held by case analysis in every mode, and the design repair
# leaves such nets alone unless told: the port buffer then drove the four
# partitions' scan_en pins over 450 um with a slew of 1 ns.
set place_repair_options {-case_ports}
set max_fanout 24
