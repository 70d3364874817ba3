Detailed routing of run 10: stopped in the second pass
=====================================================

Run 10, on run 6's placement, went into detailed routing after the repair at global route
(no overflow, slow-corner setup 50 ps short). The router's pin access took
4 minutes, its first pass 24 minutes, and the second pass was 60% done
after another 18 minutes, with 38 GB of memory in use:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 28397.
   [INFO DRT-0195] Start 1st optimization iteration.
       Completing 60% with 14982 violations.
       elapsed time = 00:18:11, memory = 37884.54 (MB).

At that rate the remaining passes would not have ended in the time set for
this run, so the router was stopped and no routed database was written.
The project's checks were run on the global-route database instead, with
parasitics estimated from the global routes. Those figures are estimates,
not the routed and extracted figures that the specification asks for.

.. list-table::
   :header-rows: 1

   * - check (global route, estimated parasitics)
     - SS
     - FF
   * - core_clk skew (limit 80 ps)
     - 118.1 ps (fail)
     - 81.4 ps (fail)
   * - core_clk insertion (limit 350 ps at SS)
     - 460.4 ps (fail)
     - 289.6 ps
   * - lane capture setup slack, worst lane
     - 190.0 ps (rd2)
     - 182.0 ps (rd1)
   * - lane capture hold slack, worst lane
     - 82.2 ps (rd0)
     - 138.0 ps (rd0)
   * - lane clock-to-data skew, widest (limit +/-60 ps)
     - 33.7 to 105.8 ps (fail on all three lanes)
     - 18.2 to 49.9 ps
   * - SLVT share (limit 28%)
     - 7.96% (7,313 of 91,844 cells)
     -

The worst setup path at SS shows the tree as the cause of the remaining
miss. Its launch flop hangs on the register tree, which the tree builder
put behind six delay buffers (135 ps) to match the gated branches, while its
capture flop is behind a clock gate and comes 54 ps earlier:

.. code-block:: text

   199.6 ^ clkbuf_regs_0_core_clk/Y        (after delaybuf_92 to _97)
   399.6 ^ u_estimator.u_solver.mul_reader[8]$_DFF_P_/CLK
  1346.3 ^ u_estimator.u_solver.projected[28]$_DFF_P_/CLK
   -49.6   slack (VIOLATED)

Removing the 98 delay buffers from the tree of run 10 (tree check at SS on
placement parasitics) moved most sinks to 260 to 320 ps, but left a tail to
420 ps behind the clock gates that drive large groups:

.. code-block:: text

   skew_ps 160.9 limit 80.0
   insertion_ps 420.6 limit 350.0
   277.5 ^ u_estimator.u_correlator.u_pair_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)   slew 152.9

The clock gates are ICGx1 and the resizer may not touch them (``ICG*`` is in
the flow's dont-use list), so an ICGx1 drives 10 fF with 153 ps of slew.
The next run must size the gates by their load in the clock stage, build the
tree without delay-buffer padding, and balance what remains by hand. The
lane skew at SS comes from the lane's clock pin, not from the branch. The
pin's net carries the capture buffer and the long wire to the lane tree's
root (23 fF), which the port's driver charges in 86 ps with 187 ps of slew,
so the capture buffer switches late and slowly:

.. code-block:: text

     86.2 ^ rd0_clk (in)                           cap 23.1  slew 186.6
    152.5 ^ lane0_capture_buffer/Y (BUFx12_ASAP7_75t_L)
    159.1 ^ g_lane[0].u_lane.rise_data[13]$_DFF_P_/CLK
    250.5 v input8047/Y (BUFx2_ASAP7_75t_L)          data side, 210 ps input delay
    274.7 v g_lane[0].u_lane.rise_data[13]$_DFF_P_/D

The clock stage now puts a BUFx16f beside each lane pin as well, so that the
pin drives two buffer inputs only. Rebuilt on run 6's placement and read on
placement parasitics, before repair, the lane report gave:

.. list-table::
   :header-rows: 1

   * - lane
     - skew at SS before (ps)
     - skew at SS after (ps)
     - skew at FF after (ps)
   * - rd0
     - 54.2 to 105.8
     - 26.4 to 61.8
     - 13.7 to 30.9
   * - rd1
     - 38.4 to 77.3
     - 27.4 to 61.9
     - 14.2 to 30.5
   * - rd2
     - 33.7 to 64.7
     - 21.7 to 51.1
     - 12.5 to 26.8

The "before" column is from the global-route database, so the two differ in
parasitics too. Two lanes still miss by 2 ps at SS. The databases of run 10
were built with the earlier clock stage, without the lane root buffers.

What was not run: detailed routing to the end, antenna check, fill, the
final database, extraction, the GDS, the hand-off views, the routed image
and the sign-off run.
