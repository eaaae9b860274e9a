import os

import klayout.db as db

# The partition's GDS holds its own copies of the kit's cells and of the
# vias that its DEF made. Merged as it stands, every shape of those cells
# would be drawn twice in the top's GDS, whose merge reads the kit's files
# too. This copy leaves empty each cell that one of those files holds with
# the same shapes, so that the merge binds it to the kit's, and gives every
# other cell below the partition a name of its own. Cells that are empty
# already keep their names, as the merge allows those of the SRAMs by name.
partition = db.Layout()
partition.read(os.environ["PARTITION_GDS_IN"])
top = partition.top_cell()
prefix = top.name + "_"

kit = db.Layout()
for name in os.environ["KIT_GDS"].split():
    kit.read(name)


def shapes(layout, cell, info):
    layer = layout.find_layer(info)
    if layer is None:
        return db.Region(), set()
    region = db.Region(cell.begin_shapes_rec(layer))
    texts = set()
    shape = cell.begin_shapes_rec(layer)
    while not shape.at_end():
        if shape.shape().is_text():
            texts.add(str(shape.shape().text.transformed(shape.trans())))
        shape.next()
    return region, texts


def same_shapes(cell, twin):
    infos = {str(info): info for info in
             [partition.get_info(i) for i in partition.layer_indexes()] +
             [kit.get_info(i) for i in kit.layer_indexes()]}
    for info in infos.values():
        ours, our_texts = shapes(partition, cell, info)
        theirs, their_texts = shapes(kit, twin, info)
        if not (ours ^ theirs).is_empty() or our_texts != their_texts:
            return False
    return True


bound = []
renamed = 0
for cell in list(partition.each_cell()):
    if cell.cell_index() == top.cell_index() or cell.is_empty():
        continue
    twin = kit.cell(cell.name)
    if twin is not None and same_shapes(cell, twin):
        bound.append(cell)
    else:
        cell.name = prefix + cell.name
        renamed += 1

for cell in bound:
    cell.clear_shapes()
    cell.clear_insts()

partition.write(os.environ["PARTITION_GDS_OUT"])
print(f"partition gds: {len(bound)} cells bound to the kit's, {renamed} renamed with {prefix}")
