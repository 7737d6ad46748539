R17: clock gates on the register banks, and whole sign-off S3
=============================================================

The RTL change of runs/power.rst (39 clock gates in front of register banks that hold their
value most of the time) on the layout of R16. Synthesis gave 78,711 cells (81,957 before).
``make THREADS=6 finish`` took 3 min 19 s: 91,074 cells, 67.2%, setup +28.2 ps and hold +8.5 ps
in the flow, no router marker. The clock tree step inserted 6,074 hold buffers (4,705 in R11).

The whole sign-off S3 on a copy of this layout passed 27 checks and failed one, ``structure``,
because a third scan lockup latch (chain 7) was not in the allow list (runs/S3.rst). The own
clock check failed too: skew over every sink 73.5 ps against 60, with the mask memory's clock
53 ps ahead of the mean register arrival. Its SRAM clock buffer was fed from the input of a
leaf buffer that hangs two levels higher in the tree than most, which the new gates had moved.
The fix is in the clock tree stage (run R18). The floorplan check reads a starting utilization
of 60.8% against 62 +- 1, since the frozen outline stays and the netlist shrank. That item is
listed as a miss in ``tests/misses``.
