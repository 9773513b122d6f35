include = ["signoff/pfe.toml"]

# FROZEN BASE
# A metal-only change starts from the routed database of the frozen release, rebuilt in
# build/pfe_base, and writes its result under the names that signoff/pfe.toml reads in build/pfe.
# The cells keep their masters and places, fill and spares included. The ports, the pin shapes
# and the outline stay, and so does the clock tree, since the spare flops are on clk already. The
# router may use every signal layer up to M7, and V7 to M9 carry the supply mesh alone.
[frozen]
start = "build/pfe_base/6_vt.odb"
keep = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]
