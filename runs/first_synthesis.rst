First synthesis count and the choice of LAGS
============================================

The first synthesis of the whole block, with every unit at full size and
``LAGS`` = 8, was mapped by the project's flow at the slow corner:

.. code-block:: text

   104483  2.7E+04 cells
       9 1.24E+04   fakeram_256x128
       6 1.65E+03   fakeregfile_128x64
   12157 3.54E+03   DFFHQNx1_ASAP7_75t_L

Placed, with scan and repair, the same RTL came to 115,152 cells (run 3),
more than twice the 50,000 estimated. The units' own syntheses put the
excess in the solver (about 33,000 cells against 8,500: four pipelined
multipliers of about 4,100 cells each, and three reader contexts with their
pipeline registers) and in the history banks (about 2,700 cells each against
1,000).

The sizing rule sets ``LAGS`` within 6 to 12 to come nearest 50,000 placed
cells. Every value above 8 adds cells and nine macros, so the nearest is 6,
the lowest accepted value. It keeps one macro per bank and the floorplan's
macro rows as planned.

.. list-table::
   :header-rows: 1

   * - run
     - ``LAGS``
     - RTL
     - cells synthesized
     - cells placed
   * - 3
     - 8
     - first version
     - 104,483
     - 115,152
   * - 4
     - 6
     - LAGS = 6
     - 86,849
     - 84,560
   * - 7
     - 6
     - solver retimed, test-mode port gates
     - 88,040
     - 84,893

The placed count stays about 70% over the estimate. That miss is listed in
the README and under ``placed_cells`` in signoff/pending; the rule allows no
smaller ``LAGS``, and no logic serves no function.
