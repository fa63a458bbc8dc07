r01: first placement of the partition
=====================================

The first full-size synthesis of ``ttd_part`` at four taps gave 82,234 cells
(81,763 before the branch filters were rebuilt) and placed at 94,226 cells with
a worst setup slack of -111.3 ps.

.. code-block:: text

   worst setup slack -111.3 ps
   total negative setup slack -6724.6 ps
   setup endpoints failing 296
   cells 94226 (flops 6266), macros 5
   flavour SL: 22840 cells (24.2%)

The worst paths all ended in the Farrow's Horner steps and the rotator
products, 20 to 23 levels deep, for example
``lane[0].u_chan/u_farrow/fraction_1[2]`` to ``v2_q[16]``. Each Horner step
added its branch output after a full carry-propagate product, and the rotator
did two products and their sum in one stage.

Fix: the Horner step folds the branch output and a constant correction into the
product's partial sums, so one carry-propagate add remains, with signed
operands entered as unsigned offsets; the rotator holds one multiply a stage.
The branch filters use signed digits and exact widths for each tap count. The
next placement (r02) met timing with 22% fewer cells.

.. list-table::
   :header-rows: 1

   * - Figure
     - r01
     - r02
   * - Cells placed
     - 94,226
     - 72,607
   * - WNS
     - -111.3 ps
     - +1.5 ps
   * - TNS
     - -6,724.6 ps
     - 0
   * - SLVT share
     - 24.2%
     - 27.0%
