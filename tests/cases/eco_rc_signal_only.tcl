# Placement RC with the average signal wire alone and no layer of its own.
set_wire_rc -signal -resistance 2.0e-03 -capacitance 1.7e-04
