Outer channel width at placement
================================

The first placement on the real netlist (32 phases, 25,919 cells) put the
macro rows flush with the north and south core edges. The SRAMs' port-1
read data (``dout1``) leave on the outer edge, and each pin may drive at
most 0.03 pF. With no rows beyond the macros, the capture registers and
the buffers that repair gave those pins were legalized up to 413 um away,
and 192 ``dout1`` pins carried about 0.19 pF.

We moved both macro rows inward to leave an outer channel of standard-cell
rows, as the floorplan's picture intends, and compared three widths on the
same netlist:

===============  ====================  ======================  ================================
outer channel    slew and load misses  worst setup slack (ss)  trial route
===============  ====================  ======================  ================================
flush            195                   +0.22 ns                135%, 1,381 tracks over 115%
24 um            not recorded          not recorded            154%, judged not routable
40 um            0                     +0.62 ns                135%, 298 tracks over 115%
===============  ====================  ======================  ================================

The 40 um channel is the setting now. The capture registers sit at the
pins, the port-1 path keeps its half cycle, and the congestion at the
mouths of the macro gaps fell by three quarters. Clocks were ideal and
wires estimated from placement in all three runs.
