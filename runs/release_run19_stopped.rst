Run 19: release run stopped at global routing
=============================================

Run 19 was the release run of commit ``31a9fbd``, ``make place`` through
``make signoff RELEASE=1`` from a clean checkout in an empty build folder. The
stage inputs up to the views are those of run 18, so every database was
expected to equal run 18's, and the views built by the run to equal the
committed views of run 18.

The synthesized netlist and the placed database were equal to run 18's,
byte for byte. The clock tree database was not:

.. code-block:: text

   run 18  [INFO RSZ-0038] Inserted 53 buffers in 23 nets.
   run 19  [INFO RSZ-0038] Inserted 52 buffers in 23 nets.

That repair runs right after the clock stage moves each lane's capture flops
beside their data pins. The stage listed each bit's two flops with
``lsort -unique`` on their object handles, whose text follows the addresses
of the run, so the rising and falling flop of a bit took the two columns in
an order that changed from run to run. Everything after the move differed
with it, and the views of such a run would not have equalled the committed
ones. The run was stopped during global routing.

The clock stage now orders the flops by name. Two runs side by side of the
clock stage, the post-tree repair and global routing, on run 18's placed
database and with that change, wrote equal databases at each stage (eight
threads each). Detailed routing and the later stages have not been
compared, since two routers at once do not fit in the machine's memory.
The change moves some capture flops, so the views of run 18 can no longer
be rebuilt: the next run of the corrected flow writes the views to commit,
and the release run follows from a clean checkout of that commit.
