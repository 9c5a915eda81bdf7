# Resistance of the M8 and M9 straps for the final report's drop analysis

# The platform gives them none, which stops the analysis. These are the extraction
# rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
