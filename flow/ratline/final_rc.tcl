# Resistance of the mesh layers

# Give M8 and M9 the extraction rules' resistance. The platform leaves it
# at zero, and the power analysis of the final report stops on that
# (PSM-0021).
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
