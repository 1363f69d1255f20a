First clock tree and route
==========================

The placed design (48 phases) went through the clock tree, repair at ss and
ff, global and detailed routing on met1 to met4, antenna repair and fill to a
GDS. The stage figures of that run, with setup at ss and hold at ff (WNS and
TNS were 0 at every stage except where a hold miss is shown):

==================  ===========  ======================  ========  ===  ======  ======
stage               setup slack  hold slack              overflow  DRC  cells   util
==================  ===========  ======================  ========  ===  ======  ======
4_1 tree            +0.041       -0.113 (TNS -10.5)                     36,386  45.31%
4_2 repair          +1.132       +0.105                                 37,008  45.45%
5_1 global route    +0.945       +0.033                  0              37,008  45.45%
5_2 repair          +0.945       +0.104                  0              37,209  45.49%
5_3 detailed route  +0.948       +0.105                            0    37,329  45.49%
6_final             +0.936       +0.057                            0    37,340  45.49%
==================  ===========  ======================  ========  ===  ======  ======

Cells leave out taps, fill, decap and macros. From the tree to GDS the run
takes about two and a half minutes on four threads.

What failed on the way
----------------------

Overflow. The first global route overflowed 1,912 tracks, all in the north
channel, where the archive bus and the north SRAMs' port-1 read data run
east-west on met1 and met3; the rest of the die used about 12% of its
tracks. Layer adjustments of 0.05 (met1), 0.15 (met2), 0 (met3) and 0.2
(met4) gave no overflow. The stage gate that keeps detailed routing from an
overflowed route was seen to stop the flow on one track.

Slew. 195 pins were over the limit at first. The scan enable tree sits
under case analysis in the functional constraints, so repair had skipped
it; the repair steps now lift that case analysis, and a slew repair after
detailed routing catches the long archive nets.

Port buffers. 30 ports met a register or gate directly. Each now gets a
buffer placed beside its pin.

Clock targets
-------------

The plan's own targets for ``core_clk`` are 2.5 ns of insertion at ss and
0.25 ns of register skew; the SRAM clock pins must lie within 0.3 ns of
the register mean. ``make check-clocks`` measures them on the extracted
final design.

==============================================  =========  ====  ==========
tree setting                                    insertion  skew  SRAM pins
==============================================  =========  ====  ==========
leaf clusters of 16, skew bound 0.15 ns         3.74       0.45  met
skew bound 0.25 ns, clock gates copied          3.15       0.34  met
skew bound 0.25 ns, single clock gates          3.65       0.33  met
==============================================  =========  ====  ==========

Leaf clusters of 64 gave about a nanosecond more insertion than clusters
of 16 (not recorded in full). Each tree stage costs 0.3 to 0.55 ns at ss, and the farthest registers sit
7 to 9 stages and a clock gate from the pin at the south centre. The late
tail is the coefficient bank: each of its 192 clock gates feeds eight
registers that placement spreads up to 1.2 mm apart, one for each
multiplexer column. Copying the gates beside their register groups helped
by 0.5 ns, but the copies have no partner in the RTL and left the routed
netlist's equivalence proof undecided, so the gates stay single. Both
targets stay open in ``signoff/pending`` with the best figures above. The
next attempt is at placement: keep each gate's registers together.

The sign-off command's own clock check (clock slew at typical, port
skew) passes on this tree.
