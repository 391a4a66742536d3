set pin_access(pins) all
