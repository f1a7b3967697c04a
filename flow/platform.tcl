# ------------------------------------------------------------------
# platform.tcl
# ASAP7 libraries, layers and parasitics
# ------------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM

# Threshold flavours, first one gives flops and clock buffers
set vt_flavours {L R SL}

# ==================================================================
# Files
# ==================================================================
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt $vt_flavours {
    lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macro_lefs [list \
    $platform_dir/lef/fakeram_256x128.lef \
    $platform_dir/lef/fakeregfile_64x64.lef]

# Liberty by corner: SS 0.63 V 100 C, TT 0.70 V 0 C, FF 0.77 V 25 C
proc corner_libs {corner} {
    global lib_dir vt_flavours
    set files {}
    foreach vt $vt_flavours {
        foreach group {AO INVBUF OA SIMPLE} {
            set date [expr {$group eq "INVBUF" ? "220122" : "211120"}]
            lappend files $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_${date}.lib.gz
        }
        lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
    }
    return $files
}

# The SRAMs have a typical view only, used at every corner
set macro_libs [list \
    $lib_dir/fakeram_256x128.lib \
    $lib_dir/fakeregfile_64x64.lib]

set site           asap7sc7p5t
set row_height     0.270
set site_width     0.054
set tap_master     TAPCELL_ASAP7_75t_L
set tie_hi         {TIEHIx1_ASAP7_75t_L H}
set tie_lo         {TIELOx1_ASAP7_75t_L L}

# Fill of every flavour, because each row segment keeps the implant of
# its neighbours
set fill_masters {}
foreach vt $vt_flavours {
    lappend fill_masters FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

# Cells kept out of synthesis and repair. The xp sizes are too weak for
# this clock and DFFHQx4 has no scan twin.
set dont_use_cells {
    *x1p*_ASAP7*
    *xp*_ASAP7*
    DFFHQx4_ASAP7*
    DFFLQ*_ASAP7*
}

# Scan flops and clock gates enter only through scan swap and the RTL
# wrappers, so synthesis never maps to them
set synth_dont_use_cells [concat $dont_use_cells SDF*_ASAP7* ICG*_ASAP7*]
