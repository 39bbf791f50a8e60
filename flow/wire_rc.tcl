# Wire values fitted to the open extractor
# Written by scripts/wire_calibration.py from the final layout of release 1.0.1 (build/ical/final.def and final.spef).
# Capacitance in fF/um and resistance in kohm/um, as the platform's own file.
set_layer_rc -layer M2 -resistance 3.09594E-02 -capacitance 1.75661E-01
set_layer_rc -layer M3 -resistance 3.20435E-02 -capacitance 1.59449E-01
set_layer_rc -layer M4 -resistance 1.85200E-02 -capacitance 1.57446E-01
set_layer_rc -layer M5 -resistance 1.93876E-02 -capacitance 2.01577E-01
set_layer_rc -layer M6 -resistance 1.21844E-02 -capacitance 1.46253E-01
set_layer_rc -layer M7 -resistance 1.27827E-02 -capacitance 2.03903E-01
set_wire_rc -signal -resistance 2.13450E-02 -capacitance 1.72270E-01
