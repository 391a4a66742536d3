Clock trunk layers
==================

The trunk-layer check splits the clk trunk's wires and vias below met3 into pin access (the via
stack and its pads within a trunk buffer's or clock gate's pin, widened by 0.10 um) and runs (every
other shape off met3 and met4). Runs must be 0. The trials below were made on the routed database
of the build of commit e4a7c89 (run sram-interface-2), each
routing the 244 trunk nets again and counting with the check.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Runs (via1, via2, met1, met2)
     - Pin access (pads, vias)
     - Router markers
   * - 1. Layer range met3 to met4 set on each trunk net, double-width rule on met3 and met4 (the
       flow as it stood)
     - 937 (60, 411, 68, 398)
     - 2,946 (752, 2,194)
     - 72
   * - 2. The same without the double-width rule
     - 388 (9, 291, 12, 76)
     - 3,201 (821, 2,380)
     - 72
   * - 3. As 2, with the router keeping access vias up to met2 inside the pins
       (-via_in_pin_bottom_layer li1, -via_in_pin_top_layer met2)
     - 388 (9, 291, 12, 76)
     - 3,201 (821, 2,380)
     - 72

The runs left after attempt 2 are almost all a via2 one met3 track away from the pin, reached by a
short met2 wire (0.3 to 1.1 um), at the root, hub and driver buffers in the channels and at the
band edges. The router takes the nearest free met3 track, and a pin of a clkbuf_16 lies under one
track only when its row's phase to the met3 grid allows it. The via-in-pin setting did not change
a single shape, so the router already kept its vias inside the pins where it could. The clk port's
own via onto its met2 pin counts as a run, as the specification states.

A build with the trunk at single width from the tree on (commit eb8e03b, with other changes)
routed worse as a whole, with six shorts and a hold miss, so the released flow keeps the
double-width rule and its 937 runs, which stay open in the list of open items.
