.. ============================================================================
.. signoff_trial.rst
.. Sign-off runs on the trial netlist
.. ============================================================================

=================================
Sign-off runs on the trial netlist
=================================

1. Runs
=======

The sign-off command was run on the trial netlist in the groups that need
no routed layout. Each ran with its own output folder. The runs and their
verdicts are listed below.

=================================== ============ =========================================
Run                                 Verdict      Result
=================================== ============ =========================================
``--only lock,design,bench``        PASS (items) 10 bench runs pass, bench_sweep_cycles 2,467
``--only coverage``                 PASS         99.5% of lines, 99.4% of branches
``--only mutants -j 8``             FAIL (open)  full draw 24 of 30, control 15 of 20
``--early`` on the placed lane      PARTIAL      lock, sdc, constrained, exceptions pass
``--early`` on the placed chip      PARTIAL      open on the spi_cs_n crossing only
=================================== ============ =========================================

2. Excerpts
===========

Early run of the chip on the placed DEF:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   placement    an early run judges only taps, and this kit needs none
   OPEN  constrained  18 of 19 items passed, 46 s
           fail crossings/func: spi_sclk to clk: no bound on the paths to u_host.u_pin_sync.meta[0]$_DFF_P_/D [open: tool: ...]
   PASS  sdc          25 of 25 items passed, 46 s
   PASS  exceptions   3 of 3 items passed, 46 s
   figures: timed_endpoints=61346 exceptions=18 excepted_endpoints=1540 max_delays_ns=11.428 multicycles=3

Early run of the lane on the placed DEF:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  exceptions   3 of 3 items passed, 4 s
   PASS  constrained  19 of 19 items passed, 4 s
   PASS  sdc          20 of 20 items passed, 4 s

Mutation check of the chip testbench:

.. code-block:: text

   fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
   pass control: 75 % (at least 70), 15 of 20 caught (2 others proved equivalent)

3. Findings
===========

The first bench run failed the workload, because a zero sample left in a
port's capture stage from the reset stream reached every lane ahead of the
model case and stepped its NCO once. The port now writes each sample into
its FIFO on its own falling DCLK edge, and the port testbench stops DCLK
without a reset and requires every sample to arrive. The first mutation
run caught 21 of 30. Tests of each lane's soft reset alone, of a port
released with DCLK stopped and a resets run from a random start raised it
to 24. The six survivors are listed in ``signoff/pending``.

The early run of the chip showed that ``spi_cs_n`` cannot be bounded as a
crossing into the core clock, because its specified SCLK input budget of
40 ns counts into any bound from the pin, and a bound of 51.428 ns is
refused as longer than one core period. The item stands as a ``tool:`` row.

4. Not run
==========

Gate-level simulation, the size, equivalence, structure and crossing checks
on a final netlist, timing with extracted parasitics, power, IR drop, DRC
and LVS need the routed layout and were not run.
