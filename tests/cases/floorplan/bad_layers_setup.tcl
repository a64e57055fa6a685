set signal_layers M2-M7
set clock_layers M4-M6
set pin_layers_vertical {M3 M5}
set pin_layers_horizontal {M4}
set top_routing_layer M6
