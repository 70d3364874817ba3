First synthesis of barwing_xtp12
================================

The derivative was synthesized whole at ``LAGS`` = 12 by ``make synth``, with
the flow's slow-corner libraries and the define from
``designs/barwing_xtp12.json``:

.. code-block:: text

   106004 4.05E+04 cells
       18 2.48E+04   fakeram_256x128
        6 1.65E+03   fakeregfile_128x64
   Chip area for module '\barwing_xtp': 40453.852920

That is 105,980 standard cells (13,488 um2) and 24 macros (26,966 um2).
Scan insertion swapped 16,659 flops, and the scan netlist holds 15,250 um2 of
standard cells. Run 32 placed 104,973 cells, 61% over the 65,000 that the
requirements' estimate scales to at 12 lags and 81% of the locked ceiling of
130,000. The first synthesis of run 30, on the RTL before the servo stream
assertion's qualifier (which synthesis removes), gave 106,621 cells, and
ABC's mapping accounts for the difference.

Cells by unit
-------------

``make unit-cells`` mapped every unit alone at both lag counts on the same
RTL, the 6-lag count in a build folder of its own:

.. code-block:: text

   make unit-cells
   make FLOW_BUILD=build/lags6 RTL_DEFINES=XTP_LAGS=6 unit-cells

Before this run the target elaborated without the design's defines, so it
counted 6 lags whatever the configuration. It now passes ``RTL_DEFINES`` as
synthesis does, and its stamp reads the design description.

The plan at 12 lags added about 19,000 correlator cells and 5,000 bank cells
to the 6-lag figures. Measured, the correlator grows by 16,107 and the banks
by 9,517, so the plan was 2,893 cells high in the one and 4,517 low in the
other, and the total came within 154 cells of it.

.. list-table::
   :header-rows: 1

   * - unit
     - 6 lags
     - 12 lags, planned
     - 12 lags
   * - ``lane_rx`` (3), ``step_join``, ``aligner``
     - 6,715
     - 6,715
     - 6,715
   * - ``det_parser``, ``xtp_regs``, ``run_ctrl``
     - 1,232
     - 1,232
     - 1,469
   * - ``bit_history``
     - 254
     - 254
     - 428
   * - ``correlator``
     - 18,381
     - 37,381
     - 34,488
   * - ``history_bank`` (9)
     - 27,977
     - 32,977
     - 37,494
   * - ``solver`` with its multipliers and seed table
     - 34,244
     - 34,244
     - 34,191
   * - ``servo_out``, ``estimator`` logic, ``reset_sync`` (4), top level
     - 2,822
     - 2,822
     - 2,918
   * - sum of the units
     - 91,625
     - 115,625
     - 117,703
   * - flat synthesis
     - 81,826
     - 105,826
     - 105,980

A lag adds 2,685 correlator cells, not 3,100. Its nine accumulators take 42
flops and about 256 gates each, while the sample buses, the window counter
and the snapshot strobe are shared by every lag, so the 6-lag cost of about
340 cells an accumulator overstates the increment. A bank grows by 1,057
cells, not 556. Each of its six more sliding sums keeps 24 flops with its own
clock gate and a 24-bit update adder, and the lag selects of the new sums, the
old sums and the projection operand span 12 lags of the two-macro word. The
template registers add 237 cells to ``xtp_regs``, and the bit history keeps 15
written bits per track instead of 9.

The specification's table of cells by unit at 12 lags holds the measured
figures (Section Derivative barwing_xtp12, Size at 12 lags). The solver and
the lane receivers do not depend on ``LAGS``, and their small differences come
from the mapping alone. Nothing was added or removed to reach a size.
