include = ["signoff/drava_lp.limits.toml", "signoff/common.toml"]
design = "design_lp.json"

[files]
synth = "build/flow_lp/synth/drava.v"
def = "build/flow_lp/final.def"
gds = "build/flow_lp/final.gds"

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

# the level drops into the place of the 1.0 GHz block in the encoder, so its ports, pin shapes, pin order and outline
# are those of that layout, which has the pins of release 1.2, while every cell and wire inside is its own
[frozen]
start = "build/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "pin-compatible with the 1.0 GHz block and release 1.2, laid out afresh inside the same outline with the clock gates of the low-power level"
