# Layer parasitics with every wire capacitance halved

set_layer_rc -layer li1 -resistance 7.176000e-02 -capacitance 7.495000e-05
set_layer_rc -layer met1 -resistance 8.929000e-04 -capacitance 8.618750e-05
set_layer_rc -layer met2 -resistance 8.929000e-04 -capacitance 6.811650e-05
set_layer_rc -layer met3 -resistance 1.567000e-04 -capacitance 1.074810e-04
set_layer_rc -layer met4 -resistance 1.567000e-04 -capacitance 7.406400e-05
set_layer_rc -layer met5 -resistance 1.781000e-05 -capacitance 7.704350e-05

set_layer_rc -via mcon -resistance 9.249146e-03
set_layer_rc -via via -resistance 4.500000e-03
set_layer_rc -via via2 -resistance 3.368786e-03
set_layer_rc -via via3 -resistance 3.766350e-04
set_layer_rc -via via4 -resistance 5.800000e-06

set_wire_rc -signal -layer met2
set_wire_rc -clock -layer met3
