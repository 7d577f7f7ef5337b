# Top routing additions

# Give the power layers a resistance
# The platform leaves M8 and M9 without one, which stops extraction and
# power analysis. The values are those of the kit's extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
