Placement: scan enable timed in the functional mode
===================================================

The first placements left ``scan_en`` free in the functional constraints, as
planned for hold repair, and timed the placement with them. The timing-driven
placer reported a worst slack it could not move:

.. code-block:: text

   [INFO GPL-0106] Timing-driven: worst slack -2.5091509e-09
   [INFO GPL-0106] Timing-driven: worst slack -2.699546e-09

After the electrical repair the worst path ran from ``scan_en`` to the SE pin
of a lane capture flop, through a string of 60 buffers that ``repair_design``
had laid along the 12,000 loads of the enable:

.. code-block:: text

   Startpoint: scan_en (input port clocked by core_clk)
   Endpoint: g_lane[0].u_lane.fall_data[0]$_DFF_N_ (falling edge-triggered flip-flop clocked by rd0_clk)
       400.0  400.0 ^ input external delay
      ...   (60 buffers)
               3609.4 ^ g_lane[0].u_lane.fall_data[0]$_DFF_N_/SE (SDFLx1_ASAP7_75t_L)
               -2648.7   slack (VIOLATED)

Every scan flop's SE pin was an endpoint (12,496 failing), so the placer's
net weights and the setup repair went to a path that does not exist in
functional operation, where sign-off holds ``scan_en`` low. In shift the same
string takes 3.2 ns of a 10 ns period.

Placement and setup repair now read the functional constraints with
``scan_en`` held low, as sign-off does. The free enable is kept for the hold
repair after the clock tree, where the shift paths need it.

The same run stopped in the chain stitching, which was part of the placement
script, so 22 minutes of placement were lost. Stitching is now a stage of its
own, after the placed database is saved.

.. list-table::
   :header-rows: 1

   * - run
     - scan_en in placement
     - worst setup slack after repair_design
     - failing endpoints
   * - 2
     - free
     - -2649 ps (SE pins)
     - 12,496
   * - 3
     - held low
     - -695 ps (solver, history bank)
     - 2,491
