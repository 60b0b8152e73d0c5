# Resistance of the grid layers
# The platform gives M8 and M9 none. The values are the extraction rules' figures
# per micron for the two layers.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
