# the platform gives M8 and M9 no resistance; use the extraction rules'
# values (ohm per square) so that the final report's drop analysis runs
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
