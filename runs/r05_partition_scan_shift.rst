r05: scan shift through every chain of the partition
=====================================================

scripts/scan_shift.py simulated the partition's netlist, written from the
globally routed database of r03 without its tap cells, in Icarus with cell
models from the SS Liberty files. It shifts a random pattern through each
chain with ``scan_en`` high and compares what leaves ``scan_out`` with what
entered ``scan_in``, allowing for the chains that end inverted (ASAP7's scan
flop has only QN).

.. code-block:: text

   chain 0: 1055 flops, inverted
   chain 1: 1056 flops
   chain 2: 1055 flops, inverted
   chain 3: 1056 flops
   chain 4: 1055 flops, inverted
   chain 5: 1056 flops
   scan_shift: 6 chains shift

With ``--fault`` (one scan input tied low) the same run reports
``FAIL chain 3: scan_out does not repeat scan_in`` and exits 1. Each run takes
about seven minutes. The top's chains and the final netlist are not simulated
yet.
