# LAYER RC
# Fitted to the extraction of the second A0 build's route over 71,980 signal nets (runs/estimate-gap.rst). The
# platform's values left the global-route estimate 8.7 ps optimistic at the worst setup path and M7's capacitance at
# two thirds of extraction; with these the gap was 2.4 ps, and 3.3 ps on an independent route.
set_layer_rc -layer M2 -resistance 3.25821E-02 -capacitance 1.92434E-01
set_layer_rc -layer M3 -resistance 3.24193E-02 -capacitance 1.56039E-01
set_layer_rc -layer M4 -resistance 1.93736E-02 -capacitance 1.91371E-01
set_layer_rc -layer M5 -resistance 1.93890E-02 -capacitance 1.77239E-01
set_layer_rc -layer M6 -resistance 1.24658E-02 -capacitance 1.23874E-01
set_layer_rc -layer M7 -resistance 1.27828E-02 -capacitance 2.07916E-01
