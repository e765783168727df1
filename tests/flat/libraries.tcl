# ASAP7 Liberty of one corner: the flow's LVT and SLVT lists, the RVT buffers
# that drive the ports in the SDC, and the macros' typical views

proc flat_libraries {corner} {
  set tag [dict get {slow SS fast FF} $corner]
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set names {}
  foreach vt {LVT SLVT} {
    lappend names \
      asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz \
      asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
      asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz \
      asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib \
      asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
  }
  lappend names asap7sc7p5t_INVBUF_RVT_${tag}_nldm_220122.lib.gz fakeregfile_128x64.lib fakeram7_256x32.lib
  set paths {}
  foreach name $names {
    lappend paths $lib_dir/$name
  }
  return $paths
}
