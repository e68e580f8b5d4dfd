# M8 AND M9 RESISTANCE
# The platform gives the two supply layers no resistance, which stops the drop analysis. The values are the
# extraction rules' sheet resistance per um of the straps' width.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
