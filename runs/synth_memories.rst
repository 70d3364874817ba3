Synthesis: arrays left as memories
==================================

The first synthesis of the whole design stopped at the mapping check:

.. code-block:: text

   Not mapping memory \u_estimator.u_solver.quality in module \barwing_xtp (write clock 1 is incompatible with other clocks).
   Warning: Cell barwing_xtp.u_estimator.u_solver.covariance is an unmapped internal cell of type $mem_v2.
   ERROR: Found 17 problems in 'check -assert'.

The SystemVerilog front end infers a memory for every unpacked array. The
solver keeps each reader's state in arrays that are written behind the
reader's own clock gate, so 17 of them had write ports on several clocks,
which ``memory_map`` refuses. The block has no inferred RAM by design (every
RAM is a macro behind its wrapper), so the front end now runs with
``--no-implicit-memories`` and every array becomes flops.

.. list-table::
   :header-rows: 1

   * - run
     - cells
     - flops
     - area (um2, macros included)
     - SLVT cells
     - result
   * - before
     - 96,755
     - 9,420
     - 26,308
     - 17.2%
     - 17 unmapped memories
   * - after
     - 109,214
     - 12,265
     - 27,815
     - 14.7%
     - mapped, 4.5 minutes
