# The global route stage sources flow/sram_pin_access.tcl, which its own stamp does not list, so
# the script gets a content stamp of its own that the stage's database depends on.
$(STAMPS)/sram_pin_access.sum: FORCE
	$(call refresh,sha256sum flow/sram_pin_access.tcl)

$(FLOW_DIR)/8_global_route.odb: $(STAMPS)/sram_pin_access.sum
