# Memory shape check on the final netlist, LEF list and GDS
#
# The 1024x32 SRAM is withdrawn in the current memory release, and the block is built on nine
# RM_IHPSG13_1P_512x64_c2_bm_bist. This check fails unless the netlist instantiates exactly nine of
# them and no other kit memory, the LEF list read for the layout names that LEF and no 1024x32 LEF,
# and the GDS holds the 512x64 layout nine times under the top cell and no cell of a 1024x32 memory.
#
# Run with KLayout:
#   klayout -b -r scripts/check_memories.py -rd netlist=N.v -rd lefs=LIST.txt -rd gds=G.gds -rd top=TOP

import re
import sys

import pya

MEMORY = "RM_IHPSG13_1P_512x64_c2_bm_bist"
WITHDRAWN = re.compile(r"1024x32")
KIT_MEMORY = re.compile(r"\bRM_IHPSG13_\w+")
COUNT = 9

failures = []


def result(what, ok, detail):
    print(f"check_memories: {what:<44} {'ok' if ok else 'FAIL'} ({detail})")
    if not ok:
        failures.append(what)


for name in ("netlist", "lefs", "gds", "top"):
    if name not in globals():
        sys.exit(f"check_memories: -rd {name}=... is missing")

# Netlist: count the instances of each kit memory
try:
    with open(netlist) as handle:
        text = handle.read()
except OSError as error:
    sys.exit(f"check_memories: cannot read the netlist: {error}")
instances = {}
for match in re.finditer(r"^\s*(RM_IHPSG13_\w+)\s+\\?[\w.\[\]/$]+\s*\(", text, re.MULTILINE):
    instances[match.group(1)] = instances.get(match.group(1), 0) + 1
mentioned = set(KIT_MEMORY.findall(text))
result("netlist: nine 512x64 SRAMs", instances.get(MEMORY, 0) == COUNT,
       f"{instances.get(MEMORY, 0)} instances of {MEMORY}")
others = sorted((mentioned | set(instances)) - {MEMORY})
result("netlist: no other kit memory", not others, ", ".join(others) if others else "none")

# LEF list: the 512x64 abstract is read and no 1024x32 one
try:
    with open(lefs) as handle:
        lef_paths = handle.read().split()
except OSError as error:
    sys.exit(f"check_memories: cannot read the LEF list: {error}")
if not lef_paths:
    sys.exit("check_memories: the LEF list is empty")
withdrawn_lefs = [path for path in lef_paths if WITHDRAWN.search(path)]
result("LEF list: no 1024x32 abstract", not withdrawn_lefs,
       ", ".join(withdrawn_lefs) if withdrawn_lefs else f"{len(lef_paths)} files")
result("LEF list: the 512x64 abstract", any(path.endswith(f"/{MEMORY}.lef") for path in lef_paths),
       f"{MEMORY}.lef")

# GDS: the 512x64 layout stands nine times under the top cell, and no 1024x32 cell exists
layout = pya.Layout()
try:
    layout.read(gds)
except RuntimeError as error:
    sys.exit(f"check_memories: cannot read the GDS: {error}")
top_cell = layout.cell(top)
if top_cell is None:
    sys.exit(f"check_memories: no cell {top} in the GDS")
memory_cell = layout.cell(MEMORY)
placed = 0
if memory_cell is not None:
    for instance in top_cell.each_inst():
        if instance.cell_index == memory_cell.cell_index():
            placed += instance.size()
result("GDS: nine 512x64 SRAMs under the top", placed == COUNT, f"{placed} placements of {MEMORY}")
withdrawn_cells = sorted(cell.name for cell in layout.each_cell() if WITHDRAWN.search(cell.name))
result("GDS: no 1024x32 cell", not withdrawn_cells,
       ", ".join(withdrawn_cells) if withdrawn_cells else f"{layout.cells()} cells")

if failures:
    print(f"check_memories: FAIL, {len(failures)} of 6 items")
    sys.exit(1)
print("check_memories: PASS, 6 of 6 items")
