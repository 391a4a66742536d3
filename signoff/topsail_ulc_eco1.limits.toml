# the block's limits hold for each of its ECOs
include = "signoff/topsail_ulc.limits.toml"
