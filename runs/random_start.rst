Testbench runs from random start states
=======================================

Every testbench case was run from random start states on the base and on
the ECO revision. The testbench was built with Verilator as sign-off builds
it (``--x-initial unique --x-assign unique``), and each case ran with
``+verilator+rand+reset+2 +verilator+seed+N`` for seeds 1 to 8 and the
case's entry in ``design.json``. Before the change below, one seed of eight
failed every case of both revisions during the initial core reset:

.. code-block:: text

   BENCH FAIL: arc_out not zero during a core reset
   [6000] %Error: sdl_tb.sv:125: Assertion failed in sdl_tb.report_error: arc_out not zero during a core reset

Cause
-----

The failing seed starts the core reset synchronizer's second stage low, so
the reset that the archive stages see is asserted from time zero, and the
stages start with nonzero data. A monitor bound into the testbench printed
the state at the start and before and at the first core clock edge
(seed 4):

.. code-block:: text

   [0] start: rst_port=1 test_mode=0 sync.stage2=0 rst_out=0 arc_out nonzero=1
   [6000] before first edge: rst_out=0 arc_out nonzero=1 stage1 nonzero=1
   [6000] edge: rst_port=0 test_mode=1 stage2=0 rst_out=0 arc_out nonzero=1

The simulator applies an asynchronous clear only on the reset's falling
edge, and this reset never falls. The stages therefore clear at the first
clock edge through the reset branch, and the archive check samples that
edge before the clear lands. In silicon the clear is level-sensitive, so
the stages would read zero from the start. Seeds whose synchronizer starts
high see a falling edge when the testbench asserts the reset, and pass. The
same case (``config``) in the RTL simulator's own random start mode passed
on seeds 1 and 4, so the failure belongs to the way the reset edge is
modelled, not to the design.

Change
------

The archive check during a core reset now starts at the second core clock
edge of the run (``tb/sdl_tb.sv``, ``archive_check``). Every later reset is
checked from its first edge as before. To show that the check still catches
a stage that does not clear, the east stage's reset branch was changed to
hold its value in a copy of ``rtl/archive_pipe.sv``. Case ``reset_core``
then failed from random starts at the second edge (17 ns) and from a zero
start at the functional reset (106 ns):

.. code-block:: text

   BENCH FAIL: arc_out not zero during a core reset
   [17000] %Error: sdl_tb.sv:125: Assertion failed in sdl_tb.report_error: arc_out not zero during a core reset

Results
-------

==============================  ===========================  ===========================
runs, seeds 1 to 8              before                       after
==============================  ===========================  ===========================
base, 12 cases                  84 of 96 pass (seed 4 fails  96 of 96 pass
                                all 12)
ECO revision, 12 cases          84 of 96 pass (seed 4 fails  96 of 96 pass
                                all 12)
base ``workload``               0.8707 pixel per cycle       0.8707 on all eight seeds
ECO ``workload``                0.9920 on seven seeds        0.9920 on all eight seeds
==============================  ===========================  ===========================

Which seed fails depends on the build, because the drawn values follow the
compiled model. Earlier runs with a mutant build failed on seeds 1, 3 and 7
(``mutant_control.rst``). These runs checked the RTL only, and the
gate-level runs of sign-off were not repeated from random starts. The
sweep is a probe, run by hand, and is part of neither ``make ci`` nor
``make signoff``.
