set_wire_rc -clock -resistance 5.578629e-04 -capacitance 1.644320e-04
estimate_parasitics -placement
