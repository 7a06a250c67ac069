# Liberty of one corner: the kit's LVT, RVT and SLVT cells and the register files' typical view

proc read_corner_libs {platform corner} {
  set processes {slow SS fast FF typical TT}
  if {![dict exists $processes $corner]} {
    error "corner is '$corner', where slow, fast or typical is expected"
  }
  set process [dict get $processes $corner]
  set lib_dir $platform/lib/NLDM
  foreach vt {LVT RVT SLVT} {
    foreach name [list AO_${vt}_${process}_nldm_211120.lib.gz INVBUF_${vt}_${process}_nldm_220122.lib.gz \
                    OA_${vt}_${process}_nldm_211120.lib.gz SIMPLE_${vt}_${process}_nldm_211120.lib.gz \
                    SEQ_${vt}_${process}_nldm_220123.lib] {
      read_liberty $lib_dir/asap7sc7p5t_$name
    }
  }
  set macro_libs [lsort [glob -nocomplain $lib_dir/fakeregfile_*.lib]]
  if {![llength $macro_libs]} {
    error "no register-file library in $lib_dir"
  }
  foreach lib $macro_libs {
    read_liberty $lib
  }
}
