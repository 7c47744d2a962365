include = ["signoff/drava.limits.toml", "signoff/common.toml"]
design = "design.json"

[files]
synth = "build/metal/synth/drava.v"
def = "build/metal/final.def"
gds = "build/metal/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# fed at the encoder's bumps above the block, not over every strap: each rail on a 54 um square array, VSS half a
# pitch off VDD in x and y, and each 16 um pad taken at the nine crossings of its net's M9 and M8 straps beneath it
[power]
sources.VDD = [
    ["M9", 11.82, 11.82], ["M9", 17.82, 11.82], ["M9", 23.82, 11.82],
    ["M9", 11.82, 17.82], ["M9", 17.82, 17.82], ["M9", 23.82, 17.82],
    ["M9", 11.82, 23.82], ["M9", 17.82, 23.82], ["M9", 23.82, 23.82],
    ["M9", 65.82, 11.82], ["M9", 71.82, 11.82], ["M9", 77.82, 11.82],
    ["M9", 65.82, 17.82], ["M9", 71.82, 17.82], ["M9", 77.82, 17.82],
    ["M9", 65.82, 23.82], ["M9", 71.82, 23.82], ["M9", 77.82, 23.82],
    ["M9", 119.82, 11.82], ["M9", 125.82, 11.82], ["M9", 131.82, 11.82],
    ["M9", 119.82, 17.82], ["M9", 125.82, 17.82], ["M9", 131.82, 17.82],
    ["M9", 119.82, 23.82], ["M9", 125.82, 23.82], ["M9", 131.82, 23.82],
    ["M9", 173.82, 11.82], ["M9", 179.82, 11.82], ["M9", 185.82, 11.82],
    ["M9", 173.82, 17.82], ["M9", 179.82, 17.82], ["M9", 185.82, 17.82],
    ["M9", 173.82, 23.82], ["M9", 179.82, 23.82], ["M9", 185.82, 23.82],
    ["M9", 11.82, 65.82], ["M9", 17.82, 65.82], ["M9", 23.82, 65.82],
    ["M9", 11.82, 71.82], ["M9", 17.82, 71.82], ["M9", 23.82, 71.82],
    ["M9", 11.82, 77.82], ["M9", 17.82, 77.82], ["M9", 23.82, 77.82],
    ["M9", 65.82, 65.82], ["M9", 71.82, 65.82], ["M9", 77.82, 65.82],
    ["M9", 65.82, 71.82], ["M9", 71.82, 71.82], ["M9", 77.82, 71.82],
    ["M9", 65.82, 77.82], ["M9", 71.82, 77.82], ["M9", 77.82, 77.82],
    ["M9", 119.82, 65.82], ["M9", 125.82, 65.82], ["M9", 131.82, 65.82],
    ["M9", 119.82, 71.82], ["M9", 125.82, 71.82], ["M9", 131.82, 71.82],
    ["M9", 119.82, 77.82], ["M9", 125.82, 77.82], ["M9", 131.82, 77.82],
    ["M9", 173.82, 65.82], ["M9", 179.82, 65.82], ["M9", 185.82, 65.82],
    ["M9", 173.82, 71.82], ["M9", 179.82, 71.82], ["M9", 185.82, 71.82],
    ["M9", 173.82, 77.82], ["M9", 179.82, 77.82], ["M9", 185.82, 77.82],
    ["M9", 11.82, 119.82], ["M9", 17.82, 119.82], ["M9", 23.82, 119.82],
    ["M9", 11.82, 125.82], ["M9", 17.82, 125.82], ["M9", 23.82, 125.82],
    ["M9", 11.82, 131.82], ["M9", 17.82, 131.82], ["M9", 23.82, 131.82],
    ["M9", 65.82, 119.82], ["M9", 71.82, 119.82], ["M9", 77.82, 119.82],
    ["M9", 65.82, 125.82], ["M9", 71.82, 125.82], ["M9", 77.82, 125.82],
    ["M9", 65.82, 131.82], ["M9", 71.82, 131.82], ["M9", 77.82, 131.82],
    ["M9", 119.82, 119.82], ["M9", 125.82, 119.82], ["M9", 131.82, 119.82],
    ["M9", 119.82, 125.82], ["M9", 125.82, 125.82], ["M9", 131.82, 125.82],
    ["M9", 119.82, 131.82], ["M9", 125.82, 131.82], ["M9", 131.82, 131.82],
    ["M9", 173.82, 119.82], ["M9", 179.82, 119.82], ["M9", 185.82, 119.82],
    ["M9", 173.82, 125.82], ["M9", 179.82, 125.82], ["M9", 185.82, 125.82],
    ["M9", 173.82, 131.82], ["M9", 179.82, 131.82], ["M9", 185.82, 131.82]
]
sources.VSS = [
    ["M9", 38.82, 38.82], ["M9", 44.82, 38.82], ["M9", 50.82, 38.82],
    ["M9", 38.82, 44.82], ["M9", 44.82, 44.82], ["M9", 50.82, 44.82],
    ["M9", 38.82, 50.82], ["M9", 44.82, 50.82], ["M9", 50.82, 50.82],
    ["M9", 92.82, 38.82], ["M9", 98.82, 38.82], ["M9", 104.82, 38.82],
    ["M9", 92.82, 44.82], ["M9", 98.82, 44.82], ["M9", 104.82, 44.82],
    ["M9", 92.82, 50.82], ["M9", 98.82, 50.82], ["M9", 104.82, 50.82],
    ["M9", 146.82, 38.82], ["M9", 152.82, 38.82], ["M9", 158.82, 38.82],
    ["M9", 146.82, 44.82], ["M9", 152.82, 44.82], ["M9", 158.82, 44.82],
    ["M9", 146.82, 50.82], ["M9", 152.82, 50.82], ["M9", 158.82, 50.82],
    ["M9", 200.82, 38.82], ["M9", 206.82, 38.82], ["M9", 212.82, 38.82],
    ["M9", 200.82, 44.82], ["M9", 206.82, 44.82], ["M9", 212.82, 44.82],
    ["M9", 200.82, 50.82], ["M9", 206.82, 50.82], ["M9", 212.82, 50.82],
    ["M9", 38.82, 92.82], ["M9", 44.82, 92.82], ["M9", 50.82, 92.82],
    ["M9", 38.82, 98.82], ["M9", 44.82, 98.82], ["M9", 50.82, 98.82],
    ["M9", 38.82, 104.82], ["M9", 44.82, 104.82], ["M9", 50.82, 104.82],
    ["M9", 92.82, 92.82], ["M9", 98.82, 92.82], ["M9", 104.82, 92.82],
    ["M9", 92.82, 98.82], ["M9", 98.82, 98.82], ["M9", 104.82, 98.82],
    ["M9", 92.82, 104.82], ["M9", 98.82, 104.82], ["M9", 104.82, 104.82],
    ["M9", 146.82, 92.82], ["M9", 152.82, 92.82], ["M9", 158.82, 92.82],
    ["M9", 146.82, 98.82], ["M9", 152.82, 98.82], ["M9", 158.82, 98.82],
    ["M9", 146.82, 104.82], ["M9", 152.82, 104.82], ["M9", 158.82, 104.82],
    ["M9", 200.82, 92.82], ["M9", 206.82, 92.82], ["M9", 212.82, 92.82],
    ["M9", 200.82, 98.82], ["M9", 206.82, 98.82], ["M9", 212.82, 98.82],
    ["M9", 200.82, 104.82], ["M9", 206.82, 104.82], ["M9", 212.82, 104.82],
    ["M9", 38.82, 146.82], ["M9", 44.82, 146.82], ["M9", 50.82, 146.82],
    ["M9", 38.82, 152.82], ["M9", 44.82, 152.82], ["M9", 50.82, 152.82],
    ["M9", 38.82, 158.82], ["M9", 44.82, 158.82], ["M9", 50.82, 158.82],
    ["M9", 92.82, 146.82], ["M9", 98.82, 146.82], ["M9", 104.82, 146.82],
    ["M9", 92.82, 152.82], ["M9", 98.82, 152.82], ["M9", 104.82, 152.82],
    ["M9", 92.82, 158.82], ["M9", 98.82, 158.82], ["M9", 104.82, 158.82],
    ["M9", 146.82, 146.82], ["M9", 152.82, 146.82], ["M9", 158.82, 146.82],
    ["M9", 146.82, 152.82], ["M9", 152.82, 152.82], ["M9", 158.82, 152.82],
    ["M9", 146.82, 158.82], ["M9", 152.82, 158.82], ["M9", 158.82, 158.82],
    ["M9", 200.82, 146.82], ["M9", 206.82, 146.82], ["M9", 212.82, 146.82],
    ["M9", 200.82, 152.82], ["M9", 206.82, 152.82], ["M9", 212.82, 152.82],
    ["M9", 200.82, 158.82], ["M9", 206.82, 158.82], ["M9", 212.82, 158.82]
]

# release 1.2 is a metal-only fix on the signed-off layout of release 1.1: the flag register and its logic are spare
# cells of that release, whose pins the fix moves from their tie nets, and only the nets whose pins changed are routed
# again, on m2 to m4, where their old wires reached m5 at most
# the new vias to the spares' pins count as m1 shapes here, though they lie inside the pins and the m1 mask stays the
# same, so v5 and the layers above are the ones kept whole
# only the flop is excepted: the other spares of the fix keep their places and cells, so no kept item changes at them
[frozen]
start = "build/eco/final.def"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "spare_g28_sdfhx1_0 is the spare flop that holds STATUS.RECIP_REFUSED, clocked from the leaf net beside it, so it joins the clock tree"
except = ["spare_g28_sdfhx1_0"]
