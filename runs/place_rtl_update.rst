Placement: the updated RTL and the synthesis target
===================================================

Run 4 synthesized the RTL as it stood after ``LAGS`` was set to 6 and the
solver and history banks were revised, with the electrical repair and setup
repair of run 3 (plain ``repair_design``, ``repair_timing -repair_tns 0``). It
was also meant to try an ABC delay target of 80% of the period.

.. code-block:: text

   86849 2.53E+04 cells
   [INFO GPL-0106] Timing-driven: worst slack -1.125e-09
       final |       0 |     166 |        5 |      1 |     8 |    +0.0% |   -0.001 |    -1700.0 |        0.0 |      0 | u_estimator.u_solver.post\[62\]$_DFF_P_/D

A second synthesis of the same RTL with the target at the full period (run 5)
gave a netlist equal to run 4's in every cell. ``abc -D`` only fills the
``{D}`` mark of a script, and the project's ABC script has none, so the target
had no effect and was taken out of the setup. The gain from run 3 to run 4
is the RTL's: 22% fewer cells, and the 24-bit carry chains of run 3's worst
paths are gone from the top of the list. The whole flow was then run again by
make in the block's own folder, every stage rebuilt, and gave databases of
the same sizes, byte for byte, and the same slack.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - cells placed
     - WNS (ps)
     - TNS (ps)
     - SLVT cells
   * - 3
     - LAGS = 8, first version
     - 115,152
     - -481
     - -507,289
     - 2.7%
   * - 4
     - LAGS = 6, revised
     - 84,560
     - -7
     - -171
     - 5.7%

The remaining misses lie in the solver, 25 to 27 cells deep: the covariance
update (``u_solver.scaled_qm[25]`` to ``u_solver.covariance[406]``, -7.0 ps),
the projection select (``u_solver.mul_reader[8]`` to
``u_solver.projected[7]``, -5.5 ps) and the post stage (``u_solver.mul_dest``
to ``u_solver.post[96]``, -4.8 ps), and one history bank's projection
(``g_bank[8].u_bank.product[2]`` to ``projection[20]``, -4.1 ps). Hold with
ideal clocks is +21 ps. No clock tree, routing or parasitics are in these
figures.
