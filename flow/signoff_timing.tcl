# STANDARD CELL VIEWS
# Sign-off times the cells with the platform's Liberty (revision 0.1.3), in
# which every input has one capacitance. The kit's revision 0.1.4, which the
# flow links, gives each input a range of about 8%, and the timer loads late
# paths with its top and early paths with its bottom, 0.20 ns of setup on the
# best-S loop. The platform's files are read as corner views only, so the
# resizer still chooses among the kit's cells. The timer warns that these
# libraries exist already (STA-1140), and that a few arcs which the revisions
# split apart (a21o B1, mux2 S, mux4 S0 and S1) keep the kit's tables (STA-1111).
set signoff_views {
  slow sg13g2_stdcell_slow_1p08V_125C
  fast sg13g2_stdcell_fast_1p32V_m40C
}
dict for {corner view} $signoff_views {
  read_liberty -corner $corner $::env(PLATFORM_DIR)/lib/$view.lib
}

# RC CORNERS
# Sign-off extracts once and times the slow corner with every capacitance
# scaled by 1.12 and the fast corner by 0.88 (the C_UNIT of its SPEF), with the
# resistance as extracted.
set ::signoff_cap_scale {slow 1.12 fast 0.88}

# estimates, from the platform's layer and wire values
set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
set rc_lines [split [read $rc_file] \n]
close $rc_file
dict for {corner scale} $::signoff_cap_scale {
  foreach line $rc_lines {
    if {![regexp {^\s*set_(layer|wire)_rc\s} $line]} {
      continue
    }
    foreach option {-capacitance -h_capacitance -v_capacitance} {
      set at [expr {[lsearch -exact $line $option] + 1}]
      if {$at > 0} {
        lset line $at [expr {[lindex $line $at] * $scale}]
      }
    }
    {*}$line -corner $corner
  }
}

# extracted parasitics, one scaled copy for each corner
proc read_signoff_spef {spef} {
  set handle [open $spef]
  set text [read $handle]
  close $handle
  if {![regexp -line {^\*C_UNIT\s+(\S+)\s+(\S+)\s*$} $text line unit name]} {
    error "read_signoff_spef: no *C_UNIT line in $spef"
  }
  dict for {corner scale} $::signoff_cap_scale {
    set copy [file tempfile path cck_$corner.spef]
    regsub -line {^\*C_UNIT\s.*$} $text "*C_UNIT [expr {$unit * $scale}] $name" scaled
    puts -nonewline $copy $scaled
    close $copy
    read_spef -corner $corner $path
    file delete $path
  }
}
