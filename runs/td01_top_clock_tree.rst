td01: clock trunks and register tree of the top
================================================

The top's clocks enter at the centre of the north edge and must reach four
partition pins spread over 3.4 mm of strip, while the top's own registers sit
in the spine. Each partition's slow view gives 1.36 to 1.39 ns of clock tree
delay behind its clk pin (max_clock_tree_path), so the top's registers have
to arrive that much after the partition pins.

We built a trunk of sg13g2_buf_8 for each clock (top_pre_cts.tcl). From a
root buffer at the port it runs to the centre of the four pins, then splits
into halves of equal length and buffer count down to a buffer above each
pin. The partitions repeat at one pitch, so every pin sees the same wire and
cells. The top's own sinks move to a register branch, a chain from the root
to their middle, and the tree builder works only below it. Delay cells then
go at the head of the register side until its mean meets the partitions'
(pin arrival plus view insertion), compared without derates.

The first tree was built in one run over the register branch and the twelve
nets behind the top's clock gates. The gated branches came out late::

  Clock trunk clk: 8 delay cells, partitions' registers at 2.549 to 2.552 ns
  (insertion 1.386 ns in the view), 1211 of the top's own at 2.548 ns on
  average, 2.079 to 3.098 ns

Moving each gate's clock pin to an earlier branch fixed the means but hung
the output stage's gates on delay cells beside the root, over a millimetre
away, and the stage report then read -1.12 ns of hold at the slow corner. What served was building the
gated trees first, in the hook, so that the flow's own run over the register
branch counts the time behind each gate as its insertion delay.

==============================  ===================  =====================
Figure (slow, placement)        one run              gated trees first
==============================  ===================  =====================
partition pins                  1.08 ns, 3 ps apart  1.08 ns, 3 ps apart
top's registers                 2.079 to 3.098 ns    2.397 to 2.580 ns
mean gap to the partitions      -0.003 ns            -0.014 ns
setup WNS after repair          0.207 ns             0.357 ns
hold WNS, slow and fast         0.123, 0.100 ns      0.213, 0.099 ns
==============================  ===================  =====================

The clock report of that database (make clock-report STAGE=cts) put the
means within 31 ps at every corner, because trunk and tree are built of the
same cells and wires::

  CLOCKS typ clk: partition pins 0.696 to 0.698 ns, partitions' registers
  1.600 to 1.602 ns, top's own 1211 at 1.587 ns mean, 1.530 to 1.667 ns,
  mean gap -0.014 ns
  CLOCKS fast clk: ... mean gap +0.001 ns

The SRAM clock pins hang on the register side 0.53 to 0.56 ns ahead of the
registers at the slow corner. The insertion delay is the view's latest
register; the partition's own mean, read on its final database, lies 0.09 ns
earlier, which the view does not tell. Flat timing across both levels was
not run here.
