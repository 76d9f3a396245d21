include = "signoff/dpin.toml"

# METAL-ONLY CHANGE
# A change after hand-off may rewire the spare cells on M2 to M7 and nothing
# else. Its layout is given as -D layout_def=FILE and is compared with the
# released route DEF, named by -D released_def=FILE when it is kept apart.
[vars]
released_def = "build/dpin/eco/eco.def"

[frozen]
start = "$released_def"
keep = ["base_layers", "pins", "pin_order", "outline"]
reason = "a metal-only change keeps every cell, fill and tap where the released layout has it, and the cell's pins and outline"
