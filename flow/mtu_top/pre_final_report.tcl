# mtu_top before the final report

# The platform gives M8 and M9 no resistance, which stops the drop analysis
# (PSM-0021) on a grid that uses them. The values are the kit's extraction
# rules', in kohm/um like the platform's own.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
