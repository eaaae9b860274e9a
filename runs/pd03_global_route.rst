pd03: global route layer adjustments
====================================

With the adjustments that served another IHP design (Metal2 0.65, Metal3
0.5, Metal4 and Metal5 0.15), the first global route of the partition did
not converge (pd02)::

  Overflow: 55 tracks on 36 gcell edges, 0 edges short of tracks.
  Metal2           76827         34333           44.69%             0 /  2 / 55

The overflow lay in Metal2, in the column east of the SRAMs and at their
corners, where Metal2 and Metal4 are the only upright layers that the SRAMs
do not block. Each trial below took about 3 s at global route.

=====================  ================  ===================  ===============
Metal2/3/4/5           first routes      after repair         wire length um
=====================  ================  ===================  ===============
0.65/0.5/0.15/0.15     55 tracks         2 tracks             1,857,153
0.55/0.5/0.15/0.15     2 tracks          2 tracks             1,851,013
0.5/0.45/0.15/0.15     0                 1 track              1,840,965
0.5/0.45/0.1/0.1       1 track           1 track              1,837,045
0.45/0.4/0.1/0.1       19 tracks         19 tracks            1,829,292
=====================  ================  ===================  ===============

We kept 0.5/0.45/0.15/0.15. The one track that remains after the repairs
moves from run to run between the SRAMs' corners and the die edge beside
them, always on an edge with free tracks; a second full route and 100
congestion rounds left it as well. The detailed router has cleared it in
every run since, in 7 to 11 s with no violation, so we went on to detailed
routing with it. The Metal1 blockage round the SRAMs added in pd09 did not
change it.
