Unknown output flags after reset
================================

The four-state run (``make xcheck``) on the ``config``, ``reset_core`` and
``reset_det`` cases failed at its first check: ``lin_tuser`` and
``lin_tlast`` were unknown after reset for about 1,700 core cycles, until
every entry of the output FIFO had been written once. ``lin_tvalid`` was low
throughout, so no beat was wrong, but a control output of the block must be
defined after reset.

Cause: the output FIFO's entries have no reset, and the port flags read the
entry under the read pointer directly.

Fix: the two flags are gated by ``lin_tvalid`` in ``out_stage``; the data
byte stays ungated. The four-state run then passed on all three cases, and
its bad-input run (the read pointer's reset removed) still fails on an
unknown ``lin_tvalid``. The twelve testbench runs still pass, and the
workload figure is unchanged at 0.8707.

========================  ==================  ==================
run                       before              after
========================  ==================  ==================
xcheck, three cases       fail (flags X)      pass
testbench, twelve runs    pass                pass
========================  ==================  ==================
