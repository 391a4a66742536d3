set rules(reserved_keepout) spacing
