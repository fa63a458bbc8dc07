r04: top level through global route
===================================

The top was floorplanned with the placed partition's abstract and timing view
(r03), placed, given its clock tree and globally routed. Placement met setup
(+0.3 ps) and left hold to the tree. After the tree and global routing two
setup paths and 156 hold endpoints fail.

.. code-block:: text

   slack     arrival   depth   startpoint                                   endpoint
   -23.8     877.8     6       u_spine/u_ring_node/request_addr[11]/CLK     u_spine/u_cfg_ctrl/offset[11]/D
   -4.8      857.9     6       u_spine/u_ring_node/request_data[28]/CLK     u_spine/u_cfg_ctrl/cfg_wdata[28]/D

Both setup paths are the ring's held request word crossing into ``clk``,
bounded by the SDC's ``set_max_delay -ignore_clock_latency`` of one ``clk``
period. They are not steered by the tree, and the register pairs lie up to
tens of microns apart in the south band. The fix is a placement of the ring
node's request registers next to ``cfg_ctrl``, or a bound that the
specification allows for a held word (it is stable for at least two
``ring_clk`` cycles before the request level is seen), with its reason.

The worst hold misses (-44.3 ps, -43.5 ps) run from ``scan_in`` ports to the
partitions' scan inputs, with 156 endpoints failing in all. Their cause is not
diagnosed yet, and hold repair at the top is open.

The clock tree's setup skew between the south band's S0 and a row station's S1
is 241 ps (source 659 ps, target 423 ps); the sample hop still closes.

Not run: detailed routing, extraction, sign-off timing.
