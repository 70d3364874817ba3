Lane skew of run 23: shift hold buffers on the lane data inputs
================================================================

Run 23's lane report gave a clock-to-data skew of -38.2 to 30.5 ps at SS for
lanes 0 and 1, against 11.8 to 22.7 ps in release 1.0 (run 20), and capture
setup fell from 170.3 to 123.0 ps at SS. This record traces it on run 23's
databases and sign-off parasitics, and gives the fix in the ECO's shift
round (commit ``92d2024``).

Cause
-----

The worst lane 0 capture path at SS in func (run 23, final database):

.. code-block:: text

   1042.3 v rd0_data[9] (in)
   1070.5 v hold7739/Y (BUFx2_ASAP7_75t_R)
   1094.3 v input5247/Y (BUFx2_ASAP7_75t_L)
   1124.4 v hold7740/Y (BUFx2_ASAP7_75t_R)
   1124.5 v g_lane[0].u_lane.rise_data[9]/D (SDFHx1_ASAP7_75t_L)
   123.0   slack (MET)

Two hold buffers sit on the path of each bit, one on the port's net and one
ahead of the rising capture flop. Counted from each data port through
buffers to the capture flops, run 23 has 29 hold buffers on lane 0's inputs,
31 on lane 1's and none on lane 2's; run 20 has none on any lane. The
buffers are absent from run 23's detailed-route and func-ECO databases and
present in the shift round's output: the shift round's hold repair started
from

.. code-block:: text

   shift before SS setup_wns_ps 70.2 hold_wns_ps -3.3
   shift before FF setup_wns_ps 529.9 hold_wns_ps -9.0
   0 | 0 | 0 | 0 | +0.0% | -9.031 | -191.151 | g_lane[1].u_lane.rise_data[15]/D

while sign-off's shift mode of the same block read +8.2 ps of hold at FF.

The shift constraints give each port its delay at the mean clock arrival of
its domain (``at_mean_arrival``, which names the register clock pin nearest
the mean as ``-reference_pin``). In the shift constraints scan_en is held
high, and OpenSTA passes no rising edge through an ICG whose SE is held at
1, so in the flow's session every register behind a clock gate had no
clock. Release 1.1 gates each lane FIFO entry, so the lanes' mean came from
the ungated registers alone and the reference pin was a capture flop on the
lane's capture buffer; sign-off, which times the gated registers, chose a
FIFO entry about 50 ps later at FF. The reference pins of the flow's session
and of sign-off's effective constraints at FF in run 23:

.. code-block:: text

   clock    flow (scan_en held)                      sign-off
   rd0_clk  g_lane[0].u_lane.fall_data[0]/CLK       g_lane[0].u_lane.u_fifo.g_entry[13].data[2]/CLK
   rd1_clk  g_lane[1].u_lane.fall_data[15]/CLK      g_lane[1].u_lane.u_fifo.g_entry[13].data[3]/CLK
   rd2_clk  g_lane[2].u_lane.rise_seen/CLK          g_lane[2].u_lane.u_fifo.g_entry[4].data[5]/CLK

With the earlier reference, a lane data input at its minimum shift delay of
0 reached the rising capture flops 9 ps inside their hold window at FF, and
the repair added the buffers. In release 1.0 the FIFO entries were ungated,
the reference was a FIFO entry (``g_lane[0].u_lane.u_fifo.entry[9][21]`` at
77 ps at FF) and the same input had 47.7 ps of shift hold. The hold buffers
are not needed by sign-off; they cost the lanes 47 ps of func capture setup
at SS and widen the clock-to-data skew, which stays within its +/-60 ps.

Fix
---

The ECO's shift sessions hold each clock gate's SE pin at 0 before reading
the shift constraints, so that each gate passes the clock as it does in
shift (OpenSTA warns that scan_en propagates a 1 there, STA-1521, and keeps
the pin's value). On run 23's final database with sign-off's parasitics at
SS and FF:

.. code-block:: text

   session                     worst hold SS / FF   worst setup SS   rd1 rise_data[15]/D hold at FF
   shift, scan_en held          22.7 / 6.6 ps        70.2 ps          15.8 ps (through two hold buffers)
   shift, gates' SE held at 0   25.9 / 8.2 ps        70.2 ps          79.8 ps

The second line equals sign-off's shift figures of run 23 (hold +8.2 ps at
FF, setup +70.2 ps at SS). The shift round's extract and repair phases, run
again with the fix on run 23's func-ECO database (``6_3_eco_func.odb``),
read

.. code-block:: text

   shift before SS setup_wns_ps 70.2 hold_wns_ps 28.1
   shift before FF setup_wns_ps 529.9 hold_wns_ps 8.1
   shift nothing to repair

so the round adds no buffers and routes nothing. The views' shift
constraints are still written from a session with scan_en held, and so
name the earlier reference pins; a reference behind a clock gate would
carry no clock in OpenSTA with scan_en held.
