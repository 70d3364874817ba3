Closure preparation: register names, stitch, servo head and ECO
================================================================

Runs 15 and 16 were stopped after placement and after the tree. Runs E1 to
E5 are ECO experiments on run 14's routed database. Each found a fault that
the flow now avoids. Run 17 is the closure run that follows them.

Register names through synthesis
--------------------------------

Run 14's netlist named each flop after its wire with the cell type as a
suffix (``g_lane[0].u_lane.rise_data[3]$_DFF_P_``), and flattened each
unpacked array into one vector (``u_solver.post[108]`` for the RTL's
``post[3][0]``). The RTL comparison matched 10,360 of 12,839 registers by
proof and left 2,479 of 40,601 compare points on random cycles, with nine
``[[retimed]]`` groups. Synthesis now renames each flop to the register bit
that it drives (``rename -wire -move-to-cell``) and reads arrays as memories,
so that their flops are named by word and bit. On the synthesized netlist
alone (``signoff run --only rtl``, not a layout), the check then proved
every register with no ``[[retimed]]`` group:

.. code-block:: text

   13016 of 13016 registers' next states proved equal to the RTL
   13016 of 13016 registers' clocks and edges proved equal to the RTL
   2127 of 2127 macro inputs proved equal to the RTL

Synthesis still merges equal registers (the top bit of each lane FIFO
pointer, the parser's ``read_valid``), and the check matches them itself.

Run 15: stitch blind to an inverted synchronizer input
------------------------------------------------------

Run 15 (commit ``7aa443e``) placed the new netlist. Lane chains 8 and 9
ended on ``u_read_sync.stage[0][2]``, the first stage of a lane read
pointer synchronizer. The new netlist feeds that stage from the Gray
pointer flop's QN through an inverter, and the stitch, which traced a
stage's data only through buffers, no longer saw it as a first stage. The
floorplan and scan check used the same trace and passed. Tracing through
inverters as well, the check fails that stitch, and the stitch of run 16
ends both chains on the second stage (``read_gray_sync[2]``):

.. code-block:: text

   FAIL scan_chains: 2 errors: {chain 8 ends on the synchronizer stage
     g_lane\[0\].u_lane.u_fifo.u_read_sync.stage\[0\]\[2\]} {chain 9 ...}

Run 16: servo head read merged
------------------------------

Run 16 (commit ``3091a80``) missed setup after the tree and its repair by
42.7 ps at SS on 26 ``srv_data`` register bits, all from ``srv_ready``
through twelve cells. The RTL forms both possible heads of the servo FIFO
and lets ``srv_ready`` drive only the last select. Memory port sharing in
the coarse passes merged the two reads into one read at a pointer that
``srv_ready`` selects. The arrays are now mapped to flops before those
passes. With ideal clocks and no wires, the worst ``srv_ready`` path of the
synthesized netlist went from -73.4 ps to +54.3 ps at SS, with the flop
names unchanged.

Run 16 also judged the new stitch at the tree: the first hold repair
inserted 2,075 buffers (2,503 endpoints), where run 14's whole flow left
6,728 hold buffers, 5,021 of them on scan inputs
(``scripts/hold_buffers.tcl``).

ECO experiments on run 14
-------------------------

The ECO stage reads run 14's routed database with its extracted wires. The
first figures equal sign-off's: +7.2 ps setup at SS, +1.2 ps hold at FF and
37 slew violations, all on lane 0's capture scan enables. The repair added
8 buffers.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
   * - E1
     - clear the touched nets, route in the same session
     - DRT-1231 ``Pin u_estimator.u_solver.seed_table.seed\[9\]$_DFF_P_/SE
       does not have access point`` after 2.5 minutes
   * - E2
     - also clear the nets of every cell within 3 um of a new cell (2,467
       nets)
     - the same DRT-1231
   * - E3
     - after DRT-1231, clear that net and route again in the same session
     - 1,090,787 violations at 50% of the first pass, stopped
   * - E4
     - a new session for each attempt, clearing the nets of the cells within
       1 um of the pin
     - 1,721,743 violations at 60% of the first pass, stopped

The sessions of E1 to E4 had extracted the parasitics and then kept the
database in memory for the repair and the route. Extraction drops the
router's patches from that database, which the final stage already avoids
by saving first. The stage now extracts in a session of its own, repairs
and saves in a second one, routes in a third (one session per attempt) and
reads the result's figures in a fourth.
