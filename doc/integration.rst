Barwing-XTP integration notes
=============================

Barwing-XTP is a hard block with one instance in the SoC. It sits beside the
read-channel AFE, takes three source-synchronous reader lanes on its west edge
and the decision stream from the detector on its north edge, and sends offset
estimates to the servo controller from its east edge. Resets and scan enter on
its south edge. Its southwest corner is left empty for the channel's sample
PLL. The outline is a 1.6:1 rectangle of about 253 x 158 um, fixed from the
area measured at RTL freeze. The ports and their behavior are given in
"Barwing-XTP interface", and the design in "Barwing-XTP specification".

Views
-----

.. list-table::
   :header-rows: 1

   * - view
     - contents
   * - GDS
     - routed layout on the ASAP7 layers up to M7. The kit has no layout for
       the two SRAM macros, so they appear as references by name.
   * - LEF
     - outline, pins and obstructions, with the supply pins on M7
   * - Liberty
     - timing model of the routed, extracted block at SS (0.63 V, 100 C), TT
       (0.70 V, 25 C) and FF (0.77 V, 0 C)
   * - netlist
     - gate-level Verilog after scan insertion and every ECO, with the SRAM
       macros as instances
   * - SPEF
     - parasitics of the routed block, from the kit's one RC set
   * - SDC
     - one file for each mode, ``func`` and ``shift``
   * - lane report
     - worst capture setup and hold slack and clock-to-data skew of each
       lane at SS and FF

The SRAM macros have only a typical Liberty view. They are timed at SS and FF
with a 10% derate, so every figure of the timing model that rests on them is an
estimate.

AFE contract
------------

The contract with the AFE is given in "Barwing-XTP interface", Section AFE
contract. In short, the block drives ``afe_run``, and the AFE holds the three
lane clocks stopped low while it is low, apart from a stop time of 32
``core_clk`` cycles. After ``afe_run`` rises the AFE waits at least 8 cycles and
then starts the three clocks together, rising edge first, with their phases
within one lane period. The block holds ``afe_run`` low for at least 64 cycles
between a stop and the next start. A zone change is a stop and a new start.

A decision word that waits 4096 cycles for its step ends running with
``STEP_TIMEOUT``. The first decision word of a run waits through the 64 cycles
of the start and the AFE's start delay, so the AFE must start the lane clocks
well within 4,000 cycles of ``afe_run`` rising.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - pin
     - requirement at the boundary
   * - ``core_clk``
     - 1.0 GHz from the SoC clock generator, and 100 MHz in ``shift``. It must
       run whenever a reset is released and throughout every reset. The
       block's insertion delay is at most 350 ps at SS, and the SoC balances
       ``core_clk`` to the detector and servo blocks against it.
   * - ``rd0_clk`` to ``rd2_clk``
     - forwarded by the AFE at 500 to 800 MHz with their data. In ``shift``
       the SoC must drive each of them at 100 MHz from the tester.
   * - ``core_rst_n``, ``rd0_rst_n`` to ``rd2_rst_n``
     - active low, asserted at any time and in any phase, for at least 8
       ``core_clk`` cycles. Released at any time, since each is synchronized
       inside the block. The lane clocks need not run during a reset.

``core_rst_n`` reaches ``det_ready`` and ``srv_valid`` through one gate each,
so that both fall within a gate delay of the reset. These are the only paths
from an input to an output. They act only on assertion and are asynchronous, so
the SoC must not time them as paths of ``core_clk``.

Port timing
-----------

The figures below are the time used outside the block. For the decision, servo
and ``afe_run`` ports they count from the mean arrival of ``core_clk`` at the
port registers, and for the lanes from the lane clock pin. Every port is timed
with a ``BUFx2_ASAP7_75t_R`` driver and a 3 fF load.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - outside the block
   * - ``rdN_data[15:0]``
     - ``rdN_clk``, both edges, against the clock pin
     - data valid from 210 ps before to 210 ps after each edge (input delay
       0.210 ns minimum, 0.415 ns maximum at 800 MHz)
   * - ``det_data[15:0]``, ``det_valid`` in, ``det_ready`` out
     - ``core_clk``
     - 450 ps
   * - ``srv_data[31:0]``, ``srv_valid`` out, ``srv_ready`` in
     - ``core_clk``
     - 550 ps, since the servo controller is across the die
   * - ``afe_run`` out
     - ``core_clk``
     - 40% of the period, 400 ps
   * - ``scan_in[10:0]``, ``scan_out[10:0]``, ``scan_en``
     - the chain's own clock in ``shift``
     - 40% of the period, 4 ns

Each lane's 16 data bits and its clock must reach the pins as a matched group,
because the block matches clock and data only from its pins to its capture
flops.

Floorplan edges and pins
------------------------

.. list-table::
   :header-rows: 1

   * - edge
     - pins, in order
   * - west, north of the keep-out
     - from north to south ``rd0_data[15:8]``, ``rd0_clk``,
       ``rd0_data[7:0]``, then rd1 and rd2 likewise, then ``afe_run``
   * - north
     - from west to east ``det_valid``, ``det_data[15:0]``, ``det_ready``
   * - east
     - from north to south ``srv_valid``, ``srv_ready``, ``srv_data[31:0]``
   * - south, east of the keep-out
     - ``core_rst_n``, ``rd0_rst_n`` to ``rd2_rst_n``, ``scan_en``,
       ``scan_mode``, ``scan_in[10:0]``, ``scan_out[10:0]``, in the channels
       between the history macros

The block uses no layer above M7, so M8 and M9 are free over it.

The keep-out takes the southwest corner, 20% of the width by 30% of the height
(about 51 x 47 um on the estimated outline). The block has no cell, wire, pin
or supply strap there on any layer. The channel's sample PLL is placed there by
the SoC, and its wiring leaves the keep-out to the west or the south.

Power
-----

The block has one supply, VDD and VSS, with its supply pins on vertical M7
straps across the outline, none of them over the keep-out. The SoC connects its
own grid to those straps. Static IR drop within the block is at most 3% of the
supply on each net, counting 4 mW for each of the nine fakeram_256x128 macros
and 3 mW for each of the six fakeregfile_128x64 macros. That 3% is the block's
own share, measured from its M7 pins. The SoC's drop to those pins adds to it,
and the SoC budget must hold the sum.

Scan
----

.. list-table::
   :header-rows: 1

   * - chains
     - ``scan_in``, ``scan_out`` bits
     - clock
   * - 8 core chains
     - 0 to 7
     - ``core_clk``
   * - one chain for each lane
     - 8, 9, 10
     - ``rd0_clk``, ``rd1_clk``, ``rd2_clk``

The 11 chains never mix clock domains, so the block has no lockup latches. A
SoC that joins chains of different domains adds its own. Shift runs at 100 MHz
on every clock, with ``scan_en`` and ``scan_mode`` high. The two modes are set
by case analysis on these pins, so in functional operation the SoC must hold
both low. With ``scan_mode`` high the reset synchronizers pass the reset pins
straight through.
