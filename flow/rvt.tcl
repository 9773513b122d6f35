# RVT
# Only the Vt recovery after the last ECO round picks RVT cells, so their abstracts and Liberty
# join a session from there on. Each RVT view is the LVT view's name with the flavor changed; the
# cells of the three flavors share their outlines and pins, and differ in the implant layers alone.
set rvt_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
dict for {corner libs} $corner_libs {
  foreach lib $libs {
    if {[string match *_LVT_* [file tail $lib]]} {
      dict lappend corner_libs $corner [string map {_LVT_ _RVT_} $lib]
    }
  }
}

proc pfe_read_rvt_lef {} {
  if {[[ord::get_db] findLib [file rootname [file tail $::rvt_lef]]] eq "NULL"} {
    read_lef -library $::rvt_lef
  }
}
