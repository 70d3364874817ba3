Reader mask trials on release 1.1's database
============================================

Release 1.2 wires READER_MASK onto the spare cells of release 1.1's final
database (release run 25, ``6_final.odb`` SHA-256 ``f67964d8...``). Each trial
below edited that database with a version of ``eco/map_spares.py``, routed
the nets whose pins changed with ``eco/route.tcl`` (every other net held as
special wiring, M2 to M4), and was extracted and timed by the flow's own
``flow/lib/final.tcl`` in a scratch folder. Sign-off's ``equiv`` proved every
edited netlist against the patched RTL's synthesis before it was routed; all
passed except the one named below.

First edits
-----------

The first mapping gated ``est_valid`` combinationally with the reader field's
select (``est_word[29:28]`` through two AO22 multiplexers and a NAND2). Timed
on placement-estimated wires at SS, the path from ``est_word[28]`` to the
servo FIFO entries read -38.7 ps: that flop's QN already carries 19 fF and
switches at 470 ps, and the select and gate add 229 ps where 1.1's
``est_valid`` path had 115.5 ps to spare (routed, SS). The RTL patch was
changed to register the mask bit of the estimate's reader a cycle ahead of
``est_valid`` (``est_unmasked``), which is exact because the solver loads
``est_word`` at least a cycle before ``est_valid`` rises and holds it while
it is high (asserted in the RTL, run with assertions on by ``make
eco-assertions``). A first mapping took ``_048574_`` for ``reg_data[0]``'s
inverse: that net is ``~reg_data[0] & ~expect_data``, and ``equiv`` failed on
313 registers, from ``reader_mask[0]`` on. Taps are now flop outputs or
decode terms checked with the address enumerated at both values of
``expect_data``.

Route trials
------------

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - trial
     - change
     - result
   * - 1
     - first route script, held shapes without a wire type, M1 to M4
     - stopped by hand at 4 violations after 11 router passes; untyped
       special shapes are extended by half a width, which the script's final
       form avoids with the COREWIRE type
   * - 2
     - ``est_valid`` gated ahead of the buffer ``place5204`` that drives
       the servo stream's loads, taps on nets routed below M5, M2 to M4
       and M2 to M5
     - 5 to 7 violations after 27 passes at both layer ranges; a run of 6
       passes left 4 shorts on M2 at the output pins of spares in region
       x4y2, under ``u_estimator_u_correlator_pair_clk_12`` and its
       neighbours, and one M3 spacing to VSS
   * - 3
     - region x4y2 left out
     - 0 violations after 8 passes (7 min 21 s at 8 threads); setup -205.7
       ps at SS into the mask flops, through ``_016309_``, which equals
       ``write_address[3]`` while a data word is at the head but is that
       flop's next value, after ``reg_write``
   * - 4
     - address bits from their flops
     - 0 violations (8 min 45 s); setup +15.2 ps at SS, hold +8.0 ps at FF,
       but 13 pins over the 320 ps slew limit: the window end net (411 ps,
       the NOR2 that also drives the LAMBDA and TEMPLATE clock gate's
       enable), the reset tap ``_040816_`` (364 ps) and window mask 0's
       QN over 120 um to the select (360 ps)
   * - 5
     - window end through a spare buffer, reset from ``net3382``, the search
       weighted by the square of each net's length
     - no slew over the limit; setup -24.8 ps at SS into ``rsp_word[2]``,
       whose read of 0x08 the search had moved 40 um from the flop
   * - 6
     - read of 0x08 decoded from the head flops, the read nets weighted more
     - 0 violations; setup -71.1 ps at SS into the mask flops and -56.7 ps
       on the ``est_valid`` path, which the search had moved with them
   * - 7
     - trial 4's spares as a fixed table, with the window end and window
       mask 0 through spare buffers and the mask flops' reset from
       ``net3380`` (a BUFx5 of the reset tree's inverse) through a spare
       inverter
     - 0 violations after 6 passes (12 min 10 s at 8 threads, 88 nets);
       setup +15.2 ps at SS, hold +8.0 ps at FF, no slew, load or fanout
       violation in the flow's final report; the new paths have at least
       +23.1 ps at SS
