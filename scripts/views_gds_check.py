# Read-back of the hand-off GDS in KLayout: one top cell of the die's size, with the SRAM layout merged
# Run as: klayout -b -r scripts/views_gds_check.py -rd gds=FILE -rd table=PIN_TABLE

import sys

import pya

sram = "RM_IHPSG13_1P_512x64_c2_bm_bist"


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


with open(table) as file:
    die = next(line.split()[1:] for line in file if line.startswith("die "))
die = [float(value) for value in die]

layout = pya.Layout()
layout.read(gds)
tops = [cell.name for cell in layout.top_cells()]
if tops != ["pechora_ofdm"]:
    fail(f"{gds} has the top cells {tops}, not pechora_ofdm alone")
top = layout.top_cell()
box = top.dbbox()
width = die[2] - die[0]
height = die[3] - die[1]
if abs(box.width() - width) > 0.01 or abs(box.height() - height) > 0.01:
    fail(f"top cell is {box.width():.3f} x {box.height():.3f} um, the die {width:.3f} x {height:.3f} um")

macro = layout.cell(sram)
if macro is None:
    fail(f"no cell {sram} in {gds}")
shapes = sum(macro.shapes(layer).size() for layer in layout.layer_indexes())
children = sum(1 for _ in macro.each_child_cell())
if shapes == 0 and children == 0:
    fail(f"{sram} is empty in {gds}: the SRAM layout was not merged")
placed = sum(1 for instance in top.each_inst() if instance.cell.name == sram)
if placed != 8:
    fail(f"{placed} instances of {sram} in the top cell, not 8")

print(f"PASS: the GDS reads back: top cell pechora_ofdm {box.width():.3f} x {box.height():.3f} um, "
      f"{layout.cells()} cells, 8 SRAMs with their layout ({children} subcells)")
