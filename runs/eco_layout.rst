Functional ECO on the routed base
=================================

The ECO revision (deferred line writes) was laid onto the routed base
database of commit ``1449b64`` by ``make eco-layout``, with macros, pins,
the power grid and the clock tree as they were. The RTL change is
``eco/rtl.patch``; synthesis of the patched RTL gives the functions, and the
stage carries only the logic that differs into the base database.

Patch
-----

Copying the fan-in cones of every register whose next state changes would
have added 862 gates, because the writer's pop reaches about a hundred
writer, decoder and FIFO registers. ``scripts/eco_patch.py`` instead
simulates the base's routed netlist and the patched synthesis with the same
random register, macro and port values (scan enable low), and gives every
net of the patched netlist a signature. A register, macro pin or port whose
input signature differs is a changed root. Walking back from it, a net whose
signature (or its complement) exists in the base becomes a cut point and is
taken from the base; only the gates between the cut points and the roots
are created. Base gates left driving nothing are removed. The generator then
simulates the patched base again with a new seed and stops if any register,
macro input or port still differs.

The first patch came out of patterns drawn with even density, which almost
never reach some enable conditions of the writer's amplitude slots. The
equivalence proof of that layout was undecided, with 65 points of
``u_line_writer.slot_amp_q`` different. Patterns are now drawn at several
densities, and the proofs since are complete.

======================  ========  ============================================
cells                   count     kind
======================  ========  ============================================
registers added         2         ``u_lb_arbiter.wait_count_q[1:0]``, sdfrtp_1
gates added             14        and2, nand2 to nand4, nor2, a21oi, inv
repair buffers added    5         on the changed nets only
removed                 1         ``_32650_`` (nand3b_1)
moved                   0
added and moved         21        limit 150 (``make eco-count``)
======================  ========  ============================================

Layout
------

``flow/eco.tcl`` reads a copy of the base database with its extracted
parasitics, removes the fillers, and opens an incremental global route. The
patch goes in, new cells start at the centre of their pins, and every base
cell is locked while the new ones are legalized. The base fill left no gap,
so the decap cells within 8 um of each new cell are taken out first and
the fill closes the gaps again at the end. Repair before legalization holds
every base cell and every unchanged net, so only new cells are sized and
only changed nets get buffers. Both new flops take their clock from the leaf
of the nearest core_clk register (``clknet_leaf_242_core_clk``), with no new
clock buffer, and join scan chain 3 between two neighbours, which makes it
968 registers long. 60 nets were routed again, and antenna repair and fill
followed.

==============================  ==========  ==========
figure                          base        ECO
==============================  ==========  ==========
setup slack at ss (flow)        +0.829 ns   +0.711 ns
hold slack at ff (flow)         +0.085 ns   +0.085 ns
router DRC, antennas            0, 0        0, 0
equivalence, routed netlist     proved      proved
scan shift, eight chains        pass        pass
==============================  ==========  ==========

The new worst setup path runs through the patch, from
``u_line_writer.padding_q`` through the grant into the gather's fire signal
and ``u_coord_gen.stored[4]``, and is met. Review finding E-3, the one-cycle
path from the issue register through the grant and the writer's pop to the
FIFO read pointer, has 3.37 ns of slack at ss:

.. code-block:: text

   Startpoint: u_gather.issue_valid$_DFFE_PP0P_
   Endpoint: u_in_fifo.rd_gray_q[0]$_DFFE_PP0P_
                             9.68   data arrival time
                            13.05   data required time
                             3.37   slack (MET)

The new flops' reset removal slack is 0.09 ns and their hold into D
0.26 ns. The sign-off command's frozen check passes on pins, pin order,
outline, clock tree (the two flops listed), placement (the removed gate
listed) and met5, and counts 21 cells added, 1 removed, none moved.

While the stage was written, an early version of its make rule listed the
base database as a prerequisite and rebuilt the base's tree and route stages
after a flow script changed. The rule now only checks that the base exists,
so the ECO never rebuilds the base.
