set_wire_rc -clock -resistance 7.6566e-04 -capacitance 1.6095e-04
