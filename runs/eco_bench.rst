ECO testbench runs
==================

The ECO revision's bench is the base bench with ``eco/tb.patch``: five
generated cases, three port-level options, an output hold and a whole-frame
mark that a case script can give, and checks bound into the arbiter, line
writer, packet decoder, input FIFO and coordinate generator
(``tb/eco_checks.sv`` in the patched copy). ``make eco-sim-all`` runs all
seventeen cases with the bound checks; sign-off runs twelve of them as its
bench and the rest, with the bound checks, as the ECO configuration's extra
bench.

==================  ===============================================  ==========
case                what it shows                                    result
==================  ===============================================  ==========
``eco_defer``       waits of one, two and three cycles and the       pass
                    forced write, back-to-back deferrals, a frame
                    start and a table header behind a waiting
                    write, a core reset during a deferral and a
                    transfer in the first cycle after it
``eco_det_reset``   a detector reset while a row's last word waits,  pass
                    written under the clear; every line of the cut
                    frame as in the base
``eco_peak``        1,024-pixel rows at one beat per det_clk cycle   pass,
                    with the 176-cycle gap; ``det_tready`` never     1.000 px
                    falls, and the issue stage is never held         per cycle
``eco_short_row``   300-pixel rows at x scale 1.0 and the minimum    pass
                    gap (review E-1); ``det_tready`` never falls
``eco_clear_wait``  review E-2 at the ports: four frames cut by a    pass
                    detector reset while the last word of the row
                    that the next output line waits for is
                    deferred; every line of each cut frame is sent
``workload``        the base's stimulus, rate at least 0.85          0.992
the twelve base     same pixels as the base                          pass
cases
==================  ===============================================  ==========

The input FIFO's peak fill was 3 entries read-side and 6 as the write side
counts, in ``workload``, ``eco_peak`` and ``eco_short_row`` alike, against
the specification's bound of 13 of 16.

Bad inputs
----------

Each check was seen to fail once. With the testbench patch on the base RTL,
``eco_defer`` stops at once on the bound checks (the base has no wait
count) and ``eco_peak`` misses its rate (0.8781 against 1.00). Hand-made
faults in a copy of the ECO RTL, each caught:

======================================  ==================  ===============================
fault                                   case                first failure
======================================  ==================  ===============================
base grant policy                       ``eco_defer``       grant rule
no pad term (E-1 taken out)             ``eco_short_row``   ``det_tready`` falls at the port
no clear term (E-2 taken out)           ``eco_clear_wait``  a line missing at the port
forced after two cycles                 ``eco_peak``        grant rule, rate
hold without a conflict                 ``eco_defer``       hold rule
wait count never cleared                ``eco_defer``       wait count
frame closes while a write waits        ``eco_defer``       frame-close check
clear leaves the frame open             ``eco_det_reset``   clear check
pop taken while a word waits            ``eco_defer``       waiting word; wrong pixels
rows counted at the request             ``eco_defer``       rows_done check; wrong pixels
word packed under the clear             ``eco_det_reset``   packing check
every pop held while a word waits       ``workload``        FIFO 14 of 13; det_tready falls
det_tready dropped, nothing offered     ``eco_peak``        ``+ready_held``
======================================  ==================  ===============================

Review finding E-2 at the ports
-------------------------------

The finding needs the coordinate generator to wait for exactly the row
whose last word is deferred when the detector clear arrives. ``eco_clear_wait``
builds that on 128 x 24 frames at unit scale, where output line y needs
source row y + 2. The output is held (``lin_tready`` low for 800 core
cycles) from pixel 102 of line cut - 4, a pixel that straddles two words, so
the issue register keeps it while the next line waits for row cut - 1. The
detector reset comes 3 or 4 det_clk cycles after that row's last beat, so
the clear arrives while the row's last word waits for port 0. Each of the
four cut frames (cut = 10 to 13) must still give every expected line. A
bound check on the coordinate generator counts the rows that the output
waited for and that only the clear let through; the case fails below one,
and the real ECO RTL counts four.

Before the case was fixed, the hold pixel (88 to 112) and the reset delay
(0 to 8 det_clk cycles) were swept on the ECO RTL and on a copy with the
clear term taken out:

=====================================  ====================================================
hold pixel                             delays at which the copy loses a line and the ECO
                                       RTL passes
=====================================  ====================================================
93 to 95, 97 to 99, 101 to 103,        3 and 4
105 to 107, 109, 110
88 to 92, 96, 100, 104, 108, 111, 112  none (the pixel does not straddle, the line is not
                                       yet finished, or the hold is past the line)
=====================================  ====================================================

At delays 0 to 2 the row's last beats are still in the input FIFO when the
clear arrives, so the row is short on every revision, base included, and
at 5 to 8 the write is forced before the clear. With the clear term taken
out, the case fails at the ports in all four cut frames:

.. code-block:: text

   BENCH FAIL: output beat 897 (frame 2 line 0 pixel 0, 71789.6 ns): the frame cut by a detector reset ended 128 beats short of its expected output

The base RTL passes the same case at the ports, and the ECO RTL passes it
with and without the bound checks. Of the seventeen cases, only
``eco_clear_wait`` fails at the ports with the term taken out.

Misses and limits
-----------------

The detector-reset delays (3 and 4 det_clk cycles), the output hold of
``eco_clear_wait`` and the core-reset split points (64, 68 and 84 pixels)
are set to the present RTL's timing. The cases check that their events
happened, so a change that moves them fails loudly rather than passing
untested. The bound checks attach to nothing in gate-level runs, which
check the same cases at the ports only, and ``eco_clear_wait`` is not among
the twelve cases that sign-off also runs on the netlists, because that list
is full.
