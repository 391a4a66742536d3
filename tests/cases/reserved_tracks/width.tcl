set rules(reserved_keepout) width
