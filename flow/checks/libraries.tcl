# Liberty of one ASAP7 corner for the project's own timing scripts (sta)

# The kit's ICG cells time CLK to GCLK only "when (ENA) + (!ENA * SE)". The timer drops that
# arc once scan_en is held at 1 by case analysis, which leaves every gated flop unclocked in
# shift. We read a copy of each sequential library without the condition, because the arc
# exists whatever ENA is.
proc read_corner_libraries {corner folder} {
  set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  file mkdir $folder
  foreach vt {RVT LVT SLVT} {
    foreach family {AO INVBUF OA SIMPLE} {
      set found [lsort [glob -nocomplain $nldm/asap7sc7p5t_${family}_${vt}_${corner}_nldm_2*.lib.gz]]
      if {![llength $found]} {
        error "no $family $vt library at $corner"
      }
      read_liberty [lindex $found 0]
    }
    set source $nldm/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    set handle [open $source]
    set text [read $handle]
    close $handle
    set count [regsub -all {\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text "" text]
    if {$count == 0} {
      error "$source has no ICG arc condition to remove"
    }
    set copy $folder/[file tail $source]
    set handle [open $copy w]
    puts -nonewline $handle $text
    close $handle
    read_liberty $copy
  }
  read_liberty $nldm/fakeregfile_128x64.lib
  read_liberty $nldm/fakeram_256x64.lib
}
