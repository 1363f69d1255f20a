Surviving control mutant in the profile memory
==============================================

The hysteresis profile sits in one 256x32 SRAM behind ``sram_256x32``. The
wrapper keeps a one-bit ``read0_q`` for a read request on port 0 and loads
``p0_rdata`` from the macro's ``dout0`` on the next rising edge when it is
set, because read data arrive after the falling edge. The only reader is the
coordinate generator, which registers ``hy_p0_rdata[15:0]`` into ``profile``
in every cycle and hands it to ``hyst_term``.

The mutant check of the base revision catches 30 of 30 general mutants and
19 of 20 control mutants. The one survivor is the capture condition stuck at
one, so ``p0_rdata`` takes ``dout0`` on every edge:

.. code-block:: text

   91,control,survived,,"rtl/sram_256x32.sv:38: u_hyst.read0_q stuck at 1 as
   the condition of 'p0_rdata <= dout0;', in the logic of u_hyst.p0_rdata"

The check cuts the macro out, so ``dout0`` becomes a free input and its proof
has to show that no pixel ever uses ``p0_rdata`` outside its own read. Both
of its proof attempts stopped at their CPU limits of 20 s and 16 s without
an answer, which leaves the mutant a survivor. We find that no input
sequence can show it at the ports, so no test was added and the design is
unchanged. The argument follows.

Timing of one profile read
--------------------------

A pixel with ``x < 256`` at stage 0 sets ``hyst_read``. Edges are numbered
by the stage that they start.

=====  ==========================================================
edge   what happens
=====  ==========================================================
E1     ``hy_p0_en`` = 1 and ``hy_p0_we`` = 0 are registered
E2     the macro samples the read, ``read0_q`` is set, and
       ``dout0`` takes the entry after the falling edge
E3     ``p0_rdata`` loads ``dout0`` in both designs (``read0_q`` = 1)
E4     ``profile`` loads ``p0_rdata``, the value from E3
E5     the carry-save registers of ``hyst_term`` take ``profile``
       and the enable from ``step[4]``
E6     the term, then ``offset_x`` at E7
=====  ==========================================================

The mutant only changes what ``p0_rdata`` loads on edges where ``read0_q`` is
zero. Between E3 and E4, the one cycle in which the pixel's term takes
``p0_rdata``, both designs hold the value loaded at E3. This holds whatever
``dout0`` does in other cycles and whatever the registers held at power-up.

Reader states
-------------

``hyst_term`` weights the profile by ``enable ? amplitude : 0``. With a zero
weight every partial-product row is the constant that ``BIAS`` removes, so
the term is exactly zero and does not depend on ``profile``.

===========================================  ===========  =================================================
step at stage 4                              enable       effect of ``profile`` on the ports
===========================================  ===========  =================================================
valid pixel, ``x < 256``                     1            its own read, loaded at E3 in both designs
valid pixel, ``x >= 256``                    0            none, the term is zero
scan point (``pixel`` = 0)                   0            none, and the bounds use ``position_y`` only
invalid step (idle, waiting for rows,        may be 1     none, because ``store_write`` and ``scan_point``
credit stall, end of a frame)                             both need ``step_valid``
===========================================  ===========  =================================================

A table write never meets a pixel's read on port 0. The decoder enters its
table state only with the writer idle and ``out_frame_busy`` low, so
``frame_active`` is low and all 16 credits are home, which leaves no step in
the pipeline. The first pixel read of the next frame comes after
``frame_start`` and a whole scan pass. The ``table_write_idle`` assertion in
``coord_gen`` checks this in every case of ``make sim-all``. A core reset clears ``step_valid``
and ``hy_p0_en`` together and touches neither ``read0_q`` nor ``p0_rdata``.

Macro states
------------

With the macro model that the testbench and sign-off use, the mutant does not
even change ``p0_rdata`` itself after the macro's first read. The table
gives port 0's operation as sampled at edge E, and what each design loads at
the next edge.

==========================  ===================  ===========  ================  ==================
port 0 at E                 ``dout0`` up to E+1  ``read0_q``  base at E+1       mutant at E+1
==========================  ===================  ===========  ================  ==================
read                        new entry after the  1            loads ``dout0``   loads ``dout0``
                            falling edge
write                       held                 0            holds             reloads held value
deselected                  held                 0            holds             reloads held value
read request in test mode   held (deselected)    1            loads held value  loads held value
write request in test mode  held (deselected)    0            holds             reloads held value
==========================  ===================  ===========  ================  ==================

``dout0`` changes only in the half cycle after a sampled read, and such a
read always sets ``read0_q`` for the next edge. After the first read both
registers therefore equal ``dout0`` as the last rising edge saw it. Before
that first read they differ only by their power-up values, and the reader
table shows that no valid pixel reaches its term before its own read.

The kit's model of the macro drives ``dout0`` unknown 1 ns after every rising
edge. With it the mutant's ``p0_rdata`` would be unknown in every cycle
after one without a read, but the timing above still gives each pixel the
value from its own E3.

Checks run
----------

We proved the macro-state table on the wrapper and its macro model, with a
second capture register that loads ``dout0`` on every edge as the mutant
does. The property was proved by k-induction at depth 8 (half cycles, both
clock edges). Its three cover points were reached (a write after a capture,
a read request in test mode, and a difference before the first read). The
same property fails at step 3 on a copy of the model whose ``dout0`` follows
the write data, which shows that it is not vacuous and that it rests on
``dout0`` holding during writes.

.. code-block:: systemverilog

   always_ff @(posedge clk) rdata_mutant <= u_base.dout0;
   always_ff @(posedge clk) if (u_base.read0_q) captured <= 1'b1;
   always_comb if (captured) assert (rdata_base == rdata_mutant);

The mutant's own command passes with ``+signoff_mutant=91``, both in this
run (``yscale_frames``) and in the earlier one (``random``). All twelve
testbench runs were also repeated with the mutant on from random starts
(``+verilator+rand+reset+2``, seeds 1 to 8), so that ``p0_rdata`` and
``dout0`` begin with different values. The verdicts match the runs without
the mutant in all 96 pairs.

=====================================  =====================  ===========================
check                                  earlier whole run      this run
=====================================  =====================  ===========================
general mutants caught                 30 of 30 (4 proved     30 of 30 (4 proved
                                       equivalent)            equivalent)
control mutants caught                 19 of 20 (1 proved     19 of 20 (1 proved
                                       equivalent)            equivalent), survivor 91
wrapper property, k-induction          not run                proved, depth 8
mutant 91, random starts, 96 runs      not run                same verdicts as without it
``make sim-all``                       not run                12 cases pass
case generator ``--check``             not run                pass, 12 cases
=====================================  =====================  ===========================

Mutant 91 stays a survivor, since the check has no way to tell that it
cannot be observed. The bar is 14 of 20 control mutants, so this run passes.

Failures and what was not checked
---------------------------------

From random starts, seeds 1, 3 and 7 fail all twelve runs during the
initial reset with ``arc_out not zero during a core reset``, with and
without the mutant. The
most likely cause is that ``stage2_q`` of the core reset synchronizer starts
low, so the archive stages see no falling reset edge when test mode passes
the reset port through. The failure does not depend on the mutant, and this
record does not diagnose it further. Sign-off runs the RTL from all ones,
where the edge is seen. Seeds 2, 4, 5, 6 and 8 pass all twelve runs with
the mutant on. The cause was later found in the testbench's archive
check, which sampled the first clock edge before the simulator applied a
reset that was low from time zero (``random_start.rst``).

We did not prove the reader argument formally at the top level. It rests on
the pipeline timing, the zero term for a zero weight, and the decoder's rule
for table writes, which the ``table_write_idle`` assertion checks in
simulation only.
