# ------------------------------------------------------------------
# drill.toml : sign-off of the spare-cell drill
# ------------------------------------------------------------------

# The drill is the metal-only fix of the idle offer on a base built from
# the RTL of release 1.3 with the spare cells of release 1.4. It is judged
# with --only frozen,equiv,rtl, the layout and synthesis folders given by
# make drill-signoff.
include = "signoff/ogallala_pbm.toml"
name    = "ogallala_pbm-drill"

[vars]
base = "build/drill/final"

# The base layers and every cell of the drill base stay as they are made.
# The fix uses spare cells and pin moves alone, on Metal1 to Metal5.
[frozen]
start  = "$base/ogallala_pbm.def"
keep   = ["base_layers", "placement", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "the drill mends the idle offer in metal only, with spare cells and pin moves on the drill base"
