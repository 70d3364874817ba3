Barwing-XTP
===========

Barwing-XTP is the multi-reader cross-track profile estimator of the TDMR disk
controller SoC, a hard block in ASAP7 at 1.0 GHz.

.. toctree::
   :maxdepth: 2

   specification
   interface
   integration
   design_review
   lane_report
