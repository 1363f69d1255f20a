Releases: clean-checkout sign-off
=================================

Each release commit was cloned into an empty folder, with an empty home
folder and no build results, and ``make signoff SIGNOFF_FLAGS=--release``
was run there. It rebuilt the designs from the sources to GDS (the base
through every flow stage, then the ECO stage on that base, and from
release 1.2 the 100 MHz grade, from release 1.5 the compact derivative,
from release 1.6 the compact's ECO revision),
ran the whole sign-off of each with the release bars, and then the
project's own checks on every routed design.

Release 1.7
-----------

The clean checkout was made at commit ``f1e9033``: the RTL with the
input-side mends, the base and its ECO revision with the routed clock
balance (``clock_balance.rst``), the grade with its clock-buffer tree
(``grade_tree.rst``), and the compact and its ECO revision as laid at
``db5843f``. ``make signoff SIGNOFF_FLAGS=--release`` with an empty HOME
took 141 minutes (8,432 s) for the five builds; a CI run from another
fresh clone shared the machine for its first 13 minutes.

==================================  ==================================================
step                                result
==================================  ==================================================
base, sign-off ``--release``        ``SIGNOFF PASS sdl-base: 29 passed``
ECO, sign-off ``--release``         ``SIGNOFF PASS sdl-eco: 30 passed``
grade, sign-off ``--release``       ``SIGNOFF PASS sdl-100: 30 passed``
compact, sign-off ``--release``     ``SIGNOFF PASS sdl-compact: 29 passed``
compact ECO, sign-off               ``SIGNOFF PASS sdl-compact-eco: 30 passed``
``--release``
record                              every figure equal to ``runs/signoff.csv`` within
                                    its tolerance (19, 20, 19, 19 and 20 figures)
own checks                          68 passed, 0 open, 0 failed; every clock step
                                    passes
open                                ``eco_metal_only`` and ``compact_eco_metal_only``
                                    in ``signoff/pending``: the plan's ECO form,
                                    which no script of this run judges
==================================  ==================================================

The clean clone's routed DEF and GDS files are the same as those of the
working folder's builds that the README's figures come from (base
``5cbc3e50`` and ``54251357``, ECO ``3b541619`` and ``375ef3a8``, grade
``ee2a73a0`` and ``7ee8167c``, compact ``d5d37c92`` and ``9c62559b``,
compact ECO ``8b47b8e1`` and ``da24305e``, MD5). The lock check had no
locked copy of the limits in the clean clone, and counted as not
applicable on all five.

Release 1.7 is the commit that records this run; its changes after
``f1e9033`` are documents and records only, and build nothing.

Release 1.6
-----------

The clean checkout was made at commit ``780819a``, which adds the compact
derivative's ECO revision, laid on the compact's routed database by wiring
alone (``runs/compact_eco.rst``). The base, the ECO revision, the grade and
the compact are those of release 1.5. ``make signoff
SIGNOFF_FLAGS=--release`` with an empty HOME took 102 minutes (6,119 s)
for the five builds.

==================================  ==================================================
step                                result
==================================  ==================================================
base, sign-off ``--release``        ``SIGNOFF PASS sdl-base: 29 passed``
ECO, sign-off ``--release``         ``SIGNOFF PASS sdl-eco: 30 passed``
grade, sign-off ``--release``       ``SIGNOFF PASS sdl-100: 30 passed``
compact, sign-off ``--release``     ``SIGNOFF PASS sdl-compact: 29 passed``
compact ECO, sign-off               ``SIGNOFF PASS sdl-compact-eco: 30 passed``
``--release``
record                              every figure equal to ``runs/signoff.csv`` (21,
                                    22, 21, 21 and 22 items)
own checks at ``780819a``           59 passed, 3 open, 1 failed: the compact ECO's
                                    budget reject (``make compact-eco-mapping-bad``)
                                    wrote into a folder that no earlier step had
                                    made in the clean clone, and stopped before its
                                    check
own checks at ``68ef37d``           the rule makes its folder first; in the same
                                    clone, with the five builds left as they were,
                                    the reject fails the mapping as it should, and
                                    ``scripts/signoff_checks.sh`` was run again:
                                    60 passed, 3 open, 0 failed (308 s)
open                                ``clocks`` and ``eco-clocks`` (2.593 and 2.595 ns
                                    of insertion) and ``g100-clocks`` (2.550 ns), in
                                    ``signoff/pending``
==================================  ==================================================

The clean clone's routed DEF and GDS files are the same as those of the
runs recorded before it (base ``fe649d48`` and ``0c5bb4a0``, ECO
``3f56bcdc`` and ``dba23529``, grade ``47c0ccc3`` and ``474e2be0``,
compact ``208fe2e5`` and ``12e59a43``, MD5), and the compact's ECO gave
``837df9be`` and ``dc526736``, the files that ``signoff-compact-eco-1.6``
signed off. The floorplan checks wrote the same spare lists as the
committed ones. The lock check had no locked copy of the limits in the
clean clone, and counted as not applicable on all five.

Release 1.6 is commit ``68ef37d``: its only change to what the clean run
built is the reject rule above, which writes no result of any build.

Release 1.5
-----------

Commit ``bfe89ff`` adds the compact derivative: the base's netlist,
constraints, scan plan and spare rule in an outline of 75% of the base's
die area, with its own floorplan, pin table, spare groups, reset tree and
layout (``runs/compact.rst``). The base, the ECO revision and the grade
are those of release 1.4. The run took 103 minutes (6,151 s).

==============================  ==================================================
step                            result
==============================  ==================================================
base, sign-off ``--release``    ``SIGNOFF PASS sdl-base: 29 passed``
ECO, sign-off ``--release``     ``SIGNOFF PASS sdl-eco: 30 passed``
grade, sign-off ``--release``   ``SIGNOFF PASS sdl-100: 30 passed``
compact, sign-off               ``SIGNOFF PASS sdl-compact: 29 passed``
``--release``
record                          every figure equal to ``runs/signoff.csv`` (21,
                                22, 21 and 21 items)
own checks                      46 passed, 3 open, 0 failed; new are the
                                compact's twelve (verdict, routed equivalence,
                                scan shift, four-state run, archive stages,
                                floorplan rules and their rejects, clock
                                targets, pins and their reject, views and their
                                reject), and its clock targets pass
open                            ``clocks`` and ``eco-clocks`` (2.593 and
                                2.595 ns of insertion) and ``g100-clocks``
                                (2.550 ns), in ``signoff/pending``
==============================  ==================================================

The clean clone's routed DEF and GDS files are the same as those of the
runs recorded before it (base ``fe649d48`` and ``0c5bb4a0``, ECO
``3f56bcdc`` and ``dba23529``, grade ``47c0ccc3`` and ``474e2be0``,
compact ``208fe2e5`` and ``12e59a43``, MD5), and the floorplan checks
wrote the same spare lists as the committed ones. The lock check had no
locked copy of the limits to compare with in the clean clone, and counted
as not applicable on all four.

Release 1.4
-----------

Commit ``87c3fe3`` gives the 90 MHz base 33 groups of spare cells, with
room made by synthesis at the highest effort and a first placement pass
that keeps no repair round, roots the base's clock tree at an inverter,
and lays the ECO revision on the new base as a change of wiring alone
(``runs/spares.rst``). The 100 MHz grade keeps release 1.3's layout. RTL,
constraints, outline, macros, grid and pins are those of release 1.1. The
run took 75 minutes.

==============================  ==================================================
step                            result
==============================  ==================================================
base, sign-off ``--release``    ``SIGNOFF PASS sdl-base: 29 passed``
ECO, sign-off ``--release``     ``SIGNOFF PASS sdl-eco: 30 passed``, frozen with
                                no cell added, moved, resized or removed
grade, sign-off ``--release``   ``SIGNOFF PASS sdl-100: 30 passed``
record                          every figure equal to ``runs/signoff.csv`` (21,
                                22 and 21 items)
own checks                      34 passed, 3 open, 0 failed; new are the spare
                                rule's reject and the ECO's mask comparison and
                                its reject
open                            ``clocks`` and ``eco-clocks`` (2.593 and
                                2.595 ns of insertion) and ``g100-clocks``
                                (2.550 ns), in ``signoff/pending``
==============================  ==================================================

The clean clone's routed DEF files are the same as those of the runs
recorded before it (base ``fe649d48``, ECO ``3f56bcdc``, grade
``47c0ccc3`` and its GDS ``474e2be0``, MD5), and the floorplan check wrote
the same spare list as the committed one. As at the earlier releases, the
lock check had no locked copy of the limits to compare with in the clean
clone, and counted as not applicable on all three.

Release 1.3
-----------

Commit ``cf331a0`` lays all three builds out again: the base with the
grade's placement recipe, reset tree, routed trim and a hold repair after
it, the ECO stage on that base, and the grade with the same finishing
(``runs/signoff_rework.rst``). RTL, constraints, outline, macros, grid and
pins are those of release 1.1. The run took 75 minutes.

==============================  ==================================================
step                            result
==============================  ==================================================
base, sign-off ``--release``    ``SIGNOFF PASS sdl-base: 29 passed``
ECO, sign-off ``--release``     ``SIGNOFF PASS sdl-eco: 30 passed``
grade, sign-off ``--release``   ``SIGNOFF PASS sdl-100: 30 passed``
record                          every figure equal to ``runs/signoff.csv`` (21,
                                22 and 21 items)
own checks                      33 passed, 1 open, 0 failed; the base's clock
                                targets (``clocks``) and the ECO's
                                (``eco-clocks``) now pass, as do the base's pins
                                against the committed table and the ECO's scan
                                shift
open                            ``g100-clocks`` (2.550 ns of insertion), in
                                ``signoff/pending``
==============================  ==================================================

As at the earlier releases, the lock check had no locked copy of the
limits to compare with in the clean clone, and counted as not applicable
on all three.

A first run of the same kind at commit ``e376d5f`` (``release-1.3-first``)
passed the three sign-off runs with every record figure equal, and failed
one own check, ``eco-scan-shift``: chain 3 ended after
``u_line_writer.wr_req``, because the ECO's patch generator had moved the
next register's scan input onto a new gate with the functional loads of
the same buffered net. The generator now leaves scan pins on their nets
(``4e32c2e``), and the ECO's figures were recorded again from the whole
sign-off run ``signoff-eco-1.3`` before this run.

Release 1.2
-----------

Commit ``a91df7b`` adds the 100 MHz grade of the base revision: its mode
files, settings, pin table, reset tree, routed clock trim, sign-off
configuration and own checks, and the grade's figures in
``runs/signoff.csv`` (run ``signoff-100``). The base's and the ECO's RTL,
constraints and layouts are those of release 1.1; the constraint files were
split so that each grade sets its own periods and crossing bound, and both
90 MHz layouts came out equal to the recorded ones. The run took 72
minutes.

==============================  ==================================================
step                            result
==============================  ==================================================
base, sign-off ``--release``    ``SIGNOFF PASS sdl-base: 29 passed``
ECO, sign-off ``--release``     ``SIGNOFF PASS sdl-eco: 30 passed``
grade, sign-off ``--release``   ``SIGNOFF PASS sdl-100: 30 passed``
record                          every figure equal to ``runs/signoff.csv`` (21,
                                22 and 21 items)
own checks                      31 passed, 3 open, 0 failed; the grade's routed
                                netlist equivalence, scan shift, archive
                                stages, pins against the base (and the moved
                                pin rejected), floorplan, views with the LEF
                                pins equal to the base's (and the moved pin
                                rejected) all pass
open                            ``clocks`` and ``eco-clocks`` (2.946 ns of
                                insertion and 0.290 ns of skew) and
                                ``g100-clocks`` (2.550 ns of insertion), in
                                ``signoff/pending``
==============================  ==================================================

As at release 1.1, the lock check had no locked copy of the limits to
compare with in the clean clone, and counted as not applicable on all
three. A first run of the same kind at commit ``171af13`` passed the base
and the ECO but failed the grade's record check, because the grade's
figures had not yet been committed to ``runs/signoff.csv``; ``a91df7b``
commits them from the whole sign-off run ``signoff-100``
(``runs/signoff_g100.rst``). The grade's lines from the report of release
1.2:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 6 s
   PASS  bench        16 of 16 items passed, 18 s
   PASS  structure    6 of 6 items passed, 23 s
   PASS  crossings    6 of 6 items passed, 61 s
   PASS  grid         7 of 7 items passed, 67 s
   PASS  antenna      1 of 1 items passed, 72 s
   PASS  parasitics   3 of 3 items passed, 77 s
   PASS  electrical   19 of 19 items passed, 79 s
   PASS  equiv        6 of 6 items passed, 79 s
   PASS  slack        42 of 42 items passed, 81 s
   PASS  corners      12 of 12 items passed, 107 s
   PASS  macros       11 of 11 items passed, 121 s
   PASS  coverage     3 of 3 items passed, 130 s
   PASS  constrained  19 of 19 items passed, 135 s
   PASS  exceptions   3 of 3 items passed, 135 s
   PASS  sdc          23 of 23 items passed, 139 s
   PASS  gatesim      24 of 24 items passed, 152 s
   PASS  frozen       4 of 4 items passed, 157 s
   PASS  mutants      2 of 2 items passed, 163 s
   PASS  power        4 of 4 items passed, 190 s
   PASS  placement    4 of 4 items passed, 203 s
   PASS  ir           2 of 2 items passed, 258 s
   PASS  routing      6 of 6 items passed, 311 s
   PASS  rtl          7 of 7 items passed, 348 s
   PASS  lvs          11 of 11 items passed, 659 s
   PASS  drc          3 of 3 items passed, 1302 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       21 of 21 items passed, 0 s

Release 1.1
-----------

Commit ``8cff7ac`` changes only the testbench side since release 1.0: the
archive check during the initial reset starts at the second clock edge
(``random_start.rst``), and the ECO bench gains ``eco_clear_wait``, which
shows review finding E-2 at the ports (``eco_bench.rst``). The RTL, the
constraints and the flow are those of release 1.0, and both layouts came out
equal to the recorded ones. The run took 99 minutes.

==============================  ==================================================
step                            result
==============================  ==================================================
base, sign-off ``--release``    ``SIGNOFF PASS sdl-base: 29 passed``
ECO, sign-off ``--release``     ``SIGNOFF PASS sdl-eco: 30 passed``
record                          every figure equal to ``runs/signoff.csv`` (21 and
                                22 figures)
own checks                      22 passed, 2 open, 0 failed; ``eco-bench`` ran all
                                seventeen ECO cases with the bound checks
open                            ``clocks`` and ``eco-clocks``: 2.946 ns of insertion
                                and 0.290 ns of skew, in ``signoff/pending``
==============================  ==================================================

In the working checkout, at commits ``bacd8d4`` (base) and ``8cff7ac``
(ECO), the whole sign-off without the release bars also ended SIGNOFF PASS
on both, with the lock check passing and, for the ECO, the extra bench with
``eco_clear_wait`` run under coverage and mutants.

In the clean clone the lock check found no locked copy of the limits beside
the repository. It had nothing to compare, said so, and counted as not
applicable on both revisions. Lines from the report of release 1.1:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 8 s
   PASS  bench        16 of 16 items passed, 24 s
   PASS  structure    6 of 6 items passed, 30 s
   PASS  crossings    6 of 6 items passed, 85 s
   PASS  coverage     3 of 3 items passed, 108 s
   PASS  equiv        6 of 6 items passed, 112 s
   PASS  antenna      1 of 1 items passed, 136 s
   PASS  grid         7 of 7 items passed, 148 s
   PASS  parasitics   3 of 3 items passed, 156 s
   PASS  electrical   19 of 19 items passed, 159 s
   PASS  slack        42 of 42 items passed, 164 s
   PASS  macros       11 of 11 items passed, 186 s
   PASS  corners      12 of 12 items passed, 195 s
   PASS  mutants      2 of 2 items passed, 243 s
   PASS  gatesim      24 of 24 items passed, 243 s
   PASS  constrained  19 of 19 items passed, 266 s
   PASS  clocks       16 of 16 items passed, 267 s
   PASS  exceptions   3 of 3 items passed, 267 s
   PASS  sdc          23 of 23 items passed, 268 s
   PASS  power        4 of 4 items passed, 323 s
   PASS  placement    4 of 4 items passed, 363 s
   PASS  rtl          6 of 6 items passed, 376 s
   PASS  routing      6 of 6 items passed, 432 s
   PASS  ir           2 of 2 items passed, 448 s
   PASS  lvs          11 of 11 items passed, 1196 s
   PASS  drc          3 of 3 items passed, 2566 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS sdl-base: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 11 s
   PASS  bench        16 of 16 items passed, 28 s
   PASS  structure    6 of 6 items passed, 44 s
   PASS  crossings    6 of 6 items passed, 123 s
   PASS  grid         7 of 7 items passed, 150 s
   PASS  parasitics   3 of 3 items passed, 166 s
   PASS  electrical   19 of 19 items passed, 168 s
   PASS  coverage     3 of 3 items passed, 174 s
   PASS  slack        42 of 42 items passed, 177 s
   PASS  antenna      1 of 1 items passed, 180 s
   PASS  equiv        6 of 6 items passed, 192 s
   PASS  macros       11 of 11 items passed, 231 s
   PASS  corners      12 of 12 items passed, 238 s
   PASS  mutants      2 of 2 items passed, 252 s
   PASS  constrained  19 of 19 items passed, 271 s
   PASS  exceptions   3 of 3 items passed, 271 s
   PASS  clocks       16 of 16 items passed, 272 s
   PASS  sdc          23 of 23 items passed, 280 s
   PASS  gatesim      24 of 24 items passed, 287 s
   PASS  frozen       7 of 7 items passed, 352 s
   PASS  power        4 of 4 items passed, 383 s
   PASS  placement    4 of 4 items passed, 479 s
   PASS  ir           2 of 2 items passed, 486 s
   PASS  rtl          6 of 6 items passed, 494 s
   PASS  routing      6 of 6 items passed, 583 s
   PASS  lvs          11 of 11 items passed, 1376 s
   PASS  drc          3 of 3 items passed, 2836 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS sdl-eco: 30 passed; not applicable: lock, rebuilt, levels, faults
   signoff checks: 22 passed, 2 open, 0 failed
   open: clocks eco-clocks

Release 1.0
-----------

Commit ``0cc44f6``. The run took 105 minutes.

==============================  ==================================================
step                            result
==============================  ==================================================
base, sign-off ``--release``    ``SIGNOFF PASS sdl-base: 29 passed``
ECO, sign-off ``--release``     ``SIGNOFF PASS sdl-eco: 30 passed``
record                          every figure equal to ``runs/signoff.csv`` (21 and
                                22 figures), so the layouts came out as recorded
own checks                      22 passed, 2 open, 0 failed
open                            ``clocks`` and ``eco-clocks``: the plan's clock
                                targets, in ``signoff/pending``
==============================  ==================================================

The release bars leave out the ECO configuration's extra bench, so the
checks bound into the arbiter ran only in the own checks (``eco-bench``, all
sixteen cases). The lock check had nothing to compare in the clean folder,
because no locked copy of the limits stands beside the clone, and it
reported that as not applicable. It passed in the runs in the working
checkout (``runs/signoff_closed.rst``, ``runs/signoff_eco.rst``). The clock
check read the same figures as before: 2.946 ns of insertion and 0.290 ns of
skew on the base, and the ECO count 21 cells.

Lines from the report of release 1.0:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 12 s
   PASS  bench        16 of 16 items passed, 34 s
   PASS  structure    6 of 6 items passed, 41 s
   PASS  coverage     3 of 3 items passed, 46 s
   PASS  crossings    6 of 6 items passed, 108 s
   PASS  grid         7 of 7 items passed, 153 s
   PASS  equiv        6 of 6 items passed, 154 s
   PASS  antenna      1 of 1 items passed, 176 s
   PASS  parasitics   3 of 3 items passed, 198 s
   PASS  electrical   19 of 19 items passed, 200 s
   PASS  slack        42 of 42 items passed, 205 s
   PASS  macros       11 of 11 items passed, 225 s
   PASS  corners      12 of 12 items passed, 230 s
   PASS  mutants      2 of 2 items passed, 260 s
   PASS  gatesim      24 of 24 items passed, 290 s
   PASS  constrained  19 of 19 items passed, 319 s
   PASS  clocks       16 of 16 items passed, 320 s
   PASS  exceptions   3 of 3 items passed, 321 s
   PASS  sdc          23 of 23 items passed, 322 s
   PASS  power        4 of 4 items passed, 386 s
   PASS  placement    4 of 4 items passed, 452 s
   PASS  rtl          6 of 6 items passed, 455 s
   PASS  ir           2 of 2 items passed, 486 s
   PASS  routing      6 of 6 items passed, 538 s
   PASS  lvs          11 of 11 items passed, 1356 s
   PASS  drc          3 of 3 items passed, 2797 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS sdl-base: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 11 s
   PASS  bench        16 of 16 items passed, 33 s
   PASS  structure    6 of 6 items passed, 42 s
   PASS  crossings    6 of 6 items passed, 107 s
   PASS  grid         7 of 7 items passed, 149 s
   PASS  parasitics   3 of 3 items passed, 156 s
   PASS  electrical   19 of 19 items passed, 158 s
   PASS  slack        42 of 42 items passed, 165 s
   PASS  antenna      1 of 1 items passed, 169 s
   PASS  equiv        6 of 6 items passed, 173 s
   PASS  coverage     3 of 3 items passed, 235 s
   PASS  corners      12 of 12 items passed, 235 s
   PASS  macros       11 of 11 items passed, 236 s
   PASS  mutants      2 of 2 items passed, 269 s
   PASS  exceptions   3 of 3 items passed, 280 s
   PASS  clocks       16 of 16 items passed, 280 s
   PASS  constrained  19 of 19 items passed, 280 s
   PASS  sdc          23 of 23 items passed, 287 s
   PASS  gatesim      24 of 24 items passed, 291 s
   PASS  frozen       7 of 7 items passed, 345 s
   PASS  power        4 of 4 items passed, 405 s
   PASS  ir           2 of 2 items passed, 503 s
   PASS  placement    4 of 4 items passed, 507 s
   PASS  rtl          6 of 6 items passed, 515 s
   PASS  routing      6 of 6 items passed, 598 s
   PASS  lvs          11 of 11 items passed, 1484 s
   PASS  drc          3 of 3 items passed, 2893 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS sdl-eco: 30 passed; not applicable: lock, rebuilt, levels, faults

   signoff checks: 22 passed, 2 open, 0 failed
   open: clocks eco-clocks
