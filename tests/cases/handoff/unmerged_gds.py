import klayout.db as db

# klayout -zz -r unmerged_gds.py -rd gds=IN -rd out=OUT -rd cell=NAME
# The named cell keeps its name and placements but loses its contents, as
# an engine streamed without the tile's GDS would.
layout = db.Layout()
layout.read(gds)
layout.cell(cell).clear()
layout.write(out)
