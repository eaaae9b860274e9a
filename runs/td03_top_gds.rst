td03: merging the partitions' GDS into the top
==============================================

The first top GDS read the partition's GDS as the flow merges a block, next
to the kit's cells and the SRAM's GDS. Reading a second file adds the shapes
of cells of the same name, and the partition's GDS holds its own copy of
every kit cell it uses and of the vias its DEF made. Every such cell was
drawn twice::

  sg13g2_buf_8 137 274
  sg13g2_sdfrbpq_1 247 494
  sg13g2_fill_1 18 36

(shapes in the kit's cell, then in the top's GDS). The merge now reads a copy
of the partition's GDS (top_partition_gds.py): a cell that the kit's files
hold with the same shapes on every layer is left empty there, so that the
merge binds it to the kit's, and every other cell below the partition gets
the prefix tmu_channel\_, so that none meets a cell of the top's. Empty cells
keep their names, because the merge allows the SRAMs' empty cells by name.

=====================  ==========  ==========
Figure                 before      after
=====================  ==========  ==========
sg13g2_buf_8 shapes    274         137
cells bound to kit's   0           72
cells renamed          0           267
GDS size               44.6 MB     46.0 MB
=====================  ==========  ==========

The sizes are of different layouts and do not compare. DRC and LVS of the
merged GDS wait for the whole sign-off run (td05).
