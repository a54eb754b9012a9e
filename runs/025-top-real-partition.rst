Top on the routed partition
===========================

The top was rebuilt from synthesis to GDS (``make top-eco top-gds top-views``)
on the views of the routed partition of run 024: its abstract, its Liberty
views of the slow, typical and fast corners, each written in a session with
that corner alone, and its GDS. Before that, the same flow had run on views
made from the partition's clock-tree database, first on the 1,009.44 um
outline and then on the final one; the scripts needed no change for the wider
partition.

Floorplan and grid
------------------

::

    die 4581.60 x 2167.62 um
    partition 1105.44 x 1837.08 um, pitch 1145.28 um, channel 39.84 um
    margins: side 20.16 um, south 30.24 um, strip 300.30 um
    tap VDD south x 770.280 (16.8% of width) y 0.500 width 16.00
    tap VDD south x 2355.240 (51.4% of width) y 0.500 width 16.00
    tap VDD south x 3802.920 (83.0% of width) y 0.500 width 16.00
    straps 172 on TopMetal2 above the partitions' TopMetal1 straps

Each rail has three taps on the south edge and three on the north, which are
the sign-off's power sources in ``signoff/aff_top.toml``.

.. image:: 025-top-route.png

Changes made on the way
-----------------------

* The estimator SRAMs' read data pins each drive a buffer beside them, and
  their shared input nets get buffers at the pins: with sign-off's capacitance
  scaling, A_DOUT[14] of ``u_state_b`` reached 0.08 pF against 0.064 pF and
  the BIST data 0.61 ns against 0.595 ns. After the change the worst is
  0.01 pF and 0.37 ns.
* The ECO repairs antennas after its reroute, and keeps the clock trunks out
  of its repairs.
* The TopMetal2 spacing check reads routed wires through the wire path
  iterator; it had stopped on any routed database.

Results
-------

=================================  ==========================
Figure                             Routed top
=================================  ==========================
router markers, antenna nets       0, 0
signal wire length                 1,532,091 um
vias                               117,641
flow's setup / hold, slow          +0.599 / +0.094 ns
flow's setup / hold, fast          +3.588 / +0.026 ns
trunk check                        pass, 8,399 um of trunk
TopMetal2 spacing check            pass
=================================  ==========================

The ECO stage then found 284 electrical misses against the flow's 0.75 ns
slew target and hold margin, added or resized 345 cells and routed 460 nets
again, with no router marker and no antenna net. Sign-off's routing check
found 13 clock trunk nets open in its database, at a partition's clock pin or
a trunk buffer, with Metal2 to Metal4 shapes below their minimum area::

    fail opens: 13 of 16753 signal nets open: u_band0_clock_3
      (u_band0_region_delay_2/A on Metal1 at 637.560 2005.435 um does not reach u_band0/core_clk), ...

The routed database before the ECO passes the same check, and the ECO's
misses are only against the flow's own targets, so the top is signed off,
streamed and given its views from the routed database. Keeping the trunks out
of the ECO's repairs and rerouting did not remove the opens; their cause was
not found in this run.
