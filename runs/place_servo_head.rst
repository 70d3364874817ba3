Placement: the servo output path
================================

Run 7 rebuilt the flow on the retimed solver. Its errors and projections left
the top of the list, and three endpoints still failed, all in the output FIFO:

.. code-block:: text

   setup_wns_core_clk_ps -1.682182
   -1.7 9 u_servo_out.read_pointer[1]$_SDFF_PP0_/QN srv_data[22] barwing_xtp

``srv_data`` came from the FIFO's entry select, so the 550 ps servo budget
held the read pointer, the eight-way select and the port buffer. Run 8
registered the head word, with a word written into the slot that becomes the
head forwarded into it. The register then moved the miss to the input side:

.. code-block:: text

   setup_wns_core_clk_ps -32.898685
   -32.9 17 srv_ready srv_data[18]$_DFF_P_/D barwing_xtp

``srv_ready`` (550 ps into the cycle) now drove the pop, the next read pointer
and the select. Both candidate heads, the current slot and the next, are now
formed ahead of the edge, and ``srv_ready`` drives only the final two-way
select. Run 9, the flow as CI runs it on a clean checkout, met the servo
paths and left 8.4 ps on one solver projection sum:

.. code-block:: text

   setup_wns_core_clk_ps -8.383516
   -8.4 24 u_estimator.u_solver.projection_reader[4]$_SDFF_PP0_/QN u_estimator.u_solver.projection_sum[25]$_DFF_P_/D u_estimator.u_solver
   18.3 8 srv_ready srv_data[31]$_DFF_P_/D barwing_xtp

.. list-table::
   :header-rows: 1

   * - run
     - output path
     - WNS (ps)
     - TNS (ps)
   * - 7
     - entry select to port
     - -1.7
     - -3
   * - 8
     - srv_ready through the select into the head register
     - -32.9
     - -767
   * - 9
     - both heads formed ahead, srv_ready on the last select
     - -8.4 (solver; servo +18.3)
     - -40
