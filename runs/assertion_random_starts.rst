Servo stream assertion from random starts
=========================================

The reader mask takes the mask bit of an estimate's reader a cycle ahead of
``est_valid``, which rests on the solver loading ``est_word`` at least a
cycle before ``est_valid`` rises. ``rtl/servo_out.sv`` asserts it, and
sign-off's bench runs without ``--assert``, so ``make assertions`` builds
the bench with assertions on. This record covers the workload run started
from Verilator's random initial values (``+verilator+rand+reset+2`` with
``+verilator+seed+N``, seeds 1 to 11) on the product line's RTL, before and
after the assertion's qualifier.

Cause
-----

Without the qualifier, five seeds failed at time 0:

.. code-block:: text

   FAIL +test=workload +seed=1 random start 1: [0] %Error: servo_out.sv:56: Assertion failed in
     barwing_xtp_tb.dut.u_servo_out: servo_out: the reader field changed as est_valid rose (0.1 s)

The bench holds ``core_rst_n`` low from time 0, but the two flops of the
core reset synchronizer start at random, so ``rst`` is low in the first
cycles for some seeds. The assertion's ``disable iff (rst)`` is then off
while ``est_valid`` and ``est_word`` still hold random values.

Fix
---

The assertion also waits for ``reset_seen``, a flop that starts at 0 in
simulation and is set at the first clock edge with ``rst`` high. At that
edge every core register with a reset is cleared, ``est_valid`` among them.
The flop has no load but the assertion, and synthesis reads the RTL
without assertions, so it is removed: the servo stream synthesized alone
with the flow's elaboration options (``read_slang --ignore-assertions``,
``synth -flatten``) has 1,854 cells with and without it.

Results
-------

.. list-table:: workload run from random starts
   :header-rows: 1

   * - seed
     - 6 lags, before
     - 6 lags, after
     - 12 lags, before
     - 12 lags, after
   * - 1
     - fails at time 0
     - BENCH PASS
     - fails at time 0
     - BENCH PASS
   * - 2
     - BENCH PASS
     - BENCH PASS
     - BENCH PASS
     - BENCH PASS
   * - 3
     - BENCH PASS
     - BENCH PASS
     - BENCH PASS
     - BENCH PASS
   * - 4
     - BENCH PASS
     - BENCH PASS
     - BENCH PASS
     - BENCH PASS
   * - 5
     - fails at time 0
     - BENCH PASS
     - fails at time 0
     - BENCH PASS
   * - 6
     - fails at time 0
     - BENCH PASS
     - fails at time 0
     - BENCH PASS
   * - 7
     - fails at time 0
     - BENCH PASS
     - fails at time 0
     - BENCH PASS
   * - 8
     - BENCH PASS
     - BENCH PASS
     - BENCH PASS
     - BENCH PASS
   * - 9
     - fails at time 0
     - BENCH PASS
     - fails at time 0
     - BENCH PASS
   * - 10
     - BENCH PASS
     - BENCH PASS
     - BENCH PASS
     - BENCH PASS
   * - 11
     - BENCH PASS
     - BENCH PASS
     - BENCH PASS
     - BENCH PASS

After the fix every run of ``make assertions`` passes: 22 of 22 on
``design.json`` (the ten locked runs and ``mask`` from zeros, and the eleven
random starts) and 23 of 23 on ``designs/barwing_xtp12.json`` (its twelve
runs and the eleven random starts). ``make test-assertions`` still fails the
solver copy that raises ``est_valid`` with reader 1's new estimate word, on
the same assertion and no longer at time 0:

.. code-block:: text

   [1022000] %Error: servo_out.sv:68: Assertion failed in barwing_xtp_tb.dut.u_servo_out:
     servo_out: the reader field changed as est_valid rose        (6 lags)
   [1025000] %Error: servo_out.sv:68: Assertion failed in barwing_xtp_tb.dut.u_servo_out:
     servo_out: the reader field changed as est_valid rose        (12 lags)

Sign-off's function checks of the 6-lag configuration pass with the
qualifier in place: bench 11 of 11 runs, mutants 30 of 30 and 20 of 20,
coverage 100% of lines and branches.

Not run
-------

Sign-off's ``rtl`` and ``equiv`` checks, which need a final netlist, were
not run on the qualified RTL.
