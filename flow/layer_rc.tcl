# wires as the platform gives them
source $::env(PLATFORM_DIR)/setRC.tcl

# cuts at the technology LEF's resistance; the platform's values are a tenth of it and go into the
# database, where extraction takes them, so long nets with many vias read up to 1.4 ns fast
# against sign-off
foreach {via ohms} {Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  set_layer_rc -via $via -resistance [expr { $ohms / 1000.0 }]
}
