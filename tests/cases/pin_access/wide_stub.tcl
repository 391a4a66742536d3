set pin_access(pins) all
set pin_access(stub_width) 0.40
