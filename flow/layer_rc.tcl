# wire parasitics for the estimates before extraction
# These are the platform's values except Metal5 capacitance. The platform gives Metal5
# 0.086 fF/um, while 960 nets of release 1.0 routed mostly on Metal5 extract at 0.196 fF/um
# (least squares over every net of 200 um or more), and the long nets to the macro strips
# run there. Metal2 to Metal4 agree with the extraction within 10%. The Metal5 value is
# scaled like the extraction in flow/eco_parasitics.tcl, 1.12 at the slow corner and 0.88
# at the fast one, and a session with one corner takes the slow value.

# metal
set_layer_rc -layer Metal1 -resistance 8.54576E-03 -capacitance 1E-10
set_layer_rc -layer Metal2 -resistance 2.53519E-03 -capacitance 1.69121E-04
set_layer_rc -layer Metal3 -resistance 1.54329E-03 -capacitance 1.82832E-04
set_layer_rc -layer Metal4 -resistance 6.31424E-04 -capacitance 1.66454E-04
if {[sta::multi_scene]} {
  set_layer_rc -layer Metal5 -resistance 6.84051E-04
  set_layer_rc -corner slow -layer Metal5 -capacitance 2.19E-04
  set_layer_rc -corner fast -layer Metal5 -capacitance 1.72E-04
} else {
  set_layer_rc -layer Metal5 -resistance 6.84051E-04 -capacitance 2.19E-04
}

# placement estimate
set_wire_rc -signal -resistance 2.07259E-03 -capacitance 1.73072E-04
set_wire_rc -clock -resistance 2.48603E-03 -capacitance 1.44812E-04

# vias
foreach via {Via1 Via2 Via3 Via4} {
  set_layer_rc -via $via -resistance 2.0E-03
}
set_layer_rc -via TopVia1 -resistance 0.4E-03
set_layer_rc -via TopVia2 -resistance 0.22E-03
