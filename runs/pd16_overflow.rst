pd16: the partition's last global-route overflow
================================================

The partition's global route ends with one gcell edge a track over its
adjusted capacity, and detailed routing starts from it. We looked for the
cause and tried five changes at global route (the partition's flow takes
under a minute to its final database, at 8 threads). None removed the
overflow, so the layout stays as signed off and the finding stays open.

The gcell
---------

The router's last congestion report (after the power recovery pass) names
one edge::

  violation type: Vertical congestion
  comment: capacity:19 usage:20 congestion:1
  bbox = (734.4000, 979.2000) - (741.6000, 986.4000) on Layer -

It lies in the east halo of the fall bank (which spans x 10.08 to 712.91 and
y 849.68 to 986.65), at the bank's north-east corner, where the band between
the banks opens into the column east of the SRAMs. The halo holds no rows.
The router reports free physical tracks there: the edge is over the capacity
that the project's layer cuts leave (Metal2 0.5, Metal4 0.15), not over the
tracks themselves, and detailed routing finishes without a violation.

What crowds it
--------------

The nets on that edge are the banks' captured read data
(``u_hist_fall.b_read_data_captured``, ``u_hist_rise.a_read_data_captured``),
the table collar's address and a few record bits. Counted from the final DEF,
283 nets join cells above the band's south edge to cells below the fall bank,
and the SRAM stack blocks Metal1 to Metal4 over 700 um of the width, so
every one of them climbs the column or the 10 um margin west of the SRAMs.
They come from placement rather than from the plan: the placer drew the
banks' write history registers (``newer_value`` at y 631 to 737) and the
collars' port controls (``port_a_access``, ``port_a_write`` at y about 650)
south of the table, towards the grader, so the read data runs down to the
compare and forwarding logic and back up to the macros. Traced through buffers to their registers, the largest groups are the fall
bank's read data to logic in the south (45 nets), logic in the south to the
fall bank (27) and to the rise bank (23), and the rise bank's read data to
the south (20).

Attempts
--------

Each was run from the floorplan to the final database on the same RTL.

==  ==============================================  ===============================  =========
#   Change                                          Overflow at the end              Setup ns
==  ==============================================  ===============================  =========
0   none (signed-off layout)                        1 edge, 1 track                  1.342
1   the SRAM halos get the upper layers' cut of     7 edges, 10 tracks               1.337
    0.15 on Metal2 and Metal3
2   Metal2 cut from 0.5 to 0.4 over the die         2 edges, 2 tracks                1.611
3   record pins at the east end of the north        3 edges, 3 tracks                1.374
    edge, so that the record bus climbs the
    column's east side
4   cuts of 0.15 on every layer, with the pin       40 edges, 40 tracks (west        1.423
    access cut on Metal2 and Metal3 over the rows   margin beside the table)
    only
5   an inclusive region over the band for the       966 edges, 1,603 tracks (west    0.967
    banks' and collars' registers and the 843       margin, 124%)
    cells that serve only them (52% full)
==  ==============================================  ===============================  =========

Setup is the flow's own slow-corner report on the final SPEF. Attempt 1
showed that a region's cut adds to the layer's and cannot restore capacity,
so Metal2 in the halos lost capacity instead of gaining it. Attempts 2 and 3
moved the overflow elsewhere in the column. Attempts 4 and 5 opened or
loaded paths round the west side of the SRAM stack, through the 10 um die
margin, which then overflowed; in attempt 5 the band held the banks' logic
but the grader's bins and errors still had to reach it from the south-west.

What would be tried next
------------------------

The cause is the number of nets between the band and the south logic, and
the few vertical tracks beside the SRAM stack. The next attempt would keep
the banks' forwarding and the collars' compare in the band and, in the same
run, hold the grader's histogram outputs against the column, so that neither
the column's west side nor the west margin carries the whole exchange. The
outline goal leaves no room to widen the column or the margin. It was not
run in this session.
