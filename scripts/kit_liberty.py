import gzip
import os
import re

LIBERTY = os.path.join(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"), "lib", "NLDM")
LIBERTY_GROUPS = [
    "INVBUF_{vt}_TT_nldm_220122.lib.gz",
    "SIMPLE_{vt}_TT_nldm_211120.lib.gz",
    "AO_{vt}_TT_nldm_211120.lib.gz",
    "OA_{vt}_TT_nldm_211120.lib.gz",
    "SEQ_{vt}_TT_nldm_220123.lib",
]
VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
LIBERTY_ITEM = re.compile(
    rb'^[ \t]*(cell|pin|bus|direction|clock|clock_gating_integrated_cell|area)[ \t]*'
    rb'(?:\([ \t]*"?([^")\s]*)"?[ \t]*\)|:[ \t]*"?([\w.]+))', re.M)


# the kit's typical cell libraries of one threshold voltage (R, L or SL)
def cell_library_paths(vt):
    return [os.path.join(LIBERTY, "asap7sc7p5t_" + group.format(vt=VT_NAMES[vt])) for group in LIBERTY_GROUPS]


# pin directions, clock pins, clock gates and area of every cell of a file, or of those named in wanted
def read_liberty(path, wanted=None):
    cells = {}
    data = gzip.open(path).read() if path.endswith(".gz") else open(path, "rb").read()
    cell = pin = None
    for match in LIBERTY_ITEM.finditer(data):
        key, name, value = match.groups()
        if key == b"cell" and name:
            name = name.decode()
            cell = None
            if wanted is None or name in wanted:
                cell = {"pins": {}, "clock": set(), "clock_gate": False, "area": None}
                cells[name] = cell
            pin = None
        elif cell is None:
            continue
        elif key in (b"pin", b"bus") and name:
            pin = name.decode().split("[")[0]
        elif key == b"direction" and pin and value in (b"input", b"output", b"inout"):
            cell["pins"].setdefault(pin, value.decode())
        elif key == b"clock" and pin and value == b"true":
            cell["clock"].add(pin)
        elif key == b"clock_gating_integrated_cell" and value:
            cell["clock_gate"] = True
        elif key == b"area" and pin is None and value and cell["area"] is None:
            cell["area"] = float(value)
    return cells
