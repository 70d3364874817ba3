Placement: buffering and setup repair
=====================================

Run 3 tried to rebuild the placer's buffering. The electrical repair first
removed every buffer and then buffered by gain:

.. code-block:: text

   [INFO RSZ-0026] Removed 8937 buffers.
   [WARNING RSZ-0149] -buffer_gain is deprecated
   [INFO RSZ-0038] Inserted 18670 buffers in 32012 nets.

That added 10% of cell area and 18,670 cells, and the gain buffering still
built strings of BUFx24 (seven in series behind ``u_solver.mul_ctl[11]``,
490 ps). It was dropped: the resize stage now buffers the ports and runs the
plain electrical repair.

Setup repair over all 2,491 failing endpoints printed no line in 15 minutes
and was stopped. Held to the worst path of each pass (``-repair_tns 0``) it
took 71 s, mostly by threshold swaps:

.. code-block:: text

   [INFO RSZ-0051] Resized 2168 instances: 143 up, 0 up match, 0 down, 2025 VT
   [WARNING RSZ-0062] Unable to repair all setup violations.
   worst slack max -469.80

.. list-table::
   :header-rows: 1

   * - step (run 3)
     - WNS (ps)
     - TNS (ps)
     - cells
   * - after repair_design
     - -695
     - -761,704
     - 115,152
   * - after repair_timing, detailed placement
     - -481
     - -507,289
     - 115,152

The worst paths of run 3 were the history banks' sliding-sum update
(``g_bank[6].u_bank.operand`` to ``g_sum[*].sum[23]``, 34 cells) and the
solver's covariance and energy updates (``u_solver.scaled_q`` to
``covariance``, ``mul_ctl`` to ``energy_low``), each a 24-bit carry chain
behind a wide select.
