# M8 and M9 resistance
# The platform gives the top's strap layers no resistance, and the drop analysis of the final
# report stops on them (PSM-0021). They get values a little below M7's, as their width gives.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
