track_quad: global route probes of the SRAM column
==================================================

The first global route of the partition overflowed in the SRAM column (``track_quad_global_route.rst``).
Three changes to the floorplan were judged with a short global route of their own: the database after the
tree, the flow's layer adjustments, and ``global_route -congestion_iterations 10 -allow_congestion``, which
stops well before the flow's 30 iterations, so only the probes compare with each other.

.. table:: Global route probes, 10 iterations

   ===========================================  ========  ========  ========  ========  ========
   floorplan                                    Metal2    Metal3    Metal4    Metal5    total
   ===========================================  ========  ========  ========  ========  ========
   as committed                                 317       25        805       49        1,196
   soft blockages over both channels            1,552     397       3,073     634       5,656
   north pins over the east column              342       0         836       0         1,178
   the same, with Metal2 0.35 and Metal3 0.3    494       0         608       0         1,102
   ===========================================  ========  ========  ========  ========  ========

In every probe the overflow sits in gcells over the SRAMs whose vertical capacity is 0. Summed over the
congestion report of the third probe, 1,140 of the 1,178 overflows are of that kind, and the nets that cross
there are the SRAM read data (``read_data``, 304 gcells), track 1's writer and history nets, and repair
buffers' nets, most of them over exactly one SRAM pair (38 gcells, 274 um). Each joins the south band to the
shared channel, or the shared channel to the north channel, with both ends inside the SRAM column's width,
so the router's search box never reaches the east column and it crosses the SRAMs instead.

- Soft blockages kept global placement out of both channels, but the SRAM interface moved away from its pins
  and the demand rose by 28%, so the overflow grew almost fivefold.
- Moving every north signal pin over the east column ended the horizontal overflow in the north channel, and
  left the crossings.
- More Metal2 and Metal3 for the router changed little, because the crossing gcells have no capacity at
  all.

None of the three was kept. The crossings need the logic that one SRAM's pins serve, and its links to the
track logic, kept out of the other SRAMs' width: for example the queue writer's and read register's cells
held to the channel mouth by the east column, or the column's channels widened so that the router's box
reaches the east column.
