Clock tree: insertion and skew of the core tree
===============================================

The first tree was built on the run 4 placement with the stock settings of
the clock tree builder (BUFx8 and BUFx12 in LVT, clock wires estimated on
M5), with the SRAM clock pins taken off the net before the build and joined
to the nearest register leaf after it. The project's tree check read:

.. code-block:: text

   core_clk SS sinks 10899
   earliest 365.6 ps at u_estimator.g_bank[8].u_bank.fetch_lag[0]$_DFF_P_/CLK
   latest 579.2 ps at u_aligner.g_reader[0].g_macro[0].u_sram.u_macro/rclk
   skew_ps 213.5 limit 80.0
   insertion_ps 579.2 limit 350.0

Three causes showed in the clock paths:

- The port's driver (``BUFx2`` in the SDC) charged the wire from the pin to
  the tree's root, 19 fF, and took 65 ps with 152 ps of slew.
- The builder hangs the register tree and the 190 gated subtrees from one
  top tree over the clock gates, and pads the shallow branches with delay
  buffers to the deepest one (three ``delaybuf`` ahead of the register root,
  up to seven on some gated branches). Every level is a BUFx12 at 26 to 36 ps.
- The aligner SRAMs of reader 0 were joined to a leaf 27 to 36 um away,
  which then drove 112 fF with 197 ps of slew, so their clock came 100 ps
  after the leaf.

The tree now starts at a BUFx16f beside the core clock pin, each SRAM gets a
BUFx12 of its own beside its clock pins, driven from the net of the nearest
register leaf buffer, and the tree is built from SLVT buffers. Variants
were judged by the tree check at SS on placement parasitics:

.. list-table::
   :header-rows: 1

   * - variant
     - tree buffers
     - skew (ps)
     - insertion (ps)
     - setup WNS after tree (ps)
   * - stock
     - BUFx8, BUFx12 LVT
     - 213.5
     - 579.2
     - -88.6
   * - SLVT, no delay-buffer derate
     - BUFx8, BUFx12 SLVT
     - 161.2
     - 512.0
     - -66.7
   * - SLVT, clusters of 30 within 60 um
     - BUFx8, BUFx12 SLVT
     - 197.2
     - 547.6
     - -63.7
   * - pin buffer, SRAM buffers
     - BUFx12 SLVT
     - 125.5
     - 487.6
     - -77.1
   * - pin buffer, SRAM buffers, clusters of 30 within 60 um
     - BUFx12 SLVT
     - 109.7
     - 471.7
     - -78.3

The last variant is the flow's, and run 6's placement was built with it
(2 minutes with the legalisation). Both targets remain missed by a wide
margin: the skew by 30 ps and the insertion by 120 ps. The remaining cause
is structural. The deepest path runs through the top tree over the clock
gates, a gate and the deepest gated subtree, about eleven buffer levels of
25 to 35 ps at SS, and the builder pads every other branch to it. Meeting
350 ps needs a tree of its own design: the gates moved to the first levels
of one balanced trunk, or the gated groups built as leaves of the register
tree.
