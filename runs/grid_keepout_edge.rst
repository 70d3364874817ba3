Power grid: the row on the keep-out's edge
==========================================

A first static drop analysis of run 4's placed database stopped on the
connectivity check:

.. code-block:: text

   [WARNING PSM-0038] Unconnected shape on net VDD at (2.160um, 55.341um) - (2.268um, 55.359um), layer: M1.
   [WARNING PSM-0039] Unconnected instance u_estimator.g_bank\[0\].u_bank.g_macro\[0\].u_sram.write_data\[42\]$_DFF_P_/VDD at location (57.645um, 55.350um).
   [ERROR PSM-0069] Check connectivity failed on VDD.

The first row above the keep-out starts on its north edge (y = 55.35 um), so
that row's lower VDD rail lies on the edge. The grid generator leaves every
strap and via out of the keep-out, edge included, so the rail over the
keep-out's width had no via to M2 and M5, and the cells on it (eight, among
them a correlator and a history bank flop) had no supply.

That row now starts at the keep-out's east edge like the rows beside it,
which costs 0.27 by 58.9 um of placement area, and the tap stage and the
detailed placement stage run ``check_power_grid`` on both supplies, so that
make stops on an unconnected supply.

Run 6 is the whole flow by make with this fix, the routing layers set for the
placer, and the scan enable buffered (below). Both supplies pass
``check_power_grid`` at the tap stage and after detailed placement.

The same run first left the scan enable unbuffered: the electrical repair
skips a net held constant, and the placement constraints hold ``scan_en``
low, so its 12,000 loads hung on one net (161 ns of slew on every SE pin in
the shift mode). The resize stage now reads the constraints with ``scan_en``
free; setup repair still reads them with it held low.

A static drop estimate on run 6, at the slow corner with the default
activity (0.1 at the inputs, 164 mW with 4 mW for each 256x128 macro and
3 mW for each 128x64 macro), every M7 strap fed:

.. code-block:: text

   Net              : VDD
   Worstcase IR drop: 2.15e-02 V
   Percentage drop  : 3.42 %
   Net              : VSS
   Worstcase IR drop: 2.40e-02 V
   Percentage drop  : 3.81 %

Both are over the 3% target and remain open. The figure rests on the typical
SRAM views and an assumed activity, so it is an estimate.

.. list-table::
   :header-rows: 1

   * - run
     - unconnected supply pins
     - worst SE slew (shift)
     - WNS (ps)
     - TNS (ps)
     - cells
   * - 4
     - 8 (VDD)
     - not measured
     - -7
     - -171
     - 84,560
   * - 6
     - 0
     - within limit
     - -14
     - -1,166
     - 84,824
