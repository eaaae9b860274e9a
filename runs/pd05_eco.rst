pd05: first ECO on the routed database
======================================

The first ECO run repaired on placement estimates, because its timer had no
parasitics either (see pd04)::

  [WARNING EST-0328] no estimated parasitics. They are estimated from the placement now.
  [INFO RSZ-0051] Resized 845 instances: 454 up, 0 up match, 391 down, 0 VT
  ECO nets routed again: 2069

Setup repair resized 845 cells although setup had 1.5 ns to spare, and the
ECO's own summary then read hold at +0.100 ns while a separate session read
-0.322 ns on the same database. We made the ECO read the SPEF, call setup
repair only below its margin, hold the unchanged cells in place while new
ones are legalized, and route again only the nets whose pins changed or
moved.

==================  =================  ====================
Figure              first ECO          ECO on SPEF
==================  =================  ====================
setup WNS (slow)    1.462 ns (est.)    0.847 ns
hold WNS (fast)     0.100 ns (est.)    0.120 ns
cells resized       848                152
hold buffers        1                  177
nets routed again   2069               1278
router violations   756, then 0        147, then 0
==================  =================  ====================

The ECO takes about 4 s. Its delay-cell pass for ends that hold repair
leaves behind has not been needed yet, so it has not been seen to act.
