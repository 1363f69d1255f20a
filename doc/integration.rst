Integration notes
=================

crookston-sdl is one channel's linearizer, a flat sky130hd block of about
3.4 x 1.6 mm with seven SRAM macros inside. The chip places four of them,
one a detector channel. This note gives what the chip team needs beside the
views. The ports and their timing are in the interface specification.

Outline and pins
----------------

==========  ===================================================================
edge        pins
==========  ===================================================================
west        ``det_t*`` in the middle band, ``arc_in[143:0]`` at the north end
east        ``lin_t*`` in the middle band, ``arc_out[143:0]`` at the north end
south       ``det_clk``, ``det_rst_n`` (west), ``core_clk``, ``core_rst_n``
            (centre), ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
north       none
==========  ===================================================================

Signal pins are on met3 (west and east) and met2 or met4 (south). The
archive bus keeps bit order on both edges, so bit n enters and leaves at the
same height and the chip can run the bus straight through a row of blocks.

Signals and clocks route on met1 to met4. met5 carries the block's supply
straps (VPWR and VGND), which are its supply pins and cover at most a fifth
of the area; the rest of met5 is the chip's.

Clocks and timing
-----------------

``core_clk`` is 90 MHz and ``det_clk`` 72 MHz, asynchronous. Port budgets
count from the mean clock arrival at the block's registers: the chip's
clock tree must deliver each clock to the pin so that the block's insertion
delay is absorbed, as the block's timing view states once it is routed. Every
input is timed against a sky130_fd_sc_hd__buf_4 driver and every output
against 20 fF.

The two register stages of the archive bus sit within 150 um of their pins,
so the chip sees a full core cycle on each side (6.1 ns in, 5.0 ns out).

Resets and test
---------------

Both resets are asynchronous, active low, and must last 8 cycles of the
slower clock. Scan has eight chains: chain 7 on ``det_clk``, chains 0 to 6 on
``core_clk``. In shift mode both clocks run at 20 MHz with ``scan_en`` and
``test_mode`` high; ``scan_out`` is gated by ``scan_en`` and is low in
functional mode.

Views
-----

``make views`` writes the hand-off set into ``build/views/``: the GDS, an
abstract LEF, Liberty timing views at ss_100C_1v60, tt_025C_1v80 and
ff_n40C_1v95 (functional mode, each written alone with its own corner),
the final netlist without fill and taps, SPEF at maximum and minimum RC,
and the constraints of both modes as the timer wrote them. The timing views
carry the block's own uncertainty and derates, so the chip's margins add
on top. The abstract still blocks all of met5 over the block, not just the
supply straps; until that is fixed the chip cannot route across the block
on met5.

Estimates
---------

The SRAMs have typical-only Liberty, so every timing and power figure that
passes through them is an estimate and carries a 10% derate. The drop
analysis assumes 5 mW per SRAM macro.
