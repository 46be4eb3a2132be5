# Bad case for the floorplan check: the bank routes up to M7 and puts its pins on the west edge
slc_bank_MAX_ROUTING_LAYER := M7
slc_bank_PIN_EDGE          := left
