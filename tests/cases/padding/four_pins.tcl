set rules(padded_min_signal_pins) 4
