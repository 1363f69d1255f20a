ECO testbench runs
==================

The ECO revision's bench is the base bench with ``eco/tb.patch``: four
generated cases, three port-level options and checks bound into the
arbiter, line writer, packet decoder and input FIFO (``tb/eco_checks.sv`` in
the patched copy). ``make eco-sim-all`` runs all sixteen cases with the bound
checks; sign-off runs twelve of them as its bench and the rest, with the
bound checks, as the ECO configuration's extra bench.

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

======================================  =================  ===============================
fault                                   case               first failure
======================================  =================  ===============================
base grant policy                       ``eco_defer``      grant rule
no pad term (E-1 taken out)             ``eco_short_row``  ``det_tready`` falls at the port
no clear term (E-2 taken out)           ``eco_det_reset``  grant rule (bound check)
forced after two cycles                 ``eco_peak``       grant rule, rate
hold without a conflict                 ``eco_defer``      hold rule
wait count never cleared                ``eco_defer``      wait count
frame closes while a write waits        ``eco_defer``      frame-close check
clear leaves the frame open             ``eco_det_reset``  clear check
pop taken while a word waits            ``eco_defer``      waiting word; wrong pixels
rows counted at the request             ``eco_defer``      rows_done check; wrong pixels
word packed under the clear             ``eco_det_reset``  packing check
every pop held while a word waits       ``workload``       FIFO 14 of 13; det_tready falls
det_tready dropped, nothing offered     ``eco_peak``       ``+ready_held``
======================================  =================  ===============================

Misses and limits
-----------------

With the E-2 fix taken out only the bound checks fail; no stimulus was found
in which the coordinate generator waits for exactly the row whose last word
waits at the clear, so the comparison with the base's output passes either
way. The detector-reset delays (3 and 4 det_clk cycles) and the core-reset
split points (64, 68 and 84 pixels) are set to the present RTL's timing;
the cases check that their events happened, so a change that moves them
fails loudly rather than passing untested. The bound checks attach to
nothing in gate-level runs, which check the same cases at the ports only.
