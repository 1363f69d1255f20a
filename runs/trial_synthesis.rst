Trial synthesis at 16, 32 and 48 phases
=======================================

The coefficient phase count is the one size parameter of the design, so the
first full synthesis was run at the three ends of its range. Synthesis ran
at ss_100C_1v60 with the functional constraints, registers kept by name
and clock gates kept. The counts leave out the seven SRAMs.

======  ======  =========  ===========  ======================  ==================
phases  cells   registers  clock gates  area with SRAMs (um2)   slack (estimate)
======  ======  =========  ===========  ======================  ==================
16      24,726  5,935      64           2,168,986               -1.03 ns
32      26,052  6,449      128          2,186,335               -1.05 ns
48      27,891  6,967      192          2,205,905               -1.22 ns
======  ======  =========  ===========  ======================  ==================

A phase costs about 100 cells (32 coefficient flops, four clock gates and
their share of the two phase selects), so the whole range moves the size by
about 3,200 cells. The planned size of about 36,000 cells is out of reach inside
16 to 48 phases, and we set 48, the nearest. After the last RTL changes the
48-phase netlist has 27,420 cells and 2,204,014 um2 (run ``place-48``).
The slack figures are the synthesis estimate with wires by fan-out and an
extra 5% of margin; placement gives the real figure.

Nothing was padded or cut to approach the planned size. The resampler and
output came to about 9,800 cells against the plan's 18,000, because the
filters use radix-4 Booth rows and a carry-save tree, and the coefficient
table needs no load multiplexers behind one clock gate per byte.
