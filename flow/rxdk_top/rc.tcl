source $::platform_dir/setRC.tcl

# The platform gives M8 and M9 no resistance, which stops the power-grid
# analysis, so they take the values of the extraction rules.
set_layer_rc -layer M8 -resistance 8.44656e-3
set_layer_rc -layer M9 -resistance 8.89465e-3
