# The metal-only ECO on the final database (make spare-eco), judged by every
# check of the block with the base layers held to the start. make
# spare-eco-signoff runs it with -D layout=spare_eco/final.
include = "signoff/bojnurd.toml"

[frozen]
start = "build/flow/final.odb"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M8", "V8", "M9"]
reason = "a metal-only ECO wires spare cells in on M1 to M7, so every cell and filler, the pins and their order, the outline, the clock tree's cells and sinks, and the grid on M8 and M9 stay as they are"
