# ----------------------------------------------------------------------------
# platform.tcl  ASAP7 libraries and views for the chosen Vt flavours
# ----------------------------------------------------------------------------

set platform(dir)      $::env(FLOW_HOME)/platforms/asap7
set platform(tech_lef) $platform(dir)/lef/asap7_tech_1x_201209.lef
set platform(tracks)   $platform(dir)/openRoad/make_tracks.tcl
set platform(rc)       $platform(dir)/setRC.tcl
set platform(site)     asap7sc7p5t

# Flavour suffixes of the cell names and the file names
set platform(suffix,RVT)  R
set platform(suffix,LVT)  L
set platform(suffix,SLVT) SL

# ----------------------------------------------------------------------------
# Liberty at one corner
# ----------------------------------------------------------------------------
proc platform_libs {corner flavours} {
    global platform
    set libs {}
    foreach vt $flavours {
        set nldm $platform(dir)/lib/NLDM
        lappend libs $nldm/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
        lappend libs $nldm/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
        lappend libs $nldm/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
        lappend libs $nldm/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
        lappend libs $nldm/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    }
    return $libs
}

# ----------------------------------------------------------------------------
# Cell LEFs
# ----------------------------------------------------------------------------
proc platform_lefs {flavours} {
    global platform
    set lefs {}
    foreach vt $flavours {
        lappend lefs $platform(dir)/lef/asap7sc7p5t_28_$platform(suffix,$vt)_1x_220121a.lef
    }
    return $lefs
}
