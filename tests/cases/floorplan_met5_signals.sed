# the flow's settings let signals onto met5
s/^set signal_layers .*/set signal_layers met1-met5/
