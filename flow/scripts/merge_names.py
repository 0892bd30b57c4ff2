# ============================================================================
# merge_names.py  Partition GDS with its via cells renamed for the top merge
# ============================================================================

# Each partition's router names its generated vias after their layers and
# cut rows alone, so two partitions can hold a via cell of one name and
# different metal. The top's merge adds cells of the same name together,
# which draws both vias in both partitions. The copy for the merge takes
# the partition's name in front of every via cell; nothing else changes.

import argparse

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--input", required=True)
parser.add_argument("--output", required=True)
parser.add_argument("--prefix", required=True)
args = parser.parse_args()

layout = db.Layout()
layout.read(args.input)

renamed = 0
for cell in layout.each_cell():
    if cell.name.startswith("VIA"):
        cell.name = "%s_%s" % (args.prefix, cell.name)
        renamed += 1

options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(args.output, options)
print("merge_names: %d via cells of %s renamed into %s" % (renamed, args.input, args.output))
