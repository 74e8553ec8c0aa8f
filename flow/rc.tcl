# Wire RC for placement estimates

# These are the OpenROAD platform's per-layer figures for this kit, fitted
# against extraction. Its fit gave Metal1 a negative capacitance, which is
# held at a tiny positive value instead.
#
# Sign-off extracts the slow corner at 1.12 times the nominal capacitance
# and the fast corner at 0.88 times, as write_corner_parasitics does, so the
# estimates of each corner are scaled alike. With the nominal figures at
# both corners, global route's repair left 41 slew and 32 capacitance
# misses at the top that only the extracted layout showed (run hub-route).
set layer_capacitance {Metal1 1e-10 Metal2 1.69121E-04 Metal3 1.82832E-04 Metal4 1.66454E-04 Metal5 8.57431E-05}

# The global-route estimate joins every pin to the centre of its 7.2 um
# gcell on Metal2, about 3.7 um a pin, which the lane's many short nets
# don't have once routed. The lane's figures are fitted to its own release
# 1.1 extraction on those routes (run grt-estimate). The fit puts Metal2 at
# 0.98E-04, well below the wire's, and it is held at 1.10E-04 so that the
# lane's critical endpoints stay on the pessimistic side. The top keeps the
# platform's figures, because the lane's read its worst paths about 0.3 ns
# optimistic.
if {$level eq "acq_lane"} {
  set layer_capacitance {Metal1 1e-10 Metal2 1.10E-04 Metal3 1.57E-04 Metal4 1.40E-04 Metal5 1.49E-04}
}

foreach corner $corners {
  set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
  set corner_args [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  foreach {layer resistance} {
    Metal1 8.54576E-03
    Metal2 2.53519E-03
    Metal3 1.54329E-03
    Metal4 6.31424E-04
    Metal5 6.84051E-04
  } {
    set capacitance [dict get $layer_capacitance $layer]
    set_layer_rc {*}$corner_args -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}]
  }
  set_wire_rc {*}$corner_args -signal -resistance 2.07259E-03 -capacitance [expr {1.73072E-04 * $scale}]
  set_wire_rc {*}$corner_args -clock -resistance 2.48603E-03 -capacitance [expr {1.44812E-04 * $scale}]
}

set_layer_rc -via Via1 -resistance 2.0E-3
set_layer_rc -via Via2 -resistance 2.0E-3
set_layer_rc -via Via3 -resistance 2.0E-3
set_layer_rc -via Via4 -resistance 2.0E-3
set_layer_rc -via TopVia1 -resistance 0.4E-3
set_layer_rc -via TopVia2 -resistance 0.22E-3
