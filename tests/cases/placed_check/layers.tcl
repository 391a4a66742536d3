set place(signal_layers) met1-met5
