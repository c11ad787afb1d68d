import klayout.db as db

# klayout -zz -r unmerged_gds.py -rd gds=IN -rd out=OUT -rd cell=NAME
# The named cell keeps its name and placements but loses its contents, as
# an engine streamed without the tile's GDS would.
layout = db.Layout()
layout.read(gds)
emptied = layout.cell(cell)
emptied.prune_subcells()
emptied.clear_insts()
emptied.clear_shapes()
layout.write(out)
