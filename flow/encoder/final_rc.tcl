# Resistance of the upper straps

# The platform gives M8 and M9 no resistance, which stops the flow's drop analysis (PSM-0021).
# Set them to the extraction rules' values per square.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
