# ---------------------------------------------------------------
# platform.tcl
# IHP SG13G2 views, corners and layers
# ---------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# Cell views
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef

set corners              {slow fast}
set cell_lib(slow)       $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set cell_lib(fast)       $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set cell_lib(typ)        $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set macro_corner(slow)   slow_1p08V_125C
set macro_corner(fast)   fast_1p32V_m55C
set macro_corner(typ)    typ_1p20V_25C

# The platform bars the scan clock gate as well, but the RTL instantiates
# sg13g2_slgcp_1 itself, so it stays out of this list.
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

set tie_high_cell  {sg13g2_tiehi L_HI}
set tie_low_cell   {sg13g2_tielo L_LO}
set buffer_cell    {sg13g2_buf_1 A X}
set site           CoreSite
set row_height     3.78
set site_width     0.48

# Views of a kit macro or of a placed partition
proc macro_views {name} {
    global sram_dir macro_corner
    if {[string match RM_IHPSG13_* $name]} {
        set views [dict create lef $sram_dir/lef/$name.lef]
        foreach corner {slow fast typ} {
            dict set views lib,$corner $sram_dir/lib/${name}_$macro_corner($corner).lib
        }
        return $views
    }
    set kind abstract
    if {[info exists ::env(PARTITION_VIEWS)]} { set kind $::env(PARTITION_VIEWS) }
    set dir $::env(BUILD_DIR)/$name/$kind
    set views [dict create lef $dir/$name.lef]
    foreach corner {slow fast typ} {
        dict set views lib,$corner $dir/${name}_$corner.lib
    }
    return $views
}

# Libraries and LEFs for one session
proc read_views {macros {corner_list ""}} {
    global tech_lef cell_lef cell_lib corners
    if {$corner_list eq ""} { set corner_list $corners }
    read_lef $tech_lef
    read_lef $cell_lef
    foreach macro $macros { read_lef [dict get [macro_views $macro] lef] }
    if {[llength $corner_list] > 1} {
        define_corners {*}$corner_list
        foreach corner $corner_list {
            read_liberty -corner $corner $cell_lib($corner)
            foreach macro $macros { read_liberty -corner $corner [dict get [macro_views $macro] lib,$corner] }
        }
    } else {
        read_liberty $cell_lib($corner_list)
        foreach macro $macros { read_liberty [dict get [macro_views $macro] lib,$corner_list] }
    }
}

# Routing tracks and layers
proc set_layers {min_layer max_layer} {
    # The platform's own tracks miss the cell grid, so Metal1 to Metal5
    # get the site pitch in x and the row pitch fraction in y.
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
        make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
    }
    make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
    make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0
    set_routing_layers -signal $min_layer-$max_layer -clock $min_layer-$max_layer
}

# Wire parasitics for estimates
# The layer values replace the platform's, which gave Metal5 and TopMetal1,
# the layers of the long top nets, about 0.6 of their extracted capacitance
# and every via a tenth of its LEF resistance. They are per unit of global
# route length, fitted to the extracted nets of the routed top that are
# longer than 300 um. The slow and fast corners take 12% more and less
# capacitance, as in the final timing. Placement keeps the platform's
# wire values.
set layer_rc {
    Metal1    6.9e-4  1.5e-4
    Metal2    4.4e-4  1.3e-4
    Metal3    4.4e-4  1.7e-4
    Metal4    4.4e-4  1.45e-4
    Metal5    4.4e-4  1.75e-4
    TopMetal1 1.26e-5 1.7e-4
}
set via_resistance    {Via1 2.0e-2 Via2 2.0e-2 Via3 2.0e-2 Via4 2.0e-2 TopVia1 4.0e-3 TopVia2 2.2e-3}
set capacitance_scale {slow 1.12 fast 0.88}

proc set_wire_parasitics {} {
    global platform_dir layer_rc via_resistance capacitance_scale
    source $platform_dir/setRC.tcl
    foreach scene [sta::scenes] {
        set scale 1.0
        if {[dict exists $capacitance_scale $scene]} { set scale [dict get $capacitance_scale $scene] }
        foreach {layer resistance capacitance} $layer_rc {
            set_layer_rc -corner $scene -layer $layer -resistance $resistance \
                -capacitance [expr {$capacitance * $scale}]
        }
    }
    foreach {via resistance} $via_resistance { set_layer_rc -via $via -resistance $resistance }
}
