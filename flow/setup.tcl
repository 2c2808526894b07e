# ----------------------------------------------------------------------
# setup.tcl : libraries, corners, parasitics and layers
# ----------------------------------------------------------------------

set design   svct
set platform $::env(PLATFORM_DIR)
set results  $::env(RESULTS_DIR)
set lib_dir  $platform/lib/NLDM

# ----------------------------------------------------------------------
# Technology and cells
# ----------------------------------------------------------------------

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_128x64.lef

# ----------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------

# Setup is judged at ss, hold at ss and ff. The SRAMs have one typical
# view, which serves both corners under its own derate. A timing view is
# written with its own corner alone, because with both loaded the fast
# view would take the slow clock-to-output.
set corners {ss ff}
if {[info exists ::env(VIEW_CORNER)]} {
    set corners $::env(VIEW_CORNER)
}
define_corners {*}$corners
foreach corner $corners {
    set tag [string toupper $corner]
    foreach vt {LVT SLVT} {
        foreach group {AO INVBUF OA SIMPLE SEQ} {
            read_liberty -corner $corner [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib*]
        }
    }
    read_liberty -corner $corner $lib_dir/fakeram_256x64.lib
    read_liberty -corner $corner $lib_dir/fakeram7_128x64.lib
}

# ----------------------------------------------------------------------
# Design settings
# ----------------------------------------------------------------------

# Parasitics, layers and barred cells need a design, so every stage
# applies them once its netlist or database is read.
proc design_settings {} {
    global platform

    # parasitics
    source $platform/setRC.tcl

    # The platform prices clock wires at 51 ohm/um. The tree is routed on
    # M5 and above, where M5 has 19, so clock estimates take M5 instead.
    set_wire_rc -clock -layer M5

    # M8 and M9 carry only the grid and have no resistance in the
    # platform, which stops the drop analysis. The values are those of the
    # extraction rules.
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3

    # Signals may use M1 to M7. M1 holds the cell pins and rails, so routes
    # start on M2. M8 and M9 carry power only.
    set_routing_layers -signal M2-M7 -clock M4-M7

    # Small drive strengths crowd the routes, and every sequential cell
    # but the scan twins of scan.tcl is kept out. The clock gates come with
    # the netlist and are barred only from new use.
    set_dont_use {
        *x1p*_ASAP7* *xp*_ASAP7*
        DFFHQx4_* DFFL* DFFASRHQN* DHL* DLL* ICG*
        DFFHQN*_ASAP7_75t_SL SDF*_ASAP7_75t_SL
    }
}

# ----------------------------------------------------------------------
# Stage helpers
# ----------------------------------------------------------------------

# Each stage reads the previous database and writes its own, with a DEF
# for the tools that cannot read the database.
proc save_stage {stage} {
    global results design
    file mkdir $results/$stage
    write_db  $results/$stage/$design.odb
    write_def $results/$stage/$design.def
}

proc load_stage {stage} {
    global results design
    read_db $results/$stage/$design.odb
    design_settings
}
